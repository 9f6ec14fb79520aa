Release 1.1: the saturation-flag ECO
====================================

Release 1.1 adds the sticky SATURATED bit (STATUS bit 7) and the ID
0x5F10 + LANES as a functional ECO on release 1.0's routed database. The
release 1.0 sources and scripts are unchanged; the change is the patch
``eco/saturated.patch`` and the ECO flow of ``eco/``. The runs that decided
something:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it was
   * - sat-cones
     - ``make eco-cones``: synthesis of the patched RTL, changed registers
       and their cones, two rounds of the paired equivalence check
   * - sat-layout-1 to -3
     - ``make eco-layout`` while the script was written (placement and
       chain choice, see below)
   * - sat-function
     - ``signoff run`` of the ECO's configuration with lock, design, bench,
       coverage and mutants
   * - sat-faults
     - the five planted faults of the new function alone
   * - sat-1
     - the whole sign-off of the ECO's configuration on the layout of
       commit a3eb74e
   * - sat-record
     - the whole sign-off of the ECO's configuration with ``--record`` on the
       same layout, after the fixes of sat-1: ``SIGNOFF PASS``, 32 checks
       passed, and the ECO's rows of ``runs/signoff.csv``
   * - release-1.1
     - see the end of this record

Patch and targets
-----------------

The patch touches nine files: 601 lines added and 39 removed. The RTL
takes 56 and 10 of them in five files (``leucite_sfu.sv``,
``sfu_frame_ctrl.sv``, ``sfu_lane.sv``, ``sfu_lane_handover.sv``,
``sfu_ring_ctrl.sv``); the testbench takes 466, the interface document
40, and the model and its self-test 68.

Synthesis of the patched RTL has 82,994 cells against release 1.0's
82,082. Its mapping differs throughout, so the netlists cannot be compared
structurally (6,194 register inputs have cones of another shape). The cone
step therefore compares them by function:

* four registers exist only in the new netlist (``u_frame.saturated``,
  ``u_frame.saturated_clear_q``, ``u_ring_ctrl.u_status_sync.stage1_q[3]``
  and ``stage2_q[3]``);
* random simulation of both netlists on 1,024 patterns, with registers and
  ports matched by name, found no other register whose next state
  changed, because the two read-data bits change only for one ring
  address;
* the paired equivalence check of the release netlist with the copied
  cones against the new synthesis refuted ``u_ring_ctrl.ring_data_out[4]``
  and ``[7]`` in round one, and proved round two equal (14,057 registers).

The cones hold 56 gates. Copying them leaves six gates of the release
netlist with no load, which the script sweeps. The targets were written
into the ECO's sign-off configuration before the first layout run:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Derived
     - Goal
     - sat-1
   * - cells_added
     - 60
     - at most 90
     - 60
   * - cells_moved
     - 0
     - 0
     - 0
   * - cells_removed
     - 6 at synthesis
     - in the frozen exceptions
     - 4
   * - nets_rerouted
     - about 140
     - at most 210
     - 165
   * - Global-route overflow after the ECO
     - 0
     - 0
     - 0

In the layout four gates were swept, not six: the two read-data cones of
release 1.0 had been restructured by the routed repair into
``u_ring_ctrl._242_``, ``u_ring_ctrl._243_``, ``remap16385`` and
``remap16386``. The ECO script rerouted 131 nets (``eco_nets.rpt``); the
frozen check counts 165. A comparison of the two final DEFs gives the
same: 60 new nets, 4 removed, and 101 existing nets with other wires, of
which 71 are on the ECO's list and 30 are neighbours that the detailed
router moved to make room, two of them leaves of gated clock trees in
lane 0 and lane 1.

Layout
------

The script is ``eco/eco.tcl`` on ``build/layout/6_final.odb``. Two
attempts failed before the version that stands:

* sat-layout-1 put each new cell at the mean of its placed neighbours and
  removed the fillers within 10 um for the legalizer. With every start
  cell locked, the legalizer found no run long enough for the flops there
  and moved 18 cells 140 to 900 um, onto sites freed for other cells. Some
  means also fell on an SRAM. The script now snaps each first place to the
  nearest placed neighbour and looks itself for the nearest run of fillers
  long enough for the cell, within 60 um. Only the 98 fillers under new
  cells go, and the legalizer then moves no new cell (largest distance
  from the first place 37.8 um, at the west port buffers of ``ring_in``).
* sat-layout-2 joined each new flop to the nearest clock leaf with room
  and to a chain after the nearest flop of the same clock. One chain link
  then crossed two branches of the tree, and shift-mode hold at the slow
  corner fell to -0.369 ns. The repair hook then resized 394 cells and
  added 414 hold buffers, far beyond the change. The script now puts each
  new flop after a flop whose leaf has room and joins it to that same
  leaf, so the new link has no skew; the repair hooks run only on a
  violation, and none was left.

The fillers that fill lays again (70) and the cells under the new ones are
not counted by the frozen check.

.. list-table:: Timing after the ECO route, flow extraction
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode, corner
     - Setup 1.0
     - Setup 1.1
     - Hold 1.0
     - Hold 1.1
   * - func, slow
     - +0.200
     - +0.200
     - +0.130
     - +0.127
   * - func, fast
     - +2.521
     - +2.522
     - +0.100
     - +0.098
   * - shift, slow
     - +2.289
     - +2.291
     - +0.305
     - +0.305
   * - shift, fast
     - +6.263
     - +6.263
     - +0.085
     - +0.085

Scan chains after the ECO hold 1,756 to 1,759 flops (14,057), so a load
takes 1,759 shift cycles; ``make eco-checks`` traced and shifted all eight.
The new flops went after ``g_lane[1].u_map.state[0]``,
``g_lane[0].u_lane.index_q[6][1]``, ``u_ring_map.ring_data_out[11]`` and
``u_ring_ctrl.ring_data_out[0]``.

Before and after
----------------

Release 1.0 figures are from release-1.0 (recorded by release-6-record),
release 1.1 figures from sat-1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1 (sat-1)
   * - Setup slack, worst
     - +0.204 ns (func, slow)
     - +0.205 ns (func, slow)
   * - Hold slack, worst
     - +0.052 ns (shift, fast)
     - +0.052 ns (shift, fast)
   * - Hold slack, func, fast
     - +0.084 ns
     - +0.083 ns
   * - Worst slew, slow (an SRAM input)
     - 0.528 ns of 0.595
     - 0.528 ns of 0.595
   * - Slew, capacitance, fanout
     - met
     - met (electrical 19 of 19)
   * - Static IR drop
     - 0.23% (2.72 mV)
     - 0.227% (2.72 mV)
   * - Power on the workload
     - 33.70 mW
     - 33.73 mW
   * - Placed cells
     - 100,573
     - 100,629
   * - Wire length
     - 7,042,280 um
     - 7,053,673 um
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - LVS
     - clean
     - clean (11 of 11)
   * - Global-route overflow
     - 0
     - 0 after the incremental route
   * - Excepted endpoints
     - 12,153
     - 12,166

The 13 more excepted endpoints are the new flops' pins under the existing
exceptions: one more endpoint each under the two crossing bounds of the
functional constraints (the synchronizer input from ``u_frame.saturated``
and ``saturated_clear_q`` loading ``shadow_overrun_clear``) and under their
two hold false paths, one more under the shift-mode bound on functional
inputs, and the four new reset pins under each of the two reset
exceptions of shift mode (counts from each exception's audit in sat-1
against release-1.0).

Wire length grew by 11.4 mm: the read-data cones read ``ring_in_data``
behind the port buffers on the west edge, about 1 mm from the ring control
node, and the second synchronizer stage sits by the ring control node,
600 um from the first.

Frozen table
------------

The start is release 1.0's ``6_final.def``; ``keep`` holds pins, pin
order, outline and placement. sat-1 passed pins, pin order and outline,
and failed placement on four removed cells, the swept gates, which are now
listed under ``except`` with their reason. The first exception list also
held ``FILLER_*``, which matched nothing because the check leaves fillers
out, and it was taken off. ``make eco-checks`` also compares the ECO's pin
list with release 1.0's committed ``views/pin_order.csv``: equal.

Equivalence
-----------

In sat-1 the sign-off equiv check, with the synthesis of the patched RTL
as files.synth, left 100 of 14,057 registers undecided (lane filter
registers such as ``g_lane[0].u_lane.u_filter.f5_gain_high[10]``), whose
logic the new synthesis had mapped anew. The ECO's netlist is built from
release 1.0's netlist with the copied cones, so that netlist
(``build/eco/cones/eco_synth.v``) is now files.synth. Its equality with the
new synthesis is proved register by register by ``make eco-cones``, and
``make eco-equivalence`` proves the final netlist equal to the new
synthesis directly (17 s), and fails on a copy with one cone gate changed
(``make test-eco-equivalence``). The sign-off rtl check compared the final
netlist with the patched RTL in sat-1 and passed, with 772 of 43,463
compare points resting on random cycles.

Function checks
---------------

sat-function passed lock, design, bench (12 runs), coverage (lines
99.76%, branches 99.68%) and mutants (28 of 30, 20 of 20 in control). The
two survivors are the two of release 1.0 (the ``offset_q`` reset of slot
8 and ``f4_valid`` in pair 0's state write), which runs/mutants.rst
records. The draw holds no mutant in the new logic, so the five faults of
sat-faults stand for it: any commit clearing the flag, a set at the upper
limit, no set from lane 1, the flag kept through core reset, and the old
ID. Each fails the bench. Four further mutants were run by hand on scratch
copies while the testbench was written (clear as the token enters, clear
beating a clip in the token's cycle, a one-flop and a three-flop
synchronizer); each failed at least one run.

Review findings on release 1.0
------------------------------

Synthesis warnings. The synthesis log holds one SV-276 and 46 SV-265
warnings; it prints 20 SV-265 lines and counts the other 26 in a note,
and all 46 were listed by elaborating the same sources again.

* SV-276 marks the read of ``uniform_from[top_bit]`` in
  ``sfu_lane_index.sv`` because ``top_bit`` is six bits wide. The size
  field is clamped to 9, so ``top_bit`` takes only 0 to 8 and never
  reaches bit 33. A sweep of all 16 size settings over 58,400 coordinates
  matched the model's ``index()``. Harmless, no change.
* Fifteen SV-265 lines (97 flop bits) are ring flops with an asynchronous
  reset whose clock (the ring clock mux) and reset (the bypass of the ring
  reset synchronizer) both follow ``scan_mode``. They race only when
  ``scan_mode`` changes, on entry to and exit from test, where a scan load
  or a ring reset sets every flop anew. The integration notes now state how
  ``scan_mode`` may change.
* The other 31 SV-265 lines (1,300 bits) are the ring's shadow registers,
  clocked through a clock gate behind the ring clock mux and loaded from
  ``ring_data_out`` on the same edge. This is an ordinary hold path on one
  clock in both modes, timed by sign-off: at least +0.119 ns at the fast
  corner in release-1.0.

None is a real fault, so the ECO has no second item.

Excepted endpoints, release-5 to release-6. Of the ten exceptions, only
the shift-mode bound on the functional inputs changed, from 1,206 to
1,203 endpoints. Listing its endpoints on both final layouts shows the same
1,195 flop and clock-gate pins in both, plus the input pins of the antenna
diodes on functional input nets, which the timer takes as endpoints: 11
such diodes in release-5 and 8 in release-6. The global router's antenna
repair inserted 12 and 9 diodes, because the shallower clock tree of
release-6 changed the routing. No register, clock-gate or macro pin left
an exception.

Route margin. The ECO's incremental route has no overflow (``Max H / Max V /
Total`` all 0 in its congestion report; the tightest area, at the west
port buffers, is at 26%). Over the network region (718 x 329 um) the
incremental router's tracks before and after the ECO, both built from the
routed wires (``eco_start_track_use.rpt``, ``eco_track_use.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Before
     - After
     - Budget
   * - Metal2
     - 32.1%
     - 32.1%
     - 90%
   * - Metal3
     - 52.2%
     - 52.2%
     - 90%
   * - Metal4
     - 46.8%
     - 46.8%
     - 95%
   * - Metal5
     - 55.5%
     - 55.5%
     - 95%

One of the 131 rerouted nets crosses the region. The release's own figures
(31.3%, 51.4%, 46.6%, 55.5%) come from its first global route, before
detailed routing, and are not comparable to these. The thin margin of the
placement experiment (two of five seeds overflowed) concerns a new
placement; the ECO places 60 cells in free sites and does not change it.

Not checked
-----------

* The four hand-run mutants were run on scratch copies and are not
  repeatable from the repository; the five faults are.

Release run
-----------

release-1.1 is ``make eco-signoff SIGNOFF_ARGS=--release`` on a clean
checkout of commit 9eca7d3: 35 min 32 s on 8 cores, ``SIGNOFF PASS``, 33
checks passed and none open. The release 1.0 part built the same final
DEF as the work folder, and the ECO the same DEF and views as sat-1 (equal
checksums), so every figure above stands for the release. On the same checkout,
``signoff run signoff/leucite_sfu.toml --release`` (release-1.0-again)
passed 31 checks with release 1.0's recorded figures. ::

    PASS  crossings    8 of 8 items passed, 230 s
    PASS  equiv        6 of 6 items passed, 262 s
    PASS  electrical   19 of 19 items passed, 273 s
    PASS  frozen       5 of 5 items passed, 529 s
    PASS  clocks       13 of 13 items passed, 918 s
    PASS  mutants      2 of 2 items passed, 1060 s
    PASS  faults       5 of 5 items passed, 166 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS leucite_sfu_eco: 33 passed; not applicable: levels
