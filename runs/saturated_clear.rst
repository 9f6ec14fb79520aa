Release 1.4: saturated_clear on release 1.3's spares
====================================================

Release 1.4 adds CONTROL bit 2, saturated_clear, which clears SATURATED at
stage O with the commit token and leaves the overrun flag, and sets the ID
to 0x5F22. It goes in on the metal layers of release 1.3 alone, on the
spare cells and the ID's partner ties, by the plan's section Metal-only
change. This was the first run of that procedure. The plan's section
Release 1.4 on the spares has the derivation and the choice of spares;
design review rows E1 to E19 cover the mapping. The runs that decided
something:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it was
   * - tb-1.3
     - release 1.4's bench, model and cases (``tb/run.sh``, the simulator)
       on release 1.3's RTL, in a clone of 3928293: the failing control
   * - fn-1.4
     - the ECO configuration's lock, design, bench, coverage and mutants on
       the patched copy (``make eco-function-signoff``)
   * - meco-1
     - first trial of ``eco/spare_eco.tcl`` on a copy of release-1.3's final
       database, with the load term made by moving an input of
       ``u_frame._164_``
   * - meco-2
     - the load term on its own o21ai (spare_10_08_6); final stage, GDS,
       and sign-off's structure, crossings, rtl, equiv and frozen
       (meco-logic-1)
   * - meco-cones-1, meco-cones-2
     - ``make eco-cones`` before and after the job file with the control
       rule off
   * - meco-3
     - commit 1437155's flow on the same start: every cell's status put
       back as it was; views/1.4 written from it
   * - spseeds-11, exit-1
     - ``make route-seeds`` on a clean checkout of 68b9342 (4 threads), and
       a reading of the router's grid and guides at the lane 0 channel's
       exit with a scratch script that is not kept
   * - timing-1.2
     - sign-off's slack check alone on release 1.2 rebuilt from 1786753
   * - release-1.4a, release-1.4b
     - ``make eco-signoff SIGNOFF_ARGS=--release`` on clean checkouts of
       1437155 and 593b33c
   * - rec-4
     - ``signoff run signoff/leucite_sfu_eco.toml --record`` on
       release-1.4b's build
   * - release-1.4
     - ``make eco-signoff SIGNOFF_ARGS=--release`` on a clean checkout of
       fb30405
   * - retry-tool
     - ``signoff run signoff/leucite_sfu_eco.toml --only frozen,goals`` on
       release-1.4's build, sign-off 1.6d
   * - release-1.4c
     - ``make eco-signoff SIGNOFF_ARGS=--release`` on a clean checkout of
       the release commit, 2271be8

Change and mapping
------------------

The new RTL's synthesis differs from release 1.3's in one new register
(``u_ring_ctrl.shadow_saturated_clear``) and four changed ones
(``ring_data_out[2]``, ``[4]``, ``[5]`` and ``u_frame.saturated_clear_q``):
``make eco-cones`` found one by simulation, and the equivalence checker
refuted the other three in round one and proved round two (meco-cones-2).
Copied whole, the cones hold 60 gates. The change as written
(``eco/saturated_clear.change``) reuses the start's decode nets and needs
five spares and two partner ties:

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 12 26 18

   * - Function
     - Kind
     - Spare
     - Group
     - Place
     - Clock leaf
   * - register
     - sdfrbpq_1
     - spare_09_07_0
     - spare_09_07
     - 100.7 um from shadow_overrun_clear
     - clock_leaf_679_2, 7 + 1 loads, 103.1 um
   * - hold mux
     - mux2_1
     - spare_09_07_3
     - spare_09_07
     - with the register
     - \-
   * - read term
     - nand2_1
     - spare_09_07_8
     - spare_09_07
     - 66.7 um from u_ring_ctrl._277_
     - \-
   * - read join
     - and2_1
     - spare_09_07_7
     - spare_09_07
     - 66.7 um from u_ring_ctrl._277_
     - \-
   * - load term
     - o21ai_1
     - spare_10_08_6
     - spare_10_08
     - 66.5 um from u_frame._168_
     - \-
   * - ID bit 4, 1 to 0
     - tielo
     - spare_id_4
     - \-
     - 1.9 um from its ID tie
     - \-
   * - ID bit 5, 0 to 1
     - tiehi
     - spare_id_5
     - \-
     - 1.9 um from its ID tie
     - \-

.. image:: ../doc/spares_1_4.png
   :alt: Release 1.4's layout with the spares it uses ringed

The picture (``make eco-picture``) shows release 1.4's layout with the
spare groups as white squares and the seven spares that the change uses
ringed in magenta: the two ID partners at the ring control node, group
spare_09_07 east of it, and spare_10_08_6 to the north east, beside
saturated_clear_q.

Bench on release 1.3's RTL
--------------------------

Release 1.4's bench fails on release 1.3's RTL (run tb-1.3): 4 of its 12
runs fail, 8 pass.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - First messages
   * - ring
     - ``ID reads 00005f12, expected 00005f22``; ``CONTROL written 00000004
       reads 00000000``
   * - saturation
     - ``case satclear_clip op 61: register 0:000 reads 00000001, expected
       00000005``, then SATURATED mismatches; errors by case: satclear_clip
       64, satclear_both 15, satclear_drop 100, satclear_refused 14,
       satclear_ring_reset 22 (518 in the run)
   * - reset_ring
     - ``ID read at the fourth edge after ring reset: 800300005f12``;
       ``CONTROL 00000001 after a ring reset, written 5``
   * - reset_min
     - ``scan mode: ID read came back as 800300005f12``

On the patched RTL all 12 pass (fn-1.4 and release-1.4). The five new
cases are one for each new row of the interface's Where requests meet. A
dropped strobe cannot fall in the very cycle in which the token enters, so
``satclear_drop`` drops strobes one cycle before and one cycle after the
entry; the outcome is the same wherever the drop falls.

Masks
-----

``make eco-masks`` XORs release 1.3's GDS (the rebuilt start) with release
1.4's, layer by layer (``scripts/mask_diff.py``, run release-1.4). Only
metal and via layers differ; every other layer of the 37 in the GDS shows 0:

.. list-table::
   :header-rows: 1
   :widths: 30 15 25

   * - Layer
     - GDS
     - Shapes in the XOR
   * - Via1
     - 19/0
     - 17
   * - Metal2
     - 10/0
     - 215
   * - Via2
     - 29/0
     - 53
   * - Metal3
     - 30/0
     - 208
   * - Via3
     - 49/0
     - 33
   * - Metal4
     - 50/0
     - 143
   * - Via4
     - 66/0
     - 34
   * - Metal5
     - 67/0
     - 62
   * - Activ, GatPoly, Cont, pSD, NWell (base); Metal1, TopVia1, TopMetal1
     -
     - 0

The comparison failed, as it must, on a copy of the start with one
``sg13g2_nand2_1`` moved 3 um (``make test-eco-masks``): Activ 4, GatPoly
6, Cont 38, pSD 1, NWell 1 and Metal1 13 shapes. The start's manifest
check failed on a copy of its DEF with one inverter moved one site
(``make test-check-start-manifest``: ``DIFFERS def COMPONENTS``).

Attempts
--------

* meco-1 made saturated_clear_q's load term by moving input B of
  ``u_frame._164_`` (token_enter NAND overrun_clear) to a new OR of both
  clears. The trial's own timing report of the new register
  (``eco_register.paths``) listed a path from it to
  ``u_frame.overrun$_DFFE_PP0P_``: ``_164_`` also drives the overrun flag's
  clear (``u_frame._165_``), so saturated_clear would have cleared the
  overrun flag, the first fault of the change. The load term got an o21ai
  of its own (spare_10_08_6, at B1 of ``u_frame._168_``), as the new
  synthesis builds it, and ``_164_`` kept its connections.
* meco-2: sign-off's equiv against the fresh synthesis of the patched RTL
  (meco-logic-1) proved the four changed registers and the new one but
  left 50 registers of lane 0's filter undecided, far from the change:
  synthesis maps the lanes anew for any change of the RTL (12,791 a22oi_1
  against 13,191). Against release 1.3's synthesis with the changed cones
  copied in (``build/eco/cones/eco_synth.v``), equiv passed 6 of 6 items in
  50 s; the project's own run proved the final netlist equal to the fresh
  synthesis (exit 0).
* meco-cones-1: the cone run ended round one with no answer, on a control
  hazard at ``g_lane[0].u_map.map_rdata[24]`` that both netlists share.
  With its job written as a file with the control rule off (meco-cones-2),
  round one refuted three registers and round two proved the cones.
* meco-2's frozen check failed on ``except`` names that matched no change
  until ``netlist`` joined ``keep``; it then named the readers of ID bits 4
  and 5, which joined ``except``. It counts cells_added 2 and
  cells_removed 2: see Open below.
* meco-2's layout had every cell that the edit held LOCKED set back to
  PLACED, also those that release 1.3 had locked (the synchronizer stages
  and the ID ties), which the manifest of its final DEF showed as a new
  COMPONENTS digest. meco-3 puts back only the ones the edit locked, and
  ``make eco-cells`` now checks the cells against the start's manifest.
* release-1.4's first attempt (commit 1437155): the spare check's
  sub-make ran with the ECO's folder as its layout folder and took the
  ECO's own final DEF as the start, so its manifest check failed (11 of
  51 lines). ECO_MAKE now passes the start and holds the mapping
  (593b33c), and the release run was made again.
* release-1.4b (593b33c) passed every project check and 31 of sign-off's
  checks in 57 minutes, and failed two: goals (cells_added and
  cells_removed, the open 'tool:' rows) and record, whose recorded figures
  under this configuration's name were still release 1.1's (power
  33.728 mW). rec-4 recorded release 1.4's figures in
  ``runs/signoff.csv``, and release-1.4 was run on the commit that holds
  them.

Timing paths
------------

The worst setup path of release 1.3 and release 1.4 is the same, from a
routing-table bit into the Benes network and a slot register, at +0.279 ns
(slow corner, func). Release 1.2's worst (run timing-1.2, release 1.2
rebuilt from 1786753) is a path of the same kind, at +0.517 ns. The two
releases synthesize the network differently, so the cells differ:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Release 1.2
     - Release 1.3 and 1.4
     - Difference
   * - Path
     - ``u_frame.route_q[6]`` to ``u_slots.g_slot[8].word_q[27]``
     - ``u_frame.route_q[7]`` to ``u_slots.g_slot[13].word_q[28]``
     -
   * - Launch clock
     - 1.934 ns
     - 1.969 ns
     - -0.035 ns
   * - Data path
     - 7.208 ns
     - 7.324 ns
     - -0.116 ns
   * - Capture clock, with reconvergence
     - 10.263 ns
     - 10.326 ns
     - +0.063 ns
   * - Setup time (slew at D)
     - 0.350 ns (0.138 ns)
     - 0.499 ns (0.625 ns)
     - -0.149 ns
   * - Slack
     - +0.517 ns
     - +0.279 ns
     - -0.238 ns

Most of the loss is in the last stage: release 1.3's path ends on an o21ai
(``u_benes._19027_``) placed 174 um from its slot register (at 1,664.6,
393.1 um against 1,695.4, 536.8 um), which drives 39 fF at a slew of
0.625 ns, so the setup time grows by 0.149 ns and the gate itself takes
0.684 ns. Release 1.2's last gate sat 21 um from its register and drove
9 fF. The loss is thus in placement and the wire of the last stage; the
buffering after the launch register (repair inverters) is alike in both.
Spare group spare_14_04 stands between release 1.3's gate and its
register (at 1,703.9, 458.1 um); whether the placer kept the gate south
of the group for that reason was not checked. The metal change did not
touch this path; release 1.4's sign-off gives the same slack.

The worst hold path in shift mode is, in every release, a ring shadow
register into a lane's active copy, launched through the ring clock mux
and captured by the core tree, with no gate between:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Release
     - Path
     - Clocks, data, slack (fast corner)
   * - 1.2 (timing-1.2)
     - ``g_ring_lane[0].u_ring_lane.g_slot[3].grating_q[24]`` to
       ``g_lane[0].u_lane.u_address.grating_active[108]``
     - launch 0.730 ns, capture 0.892 ns, clock to Q 0.144 ns; +0.028 ns
   * - 1.3 and 1.4
     - ``g_ring_lane[0].u_ring_lane.g_slot[0].grating_q[23]`` to
       ``g_lane[0].u_lane.u_address.grating_active[23]``
     - launch 0.791 ns, capture 0.961 ns, clock to Q 0.144 ns; +0.017 ns

The capture clock runs 0.17 ns after the launch in both, and the paths are
held by the flops' clock to Q alone; release 1.4 leaves both trees as they
were.

Clock of the new register
-------------------------

The register hangs on ``clock_leaf_679_2``, an ungated ring_clk leaf that
drove seven registers, 103.1 um from the leaf buffer (``make
eco-register-clock``, on meco-3, whose layout release-1.4 repeats). The
eighth load moves the leaf's arrival, for all eight sinks alike, from
1.993 to 2.029 ns at the slow corner and from 0.794 to 0.807 ns at the fast
one, and their clock slew from 0.148 to 0.191 ns (slow). The new register
arrives with the leaf's other sinks (within 1 ps). ring_clk's mean
insertion at the registers moves by less than a picosecond, and sign-off's
clocks check passes with the worst clock slew at 129.2 ps, release 1.3's.

Exit of the lane 0 channel
--------------------------

spseeds-11 rebuilt seeds 2 to 6 from release 1.3's sources and gave
release 1.3's figures (overflow 4 and 2 on seeds 2 and 6, 0 on 3 to 5).
exit-1 read each seed's global route at the horizontal gcell edges on
x = 864 um, where the lane 0 map channel's wires leave. Usage and
capacity (Metal3 and Metal5 together) agree exactly with the router's
congestion report on every edge that seeds 2 and 6 report:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Row y (um)
     - Seed 2
     - Seed 3
     - Seed 4
     - Seed 5
     - Seed 6
   * - 1375.2
     - 27/27
     - 19/27
     - 26/27
     - 19/27
     - 27/27 (over on Metal5)
   * - 1396.8
     - 28/27
     - 22/27
     - 27/27
     - 21/27
     - 27/27
   * - 1411.2
     - 30/29
     - 26/29
     - 29/29
     - 24/29
     - 29/29
   * - 1425.6 to 1440.0
     - 27/27
     - 27/27
     - 27/27
     - 26 to 27/27
     - 27/27
   * - 1447.2
     - 28/27
     - 27/27
     - 27/27
     - 27/27
     - 28/27
   * - Rows full of 11
     - 11
     - 4
     - 8
     - 2
     - 11

Each edge holds 27 tracks (29 in two rows) after the TopMetal1 strap at
x = 865.36 um has dropped a via stack in each row, which blocks 1 Metal3
and 3 Metal5 tracks. On seed 2, 302 nets cross the 11 rows: 63 carry read
data out of the channel or an SRAM, 99 go into the channel, 126 pass
through with neither end in it, and 14 detour. 77 of the through nets are
BIST write-data and bit-mask chains from ``u_bist`` to lane 1's SRAMs,
whose repeaters the repair placed inside lane 0's channel. Seed 2's fourth
overflowing edge is elsewhere (a vertical edge at x = 936 um, y = 1296 um).
The plan (section Release 1.4 on the spares, Next base release) takes the
via stacks and the BIST chains out of the exit for the next base release.
A metal-only change moves no cell, so the placement seeds stay as release
1.3 left them (signoff/pending, row route_seeds).

Before and after
----------------

Release 1.3's figures are release-1.3's (commit 68b9342), release 1.4's
release-1.4's, unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Spares used, left
     - 0, 1,750 in 175 complete groups
     - 5 (spare_09_07_0, _3, _7, _8; spare_10_08_6) and 2 ID partners;
       1,745 left, 173 groups complete
   * - Farthest cell from a complete group
     - 141.4 um
     - 215.6 um; 278 cells beyond 150 um (reported, ``make eco-spares``)
   * - ID
     - 0x5F12
     - 0x5F22
   * - Power on the workload
     - 29.187 mW
     - 29.186 mW; spare cells (2,466, the used ones included) 0.001 mW
   * - core_clk mean insertion, spread, func, slow
     - 1.856 ns, 0.200 ns
     - 1.856 ns, 0.200 ns
   * - core_clk in shift, with the ring registers, slow
     - 1.875 ns, 0.337 ns, 14,057 registers
     - 1.875 ns, 0.337 ns, 14,058 registers
   * - ring_clk mean, spread, func, slow
     - 1.951 ns, 0.220 ns
     - 1.951 ns, 0.220 ns; free branch 0.127 to 0.132 ns
   * - Setup, worst path
     - +0.279 ns, ``u_frame.route_q[7]`` to
       ``u_slots.g_slot[13].word_q[28]``
     - the same
   * - Hold, worst path (shift, fast)
     - +0.017 ns, ``g_ring_lane[0].u_ring_lane.g_slot[0].grating_q[23]`` to
       ``g_lane[0].u_lane.u_address.grating_active[23]``
     - the same
   * - Hold, func, fast
     - +0.052 ns
     - +0.052 ns
   * - Nets routed again
     - \-
     - 20 (sign-off's nets_rerouted; 0 gcell edges over their tracks)
   * - Cells added, removed, resized, moved (sign-off)
     - \-
     - 2, 2, 0, 0 (the ID tie swap; open, 'tool:' rows)
   * - Static IR drop, VDD and VSS
     - 0.392 %, 0.236 %
     - 0.392 %, 0.236 %
   * - DRC, LVS
     - 0, clean
     - 0, clean (278,849 instances, 101,694 nets, 1,589 ports)
   * - Clock slew, typical
     - 129.2 ps
     - 129.2 ps
   * - Scan
     - 8 chains, 1,757 to 1,758 flops
     - the same; the new register off the chains
   * - Coverage
     - 99.76 %, 99.68 %
     - 99.76 %, 99.68 % (patched copy, fn-1.4 and release-1.4)
   * - Mutants
     - 28 of 30, 19 of 20 control (survivor 107)
     - 28 of 30, 20 of 20 control (107 caught)

Sign-off of release-1.4
-----------------------

``make eco-signoff SIGNOFF_ARGS=--release`` on a clean checkout of fb30405,
53 min 33 s on 8 cores; every project check passed, and the sign-off
command ended::

    PASS  frozen       8 of 8 items passed, 484 s
    FAIL  goals        7 of 9 items passed, 0 s
            fail cells_added: 2 (at most 0) [open: tool: the count reads the netlist, ...]
            fail cells_removed: 2 (at most 0) [open: tool: the count reads the netlist, ...]
    PASS  faults       10 of 10 items passed, 289 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL leucite_sfu_eco (not signed off): 32 passed; failed: goals; not applicable: levels

Its figures equal release-1.4b's and rec-4's: power 29.186 mW, setup
+0.279 ns, hold +0.017 ns, IR 0.392 %, nets rerouted 20, cells moved and
resized 0.

Restated goals and release-1.4c
-------------------------------

release-1.4 failed goals on cells_added and cells_removed alone. The goal
of 0 was mis-stated for this change. Sign-off counts cells in a netlist
that holds no cell without a connection, and release 1.3 placed the ID
partner ties with open outputs for exactly this use, so moving ID bits 4
and 5 onto them brings spare_id_4 and spare_id_5 into that netlist and
takes the two former ties out of it. The requirement that no base-layer
cell is added, removed, resized or moved is carried by the frozen check's
base_layers and placement items, which passed, and the netlist item with
its 13 exceptions fails any other cell that comes or goes. retry-tool,
frozen and goals alone on release-1.4's build, counted the same 2 and 2.
The goals now state exactly the swap (at least 2 and at most 2 each, the
four cells named in the configuration), and the two 'tool:' rows are
gone from signoff/pending.

release-1.4c ran ``make eco-signoff SIGNOFF_ARGS=--release`` on a clean
checkout of 2271be8 in 59 min 23 s on 8 cores, with exit 0. It rebuilt
release 1.3 equal to its manifest, derived the same mapping, passed every
project check and ended::

    PASS  frozen       8 of 8 items passed, 790 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       10 of 10 items passed, 342 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS leucite_sfu_eco: 33 passed; not applicable: levels

Its goals read cells_added 2 (at least 2, at most 2), cells_removed 2,
cells_resized 0, cells_moved 0, nets_rerouted 20 (at most 30) and
power_mw 29.186 (at most 30). Setup is +0.279 ns, hold +0.017 ns, IR drop
0.392 %, equal to release-1.4's figures. Release 1.4 is signed off by
release-1.4c at 2271be8.

Open
----

* The placement seeds of release 1.3 (row route_seeds) stay open.
* Not run: a stitched scan variant of the change; the strict antenna deck
  of the kit on release 1.4's GDS; timing of the new register's shift
  path into a chain (it has none).
