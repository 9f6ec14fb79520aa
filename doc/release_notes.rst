leucite-SFU release notes
=========================

Release 1.7 and release x4-1.1
------------------------------

Releases 1.7 (``leucite_sfu``) and x4-1.1 (``leucite_sfu_x4``) correct the
map access across a core reset. Both need new masks, and pins, pin order,
IDs (0x5F32 and 0x5F34), frame periods and latencies are unchanged.

* A core reset just after the core declined a map access no longer clears
  MAP_REFUSED while the ring can still see the decline. A declined access
  now ends refused, with the map and MAP_RDATA unchanged, or is performed
  after the reset. Before, a declined read could return an earlier word's
  data and a declined write could be lost with MAP_REFUSED 0.
* core_rst_n must be held low for at least 200 ns (4 ring_clk cycles),
  and ring_rst_n for at least 100 ns. A shorter core reset about when the
  core acknowledged a commit could let the commit repeat.
* The interface document settles the cycles and values that were open
  (COMMIT and MAP_CMD at one ring_clk edge, the ring's latency, refusals
  after a ring reset, REFUSED, BIST start and ready, write-only reads).
* The two-lane block's power and static IR drop are judged over the
  workload's sustained traffic at both grades, as the derivative's are.
  The integration notes give one power and one IR-drop figure for each
  block and grade, with the block's share of the IR-drop limit (1 %).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.7 at 117.5 MHz
     - 1.7 at 140 MHz
     - x4-1.1
   * - Sign-off verdict
     - ``SIGNOFF PASS`` (rel-1.7, ``--release``)
     - ``SIGNOFF PASS`` (rel-1.7, ``--release``)
     - ``SIGNOFF PASS`` (rel-x4-1.1, ``--release``)
   * - Setup and hold slack
     - +0.976 and +0.069 ns
     - +0.215 and +0.069 ns
     - +0.665 and +0.110 ns
   * - Power over the sustained window
     - 131.33 mW (goal 134.2)
     - 156.45 mW (goal 165.2)
     - 252.04 mW (goal 255.3)
   * - Static IR drop, VDD
     - 0.721 %
     - 0.867 %
     - 0.446 % (0.547 % on VSS)
   * - Clock slew, typical corner
     - 125.73 ps
     - 125.73 ps
     - 142.67 ps

The release command with ``--release`` was run on both blocks: rel-1.7
(two-lane, on the figures of the record run rec-7) and rel-x4-1.1.

Release x4-1.0 (leucite_sfu_x4)
-------------------------------

Release x4-1.0 is the first release of the four-lane derivative
``leucite_sfu_x4``, for a stage controller that takes a 16-channel frame
every 4 cycles (29.4 M frames/s at 117.5 MHz) in four lanes with eight
SRAMs. It is a block of its own, with its own outline, pins, pin order,
ID (0x5F34) and views in ``views/x4-1.0``. The two-lane block stays at
release 1.6.

* The interface is the two-lane block's at LANES = 4: fus_* carries four
  lanes, ``bist_sel`` has 3 bits for eight macros, and ``bist_dout`` comes
  4 cycles after its read, a cycle later than at two lanes. The commit
  window is that of FRAME = 4 (integration notes, section Four-lane
  derivative).
* The layout keeps each lane in the quadrant of its SRAM pair, with the
  delay stages by the slot register, and the two-lane block's routing
  reserve.
* Power is given over the workload's sustained traffic, which is the
  figure to plan supply for.

Figures are from the release run rel-x4-1 (``make x4-signoff
SIGNOFF_ARGS=--release`` on a clean checkout of commit e85b05b).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Goal
     - Release x4-1.0
   * - Setup slack, worst
     - at least +0.40 ns
     - +0.419 ns
   * - Hold slack, worst
     - at least +0.05 ns
     - +0.104 ns
   * - Power over the sustained window, typical corner
     - at most 255.3 mW
     - 250.62 mW
   * - Clock slew, typical corner
     - at most 150 ps
     - 124.26 ps
   * - Synthesized cells, die area
     - 140,000; 7,454,200 um2
     - 139,645; 7,454,181 um2
   * - Frame period, latency
     - 4 and 32 cycles
     - 4 and 27 cycles
   * - IR drop, DRC, LVS, antennas
     - 3 %, clean
     - 0.63 %, 0, clean, 0

The run ended in ``SIGNOFF FAIL leucite_sfu_x4`` with 30 checks passed and
the parasitics check failed alone, so the release is not fully signed off.
That check's extraction leaves one net in two islands although its metal
is joined and LVS passes. It is listed as a fault of the extraction, with
the project's own ``make SFU_LANES=4 check-split-nets`` in its place
(``runs/x4_closure.rst``). Setup meets its goal by 0.019 ns, and six
mutants survive with reasons read from the RTL.

Release 1.6
-----------

Release 1.6 adds a 140 MHz speed grade of release 1.5's function. It needs
new masks, and one layout serves both grades.

* core_clk may run at 140 MHz (7.14 ns), one frame every 8 cycles (17.5 M
  frames/s), with the port budgets scaled with the period (integration
  notes, Release 1.6). At the specification's 117.5 MHz every figure stays
  within release 1.5's goals.
* The RTL, ID (0x5F32), frame period, latency, outline, pins and pin order
  are release 1.5's.
* The core reset is distributed by a buffer tree, the SRAMs are clocked
  earlier for their read path, and the ring domain's shift-mode clock runs
  later, which took out most of the hold buffers on its crossings.

Figures are from the release run release-1.6 (``make signoff
SIGNOFF_ARGS=--release`` on a clean checkout of commit 14466f1).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.5 (117.5 MHz)
     - Release 1.6 at 117.5 MHz
     - Release 1.6 at 140 MHz
   * - Setup slack, worst (goals +0.40, +0.10 ns)
     - +0.631 ns
     - +1.110 ns
     - +0.248 ns
   * - Hold slack, worst (goal +0.05 ns)
     - +0.073 ns
     - +0.078 ns
     - +0.078 ns
   * - Power on the workload (goals 30.0, 35.7 mW)
     - 29.49 mW
     - 29.49 mW
     - 33.95 mW

Both configurations ended with ``SIGNOFF PASS`` (32 and 31 checks). The
floorplan's starting utilization is missed at 47.31 % against 46 +- 1 % on
the fixed outline and stays open after three attempts, so the release is
not fully signed off, and the flow's own power report reads 12.4 % below
sign-off's figure against a target of 10 %.

Release 1.5
-----------

Release 1.5 is a full-layer revision with release 1.4's function. It needs
new masks, and brings the layout back to clean margins.

* The RTL carries CONTROL bit 2, saturated_clear, as release 1.4's change
  made it in metal. ID reads 0x5F30 + LANES, 0x5F32 at LANES = 2.
* The saturated_clear register is on a scan chain.
* The lane 0 map channel's exit has room on every placement seed: the
  supply strap's via stacks are out of the exit rows, and the BIST chains
  to lane 1 branch off at their registers and reach lane 1 through a
  buffer south of lane 0's SRAMs, midway between the lanes.
* Each ID partner tie drives a net of its own, so a later ID change
  connects nets and counts no cell added or removed.
* 72 spare groups have a free ring_clk load within 150 um (33 before).
* Setup slack is +0.631 ns and hold slack +0.073 ns in both modes.
* The testbench gains a case of commits carried by frames that move every
  cross slot (``cross_token``) and a core reset sweep with every ramp
  running.

Figures are from the release run release-1.5 (``make signoff
SIGNOFF_ARGS=--release`` on a clean checkout of commit 3ee3aee).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Power on the workload (goal at most 30.0 mW)
     - 29.19 mW
     - 29.49 mW
   * - core_clk mean insertion and spread, func, slow
     - 1.856 ns, 0.200 ns
     - 1.877 ns, 0.278 ns
   * - Setup slack, worst
     - +0.279 ns
     - +0.631 ns
   * - Hold slack, worst
     - +0.017 ns (shift, fast)
     - +0.073 ns (both modes, fast)
   * - Global-route overflow, seeds 1 to 6
     - 0, 4, 0, 0, 0, 2
     - 0 on every seed
   * - Spares, complete groups, farthest cell
     - 1,745, 173 of 175, 215.6 um
     - 1,750, 175 of 175, 143.8 um
   * - Static IR drop, VDD
     - 0.392 %
     - 0.648 %

The release run ended with ``SIGNOFF PASS``, 32 checks, with nothing
open. The flow's own power report still reads 18.8 % below sign-off's
figure, against a target of 10 %; its cause is given in the plan.

Release 1.4
-----------

Release 1.4 lets software acknowledge a saturation without losing the
overrun history. It is a metal-only change on release 1.3's layout, made
on the spare cells and the ID's partner ties, so the chip keeps release
1.3's base masks.

* CONTROL bit 2, saturated_clear, is a shadow setting like overrun_clear
  (no reset, refused while a commit or a map access is outstanding, read
  back in bit 2). A commit with it set clears SATURATED as the token
  reaches stage O and leaves the overrun flag. A commit with
  overrun_clear still clears both, and with both bits set both clear.
* ID reads 0x5F20 + LANES, 0x5F22 at LANES = 2.
* Five spare cells (register, mux2, nand2 and and2 of group spare_09_07,
  o21ai of spare_10_08) and the partner ties of ID bits 4 and 5 are
  connected on Via1 to Metal5; 20 nets are routed again. No cell is added,
  moved or resized, and the base layers are release 1.3's.
* The new register stays off the scan chains.
* The testbench gains five cases (one for each new row of the interface's
  Where requests meet) and a test that kills mutant 107 of the BIST
  read-back. Software must write CONTROL bit 2 as 0 unless it means to
  clear SATURATED.

Figures are from the release run release-1.4c (``make eco-signoff
SIGNOFF_ARGS=--release`` on a clean checkout of commit 2271be8), which
repeats release-1.4's figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Spare cells unused, complete groups
     - 1,750, 175 of 175
     - 1,745, 173 of 175
   * - Farthest cell from a complete group
     - 141.4 um
     - 215.6 um (278 cells beyond 150 um)
   * - Power on the workload (goal at most 30.0 mW)
     - 29.19 mW
     - 29.19 mW
   * - core_clk mean insertion and spread, func, slow
     - 1.856 ns, 0.200 ns
     - 1.856 ns, 0.200 ns
   * - Setup slack, worst
     - +0.279 ns
     - +0.279 ns
   * - Hold slack, worst
     - +0.017 ns (shift, fast)
     - +0.017 ns (shift, fast)
   * - Nets routed again, cells moved
     - \-
     - 20, 0
   * - Mask layers changed
     - \-
     - Via1 to Via4, Metal2 to Metal5

The first release run, release-1.4 at fb30405, ended with ``SIGNOFF
FAIL`` on the goals check alone: its goals of 0 cells added and removed
did not allow for sign-off's count of the move of ID bits 4 and 5 to
their partner ties, two ties coming into a netlist that holds no cell
without a connection and two leaving it. The goals now state exactly
that swap, with the four cells named, and the frozen check's base_layers
and placement items still hold every base-layer cell. Release 1.4 is
signed off by release-1.4c (the same command on a clean checkout of
2271be8, ``SIGNOFF PASS``, 33 checks, levels N/A), whose figures equal
those above.

Release 1.3
-----------

Release 1.3 is a new layout of release 1.2's function with spare cells and
a metal-programmable ID, with the outline, pins and pin order that the chip
holds. The next function change that fits the spares can keep the base
layers and change only metal and vias.

* The function is release 1.2's. The one RTL change puts the ID word
  (0x5F10 + LANES, 0x5F12 at LANES = 2) behind a wrapper of sixteen kit tie
  cells, ``sfu_id_tie``; the equivalence checker proved ``sfu_ring_ctrl``
  equal to release 1.2's at its ports and registers (design review D1).
* 175 groups of ten spare cells (a scan register with reset, mux2, a22oi,
  o21ai, and4, and2, nand2, nor2 and two inverters) with their own ties
  stand on every other point of a 119.3 by 107.3 um grid and in the map
  channels, fixed before placement. Every cell of the block has a complete
  group within 150 um. The spare registers sit in reset and on no scan
  chain.
* Each ID tie has a tie of the other value beside it, so any ID value can
  be set in Via1 and Metal2.
* Synchronizer stages stand one above the other, a row apart (3.78 um).
* After detailed routing the block is routed again in full after each
  change, and no routed stage has a gcell edge over its tracks.

Figures are from the record run rec-3 (``make signoff`` with ``--record``
on a clean checkout of commit 3dcb019).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Spare cells (at least 1.5 % of the logic cells)
     - none
     - 1,750 in 175 groups (2.2 %)
   * - Farthest cell from a complete group (at most 150 um)
     -
     - 141.4 um
   * - Power on the workload (goal at most 30.0 mW)
     - 28.96 mW
     - 29.19 mW
   * - core_clk mean insertion, func, slow (target at most 2.8 ns)
     - 1.817 ns
     - 1.856 ns
   * - Spread among registers, func, slow (target at most 0.35 ns)
     - 0.203 ns
     - 0.200 ns
   * - Setup slack, worst (target at least +0.20 ns)
     - +0.517 ns
     - +0.279 ns
   * - Hold slack, worst
     - +0.028 ns (shift, fast)
     - +0.017 ns (shift, fast)
   * - Global-route overflow, committed seed
     - 0
     - 0
   * - Global-route overflow, seeds 2 to 6
     - 0 on each
     - 4 and 2 tracks on seeds 2 and 6 (open)
   * - Synchronizer stages, farthest pair
     - 19.57 um
     - 3.78 um

Release 1.2
-----------

Release 1.2 is a new implementation of release 1.1's function, with release
1.0's outline, pins and pin order, which the chip already holds. It has a
new placement, clock tree and route, and draws less power.

* The function is release 1.1's. The release 1.1 patch is folded into the
  sources (RTL, testbench, model and the interface document), so
  ``make signoff`` builds it directly.
* One RTL power change: the BIST port's 216 boundary and read-back
  registers sit behind a clock gate that is open while bist_en is 1 or a
  request or read is in the port's pipeline. Outside those cycles none of
  them can change, so nothing changes at the ports (proved against release
  1.1's port with the equivalence checker, design review row C6).
* The clock tree is built by script from the floorplan: a buffer at the
  pin, a root at the die centre, four branches, 21 core and 5 ring taps at
  the centres of the register groups, copies of each clock gate at its
  taps, and two-level local trees below them, trimmed on extracted wires
  after routing. The plan's section Clock tree derives it.
* Synchronizer stages lie beside each other (within 20 um).

Figures are from the record run rec-2 (``make signoff`` with ``--record``
on a clean checkout of commit aca8ee3); the release run below rebuilt the
same layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Power on the workload (goal at most 30.0 mW)
     - 33.73 mW
     - 28.96 mW
   * - core_clk mean insertion, func, slow (target at most 2.8 ns)
     - 3.83 ns
     - 1.817 ns
   * - Spread among registers, func, slow (target at most 0.35 ns)
     - 0.35 ns
     - 0.203 ns
   * - Setup slack, worst (target at least +0.20 ns)
     - +0.205 ns
     - +0.517 ns
   * - Hold slack, worst
     - +0.052 ns
     - +0.028 ns (shift, fast)
   * - Hold-repair cells
     - 3,973
     - 526
   * - Global-route overflow, committed seed and seeds 2 to 6
     - 0 (2 of 5 seeds overflowed in release 1.0's experiment)
     - 0 on all six
   * - Synchronizer stages, farthest pair
     - 446 um
     - 19.57 um
   * - Scan chains
     - 1,756 to 1,759 flops
     - 1,757 to 1,758 flops

The views of release 1.2 are in ``views/1.2``; pins and pin order equal
release 1.1's. The run record ``runs/power_recovery.rst`` gives the
baseline, the plan, each attempt and the figures before and after.

Release 1.1
-----------

Release 1.1 is a functional ECO on release 1.0's routed layout, so chip
integration keeps the pins, pin order, outline and placement it already
holds. Software asked for a trace of output clipping:

* STATUS bit 7, SATURATED, is sticky. A lane's output that the 40-bit
  output saturation clipped sets it; a value that lands exactly on a 40-bit
  limit does not. Core reset clears it, and so does a commit with
  overrun_clear, once the commit token reaches the lanes' output stage. It
  reaches STATUS through a two-flop synchronizer, as OVERRUN does.
* ID reads 0x5F10 + LANES (0x5F12 at LANES = 2).

Nothing else changes at the ports. The release 1.0 sources are unchanged;
the change is the patch ``eco/saturated.patch`` to the interface document,
model, RTL and testbench, and the ECO script ``eco/eco.tcl`` on release
1.0's final database. ``make eco-signoff`` rebuilds release 1.0, applies
the ECO, runs the project's checks on both and signs off the ECO's
configuration ``signoff/leucite_sfu_eco.toml``. That was at commit
9eca7d3; the configuration and the patch's targets are not at later
commits, where the patch is folded into the sources.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (release-1.1)
     - Value
   * - Cells added, moved, removed
     - 60 (4 flops, 56 gates), 0, 4
   * - Nets rerouted
     - 165 (goal at most 210)
   * - Setup slack, worst
     - +0.205 ns (func, slow)
   * - Hold slack, worst
     - +0.052 ns (shift, fast)
   * - Static IR drop
     - 0.227% (2.72 mV)
   * - Power on the workload
     - 33.73 mW
   * - Global-route overflow after the ECO
     - 0
   * - DRC, LVS
     - 0, clean
   * - Scan chains
     - 1,756 to 1,759 flops, 14,057 in all

The views of release 1.1 are in ``views/1.1``. The run record
``runs/eco_saturated.rst`` gives the ECO step by step, the figures before
and after, and the frozen table.

Release run
~~~~~~~~~~~

Release-1.1: ``make eco-signoff SIGNOFF_ARGS=--release`` on a clean
checkout of commit 9eca7d3, 35 min 32 s on 8 cores. It built release 1.0
and ran its own scripts, applied the ECO, ran the project's scripts on the
ECO (TopMetal2 empty, scan shift through all eight chains, four-state
reset on the patched RTL and the ECO netlist, the LEF and Liberty views,
the pin order against release 1.0's, and the equivalence of the final
netlist with the patched RTL's synthesis with its failing demo), then
signed off the ECO's configuration::

    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 262 s
    PASS  slack        39 of 39 items passed, 279 s
    PASS  frozen       5 of 5 items passed, 529 s
    PASS  rtl          7 of 7 items passed, 823 s
    PASS  gatesim      24 of 24 items passed, 905 s
    PASS  lvs          11 of 11 items passed, 1326 s
    PASS  drc          3 of 3 items passed, 1362 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 166 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS leucite_sfu_eco: 33 passed; not applicable: levels

Release 1.0
-----------

Release 1.0 is the first hand-off of leucite-SFU to chip integration: the
block built flat on IHP SG13G2 at 117.5 MHz with two lanes and four
single-port SRAMs, from the RTL frozen at commit cba6edf. It is commit
902d1ef, signed off by the run release-1.0.

Contents
~~~~~~~~

* RTL (``rtl/``), the specification (``doc/interface.rst``), the plan
  (``doc/plan.rst``) and the reference model (``model/``);
* the self-checking testbench (``tb/``) with twelve runs, among them the
  workload that measures throughput and latency;
* constraints for the functional and shift modes (``constraints/``);
* the flow from synthesis to GDS (``flow/``, ``tools/``), with the SRAM pin
  ECO as a scripted stage after routing;
* the committed views (``views/``): LEF abstract, Liberty at the slow and
  fast corners, and the pin order of the north and south edges;
* the integration notes (``doc/integration.rst``).

GDS, netlists, parasitics and the constraints as resolved by the layout are
built by ``make views`` and are not committed.

Sign-off
~~~~~~~~

Release-6, ``make signoff`` on a clean checkout of commit 78f22e4, passed
every check of the design. It failed two checks on the project's records
only: the electrical check on its pending row, under which nothing failed
any more, and the record check on two figures that moved from the previous
record. Both pending rows were removed (the SRAM slew row and the LVS
``tool:`` row, since LVS passed in the whole run). Sign-off run again on the
same layout with ``--record`` (release-6-record) ended with
``SIGNOFF PASS``, 30 checks passed, and wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (release-6)
     - Value
   * - Setup slack, worst
     - +0.204 ns (func, slow)
   * - Hold slack, worst
     - +0.052 ns (shift, fast)
   * - Worst slew at an SRAM input
     - 0.528 ns (limit 0.595 ns)
   * - Static IR drop
     - 0.23% (2.72 mV)
   * - Power on the workload
     - 33.7 mW
   * - Utilization
     - 46.21% at the first placement, 50.58% final
   * - Die area
     - 4,531,174 um2 (2,693.76 x 1,682.10 um)

The release run on the commit that holds the record is given in the
section Release run below: ``SIGNOFF PASS``.

Views and their checks
~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes every view from the final layout, and sign-off's
``[[rebuilt]]`` entries compare the committed LEF, Liberty and pin order
with the ones just built. Two checks of the project's own run in
``make signoff``, and each is seen to reject a bad input there:

* ``make check-lef``: the abstract's size, and each pin's name, direction,
  layer and box against the final DEF; no signal pin on TopMetal2;
* ``make check-liberty``: each Liberty view timed in a one-cell wrapper
  against the block's own timing at the same corner, worst port of each
  interface within 20 ps. In release-6 the largest difference was 8 ps
  (``bist_dout`` setup, slow corner).

Known limits
~~~~~~~~~~~~

* The global-route margin is thin: two of five placement seeds overflowed by
  one or two tracks in an experiment; the committed seed has none.
* The SRAMs are black boxes in LVS, and their fast-corner Liberty view is at
  -55 C against -40 C for the cells, so fast-corner figures at the SRAM
  pins are estimates.
* The Liberty views hold the functional mode only; scan shift is timed on
  the netlist.
* The IR-drop figure is the block's own grid fed at its TopMetal1 straps;
  the chip grid's share is not modelled.

Release run
~~~~~~~~~~~

Release-1.0: ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of
commit 902d1ef, 22 min 35 s on 8 cores. The release bars allow nothing
open, and ``signoff/pending`` is empty. ::

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  electrical   19 of 19 items passed, 236 s
    PASS  slack        39 of 39 items passed, 240 s
    PASS  clocks       13 of 13 items passed, 751 s
    PASS  ir           2 of 2 items passed, 935 s
    PASS  lvs          11 of 11 items passed, 996 s
    PASS  drc          3 of 3 items passed, 1088 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS leucite_sfu: 31 passed; not applicable: frozen, levels, faults

Every figure in the table above came out the same in this run. The
project's own scripts passed in it: floorplan and scan targets, TopMetal2
empty, track use, scan shift through all 8 chains, four-state reset on the
RTL and the final netlist, the LEF and Liberty checks (each also rejecting
its bad input), and the committed pin order.
