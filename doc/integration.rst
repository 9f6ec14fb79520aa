leucite-SFU integration notes
=============================

leucite-SFU is delivered as a hard block with its own supply pins, to be
placed flat in the wafer-stage controller ASIC between the sensor-interface
block (south) and the servo controller (north). These notes give what the
chip needs beyond the interface specification. The current release is 1.7,
in the section below. The sections after the release notes give release
1.0's figures from the release run release-1.0 (``make signoff`` with
``--release`` on a clean checkout of commit 902d1ef, ``SIGNOFF PASS``),
which repeated those of release-6 (commit 78f22e4), unless a line names
another run; where a later release changed a figure, its section says so.
Power and IR drop are given once, for every block and grade, in section
Power. The four-lane derivative leucite_sfu_x4 is a block of its own, and
its release x4-1.1 has the section Four-lane derivative leucite_sfu_x4
(release x4-1.1) near the end.

Release 1.7
-----------

Release 1.7 keeps the map access's refused flag through a core reset, on a
new layout of release 1.6's floorplan and flow, at both grades. For the
chip:

* No pin changed. The abstract's outline and pins equal release 1.5's by
  name, layer and box (``make check-lef-pins`` against ``views/1.5``), and
  ``views/1.7/pin_order.csv`` equals ``views/pin_order.csv``. The ID stays
  0x5F32, and the frame period, latency and port budgets of both grades
  are release 1.6's.
* Every mask is new: take the GDS, netlists, parasitics, LEF and Liberty
  views from release 1.7 (``views/1.7``, and ``make views`` for the rest).
  The scan chains are stitched anew, so the chip's patterns must be
  generated again.
* After a map access that the core declined, a core reset no longer clears
  MAP_REFUSED while the ring can still see the decline. A declined access
  now ends refused, or is performed after the reset (interface and
  behaviour, Resets).
* core_rst_n must be held low for at least 200 ns (section Resets).
* Power and the block's IR drop are now judged over the workload's
  sustained traffic at both grades (section Power).

Release 1.6
-----------

Release 1.6 is release 1.5's function on a new layout that meets two speed
grades: the specification's 117.5 MHz and 140 MHz for the faster stage
controller. For the chip:

* No pin changed. The abstract's outline and pins equal release 1.5's by
  name, layer and box (``make check-lef-pins`` against ``views/1.5``), and
  ``views/1.6/pin_order.csv`` equals ``views/pin_order.csv``. The ID is
  0x5F32, and the frame period (8 cycles) and latency in cycles are
  unchanged, as is the RTL.
* Every mask is new: take the GDS, netlists, parasitics, LEF and Liberty
  views from release 1.6 (``views/1.6``, and ``make views`` for the rest).
  One set of views serves both grades. ``views/1.6/manifest.txt`` is the
  start of a later metal-only change.
* The scan chains are stitched anew, so the chip's patterns must be
  generated again.
* The core reset is distributed by a buffer tree from the synchronizer
  (``reset_tree_core_*``), and the SRAMs' clock pins are fed 0.50 to 1.40
  ns ahead of the registers through buf_16 feeds (``*_clock_feed``).
* Sign-off's power and IR figures of release 1.6 were averages over the
  whole workload run, mostly set-up; section Power gives the figures to
  budget with.

The port budgets of the two grades, each counted from the mean clock
arrival at the registers:

.. list-table::
   :header-rows: 1
   :widths: 24 18 14 14

   * - Port
     - Share of the period
     - 117.5 MHz (8.51 ns)
     - 140 MHz (7.14 ns)
   * - sns_data, sns_strobe input
     - 45 %
     - 3.83 ns
     - 3.22 ns
   * - fus_* output
     - 40 %
     - 3.40 ns
     - 2.86 ns
   * - act_in input, act_out output
     - 50 %
     - 4.26 ns
     - 3.58 ns
   * - bist_* inputs and outputs
     - 50 %
     - 4.26 ns
     - 3.58 ns
   * - ring_in_*, ring_out_* (ring_clk, 50 ns)
     - 50 %
     - 25 ns
     - 25 ns
   * - scan_in, scan_out (core_clk, 50 ns in shift)
     - 50 %
     - 25 ns
     - 25 ns
   * - core_clk setup uncertainty
     - 3 %
     - 0.2553 ns
     - 0.2142 ns

Minimum delays are as in release 1.5 at both grades (0.1 ns on the
functional inputs, 0 on the outputs). The reset and crossing bounds are
one core period of the grade (8.51 or 7.14 ns).

Release 1.5
-----------

Release 1.5 is a new layout of release 1.4's function, built from RTL that
carries CONTROL bit 2 itself. For the chip:

* No pin changed. The abstract's outline and pins equal release 1.4's by
  name, layer and box (``make check-lef-pins`` against ``views/1.4``), and
  ``views/1.5/pin_order.csv`` equals ``views/pin_order.csv``. Port budgets,
  clocks, resets and supply pins are unchanged.
* ID reads 0x5F30 + LANES, 0x5F32 at LANES = 2. Software written for
  release 1.4 works unchanged apart from the ID.
* Every mask is new: the GDS, netlists, parasitics, LEF and Liberty views
  must be taken from release 1.5 (``views/1.5``, and ``make views`` for
  the rest). ``views/1.5/manifest.txt`` is the start that a later
  metal-only change must match.
* The scan chains are stitched anew and the saturated_clear register
  (``u_ring_ctrl.shadow_saturated_clear``) is on chain 7, so the chip's
  patterns must be generated again. The chains hold 1,757 or 1,758 flops.
* The netlist holds 1,750 spare cells in 175 groups, 700 tie cells that
  serve them and 16 ID partner ties, each partner driving a net of its own
  (``spare_id_N_net``) with no load. 28 spare registers are clocked from
  ring_clk leaves of their own (``clock_leaf_spare_*``) and stay in reset
  with their data and scan inputs tied; a chip-level check that flags
  unloaded nets or clocked registers without a load should list them.
* The supply grid has no TopMetal1 via stacks in the 12 rows of lane 0's
  channel exit, on the strap at x = 865.36 um. The strap itself and the
  supply pins are unchanged.
* The flow's own power report reads less than sign-off, because it reads
  the scan register's clock pin power differently; section Power gives
  sign-off's figures.

Release 1.4
-----------

Release 1.4 is a metal-only change on release 1.3's layout. It adds
CONTROL bit 2, saturated_clear: a commit with it set clears SATURATED as
the commit token reaches stage O, as overrun_clear does, and leaves the
overrun flag as it is. ID reads 0x5F20 + LANES, 0x5F22 at LANES = 2. For
the chip:

* The base masks of release 1.3 are reused. Release 1.4's GDS differs from
  release 1.3's on these layers alone (``make eco-masks``, run
  release-1.4), and on no base layer, Metal1, TopVia1 or TopMetal1:

  .. list-table::
     :header-rows: 1
     :widths: 30 20 30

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

  The masks to order are therefore Via1, Metal2, Via2, Metal3, Via3,
  Metal4, Via4 and Metal5.
* No pin, port, outline or cell changed: the abstract and
  ``views/1.4/pin_order.csv`` equal release 1.3's, and every cell keeps its
  master, place and status (``make eco-cells``). Port budgets, clocks,
  resets and supply pins are unchanged.
* Software: CONTROL bit 2 had no function up to release 1.3 and read 0.
  Software must now write it 0 unless the commit is to clear SATURATED;
  software that wrote it 1 before now clears SATURATED at every commit.
  Software written for release 1.3 that sets only overrun_clear keeps
  working, since overrun_clear still clears both flags.
* The new register (``spare_09_07_0``, the shadow of saturated_clear) is
  on no scan chain and has no reset, like the other shadow settings. The
  chip's test patterns must model it as a non-scan cell; about 20
  stuck-at faults around it are lost, under 0.01 % of the block's (plan,
  section Release 1.4 on the spares). The chains are release 1.3's, so
  release 1.3's patterns hold otherwise.
* The GDS, netlists, parasitics and Liberty views must be taken from
  release 1.4 (``views/1.4``, and ``make eco-views`` for the rest). The
  LEF abstract equals release 1.3's. The Liberty views are written again
  from the changed layout, and ``make check-liberty`` compares them with
  the block's own timing in the release run.
* Spares left: 1,745 spare cells in 175 groups, 173 of them complete (all
  ten kinds unused). Group spare_09_07 has lost its register, mux2, nand2
  and and2, and spare_10_08 its o21ai. After the change, 278 cells lie
  more than 150 um from a complete group, the farthest 215.6 um
  (``make eco-spares``); a later change near spare_09_07 takes the next
  group out. ID bits 4 and 5 now sit on their partner ties, so a later
  change of these bits moves them back to the original ties.

Release 1.3
-----------

Release 1.3 is a new layout of release 1.2's function with spare cells and
an ID word of tie cells, so that a later function change can be made in
metal and vias alone. For the chip:

* No pin changed. The abstract's pins equal release 1.1's by name, layer
  and box, the die size is the same, and ``views/1.3/pin_order.csv`` equals
  ``views/pin_order.csv``. Port budgets, clocks, resets and supply pins are
  unchanged.
* The function is release 1.2's: STATUS bit 7 SATURATED and ID 0x5F12 at
  LANES = 2. The ID now comes from sixteen tie cells
  (``u_ring_ctrl.u_id.g_bit[N]``), each with a tie of the other value
  beside it (``spare_id_N``).
* The GDS, netlists, parasitics, LEF and Liberty views must be taken from
  release 1.3 (``views/1.3``, and ``make views`` for the rest). The scan
  chains are stitched anew, so the scan patterns must be generated again;
  the spare registers are on no chain.
* The netlist holds 1,750 spare cells in 175 groups and 700 tie cells
  that serve them, all named ``spare_*``. Their outputs are open and their
  inputs tied; a chip-level check that flags unloaded cells should list
  them.

The clock tree is built as in release 1.2, on the new placement. The
insertion at the registers (SRAM clock pins apart) on the routed layout,
one corner a session (``make clock-tree`` in run rec-3, on the layout of
commit 3dcb019):

.. list-table:: Insertion and spread at the registers, release 1.3
   :header-rows: 1
   :widths: 24 12 16 16 16 16

   * - Clock, mode
     - Corner
     - Mean
     - Earliest
     - Latest
     - Spread
   * - core_clk, func
     - slow
     - 1.856 ns
     - 1.786 ns
     - 1.986 ns
     - 0.200 ns
   * - core_clk, func
     - fast
     - 0.749 ns
     - 0.704 ns
     - 0.800 ns
     - 0.096 ns
   * - ring_clk, func
     - slow
     - 1.951 ns
     - 1.831 ns
     - 2.051 ns
     - 0.220 ns
   * - ring_clk, func
     - fast
     - 0.790 ns
     - 0.739 ns
     - 0.828 ns
     - 0.090 ns
   * - core_clk, shift (both domains)
     - slow
     - 1.875 ns
     - 1.786 ns
     - 2.123 ns
     - 0.337 ns
   * - core_clk, shift (both domains)
     - fast
     - 0.757 ns
     - 0.704 ns
     - 0.856 ns
     - 0.153 ns

The four SRAM clock pins arrive at 1.437 to 1.577 ns at the slow corner,
0.28 to 0.42 ns before the mean.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A function change that fits the spares is ordered as a metal-only ECO on
release 1.3's routed database, as the plan's section Spare cells and ID
describes. The block owner then delivers a new GDS in which the base
layers (active, poly, implants, contacts and the cells' own Metal1) equal
release 1.3's, with the wiring on Metal1 to Metal5 and the vias changed.
The chip team reuses the base masks and orders the metal and via masks.
The ECO's own sign-off has a frozen table that keeps ``base_layers``, pins,
outline and ports against release 1.3, so the views keep their pins and the
die.

* Logic can use any group; every cell of the block has a complete group
  within 150 um.
* A new register takes the register of a group with a free leaf of its own
  clock within 150 um (103 of 175 groups for ungated core_clk, 33 for
  ring_clk, in run spare-6), so the tree's fanout limit and spread hold.
* Any bit of the ID changes by moving its read net to the partner tie, in
  Via1 and Metal2.

Release 1.2
-----------

Release 1.2 is a new implementation of release 1.1's function: new
placement, a new clock tree and a new route. For the chip:

* No pin changed. The abstract's pins equal release 1.1's by name, layer
  and box, and the die size is the same (``make check-lef-pins``), and
  ``views/1.2/pin_order.csv`` equals ``views/pin_order.csv``
  (``make check-pin-order-file``). Port budgets, clocks, resets and the
  supply pins are unchanged.
* The function is release 1.1's: STATUS bit 7 SATURATED and ID 0x5F12 at
  LANES = 2. The BIST port's boundary and read-back registers now sit
  behind a clock gate that is open while bist_en is 1 or a request or read
  is in the port's pipeline; nothing changes at the ports.
* The GDS, netlists, parasitics, LEF and Liberty views must be taken from
  release 1.2 (``views/1.2``, and ``make views`` for the rest).
* The eight scan chains hold 1,757 to 1,758 flops (14,057 in all), so one
  load takes 1,758 shift cycles, 87.9 us at 50 ns. The chains are stitched
  anew by place, so the scan patterns must be generated again for release
  1.2's netlist.

The clock insertion is about half of release 1.1's, so the chip's tree must
deliver core_clk to the block's pin later than before relative to its own
registers, or time the ports on the release 1.2 Liberty views. The table
gives the insertion at the registers (SRAM clock pins apart) on the routed
layout, one corner a session (``make clock-tree`` in run rec-2, on the
layout of commit aca8ee3, which later commits rebuild unchanged).

.. list-table:: Insertion and spread at the registers, release 1.2
   :header-rows: 1
   :widths: 24 12 16 16 16 16

   * - Clock, mode
     - Corner
     - Mean
     - Earliest
     - Latest
     - Spread
   * - core_clk, func
     - slow
     - 1.817 ns
     - 1.754 ns
     - 1.957 ns
     - 0.203 ns
   * - core_clk, func
     - fast
     - 0.734 ns
     - 0.700 ns
     - 0.784 ns
     - 0.084 ns
   * - ring_clk, func
     - slow
     - 1.915 ns
     - 1.796 ns
     - 2.026 ns
     - 0.230 ns
   * - ring_clk, func
     - fast
     - 0.776 ns
     - 0.728 ns
     - 0.817 ns
     - 0.089 ns
   * - core_clk, shift (both domains)
     - slow
     - 1.837 ns
     - 1.754 ns
     - 2.095 ns
     - 0.341 ns
   * - core_clk, shift (both domains)
     - fast
     - 0.742 ns
     - 0.700 ns
     - 0.844 ns
     - 0.144 ns

The four SRAM clock pins are clocked on purpose ahead of the registers,
1.444 to 1.557 ns at the slow corner, 0.26 to 0.37 ns before the mean. A
core_clk register passes 8 to 10 cells from the pin (pin buffer, root,
branch, tap, distributor, gate, local buffer and leaf, and the pads of the
trims), against 26 to 27 in release 1.1. In shift mode the ring domain,
through the ring clock mux, arrives 0.17 ns (slow) later than core_clk on
average.

Release 1.1
-----------

Release 1.1 is a functional ECO on release 1.0's layout. It adds the
sticky SATURATED bit to STATUS (bit 7) and changes ID to 0x5F10 + LANES;
the interface document of release 1.1 is the patched one that
``make eco-source`` writes into ``build/eco/src/doc``. For the chip:

* Pins, pin order, outline, port budgets, clocks, resets and the supply
  pins are unchanged. ``views/1.1/pin_order.csv`` equals release 1.0's,
  and the frozen check held pins, pin order, outline and placement.
* The GDS, netlists, parasitics, LEF and Liberty views change and must be
  taken from release 1.1: ``make eco-views`` writes them into
  ``build/eco/views``, and the LEF and Liberty views are committed in
  ``views/1.1``. The LEF differs from release 1.0's only in the antenna
  figures of five pins whose nets were rerouted; the Liberty views are
  written again from the ECO's layout.
* The scan chains hold 1,756 to 1,759 flops (14,057 in all), so one load
  takes 1,759 shift cycles, 88.0 us at 50 ns, and the scan patterns must
  be generated again for the new netlist.
* Software can tell the revisions apart by ID: 0x5F12 for release 1.1 and
  0x5F02 for release 1.0, both at LANES = 2.

Release 1.1 is signed off by the run release-1.1 (``make eco-signoff``
with ``--release`` on a clean checkout of commit 9eca7d3, ``SIGNOFF
PASS``). The sections below give release 1.0's figures; against them, worst
setup and hold slack of release 1.1 moved by 2 ps or less, power by
0.03 mW and the IR drop by 0.003 point, and port skew was 0.215 ns against
0.217 ns.

Views
-----

``make views`` writes the hand-off views into ``build/views`` after the
layout stages (``make gds``):

* GDS of the block, with the kit's cells and SRAMs merged in;
* the routed netlist, without and with supply pins, and the extracted
  parasitics (SPEF) at the slow and fast corners;
* the LEF abstract;
* Liberty views at the slow and fast corners, each written in a session of
  its own from constraints without the driving-cell lines, so the fast view
  carries the fast clock-to-output;
* the constraints of both modes as the layout resolved them, with each port
  budget counted from a named register clock pin;
* the north and south pins as placed, west to east, with layer and position
  (``pin_order.csv``).

The LEF abstract, both Liberty views and the pin list are committed in
``views/`` and renewed with ``make views-commit`` after each layout.
Sign-off compares the committed copies with the ones just built.

The Liberty views model the functional mode. The scan ports are left out of
them: ``scan_out`` is held low in that mode and has no arc, and ``scan_in``
carries only its functional-mode budget. Scan shift is timed on the block's
netlist with the shift constraints, at 20 MHz.

The views carry the block's clock tree in their arcs. Their delay arcs carry
no derate, so the chip's derates apply to them, while their setup and hold
constraints already hold the block's own. ``make check-liberty`` times each
view in a one-cell wrapper, with the port budgets moved from the reference
register to the clock pin, and holds the worst slack of every interface to
within 20 ps of the block's own timing. The block's sign-off figures for
outputs are better than the views' by a pessimism credit: the reference
register shares the block's clock tree with the port registers, which the
chip's registers do not. Its reports give both figures.
``make check-lef`` holds the abstract to the final DEF: the die size, and
each pin's name, direction, layer and box. Both checks are run by
``make signoff`` and each rejects a bad input there.

Pins
----

* The die is 2,693.76 x 1,682.10 um, 1.6 times as wide as it is high, long
  edges north and south. The outline is fixed at RTL freeze.
* Signal pins are on Metal2 to Metal5; TopMetal2 carries no pin.
* ``views/pin_order.csv`` lists the north and south pins from west to
  east with their layer and centre from the west die edge. It is written
  from the final DEF by ``make pin-order-file``, and
  ``make check-pin-order-file`` holds the layout to it.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Edge
     - Pins
     - Contents
   * - South
     - 769
     - ``sns_data`` in channel order, west to east, centred, with
       ``sns_strobe`` at the centre. The sensor-interface block lines its
       channel 0 up with the west end of the bus and keeps the order, so
       that no bit crosses another between the blocks.
   * - North
     - 106
     - ``fus_*`` in the gap between the two SRAM pairs: lane 0's position
       (LSB first), slot and valid from the west, the 16 handover flags in
       the middle, and lane 1's valid, slot and position mirrored, so that
       its LSB is the east end. The servo controller lines its inputs up
       with this order.
   * - West
     - 520
     - ``act_in`` at mid-height, the clocks near mid-height, the ring port,
       the BIST port, the resets and the scan port.
   * - East
     - 192
     - ``act_out`` at mid-height, opposite ``act_in``.

Clocks
------

core_clk (117.5 MHz) and ring_clk (20 MHz) are asynchronous. In scan mode
core_clk clocks both domains through the ring clock mux. The tables give
the insertion from the clock pin to the registers' clock pins on the routed
layout, one corner a session (``make clock-tree``).

.. list-table:: Insertion and spread, release-1.0
   :header-rows: 1
   :widths: 24 12 16 16 16 16

   * - Clock, mode
     - Corner
     - Mean
     - Earliest
     - Latest
     - Spread
   * - core_clk, func
     - slow
     - 3.825 ns
     - 3.348 ns
     - 4.035 ns
     - 0.687 ns
   * - core_clk, func
     - fast
     - 1.591 ns
     - 1.385 ns
     - 1.653 ns
     - 0.268 ns
   * - ring_clk, func
     - slow
     - 3.170 ns
     - 3.070 ns
     - 3.281 ns
     - 0.210 ns
   * - ring_clk, func
     - fast
     - 1.297 ns
     - 1.252 ns
     - 1.332 ns
     - 0.081 ns
   * - core_clk, shift
     - slow
     - 3.838 ns
     - 3.348 ns
     - 4.045 ns
     - 0.696 ns
   * - core_clk, shift
     - fast
     - 1.594 ns
     - 1.385 ns
     - 1.653 ns
     - 0.268 ns

The earliest sinks are the four SRAM clock pins, which are clocked on
purpose 0.41 ns (slow) before the mean of the registers, because the SRAM
read path binds. Without them the core_clk spread is 0.32 ns at the slow
corner and 0.12 ns at the fast one, for free and gated registers alike. The
deepest core_clk path passes 27 cells: a root buffer and 8 trunk buffers
from the west pin to the die centre, the tree's levels with a repeater every
240 um, and 3 to 4 levels of clusters of at most 8 sinks. How the tree was
made shallower is in ``runs/clock_tree.rst``.

The port budgets count from the mean clock arrival at the block's
registers. The chip's tree must therefore deliver core_clk to the block's
pin about 3.8 ns (slow) and 1.6 ns (fast) earlier than to its own registers
that talk to the block, or the chip must time the ports on the Liberty
views, which carry the insertion in their arcs. The same holds for ring_clk
with 3.2 and 1.3 ns. The views' worst port slacks are in ``make
check-liberty``'s reports; at the slow corner the least setup margin is at
``bist_dout`` (0.112 ns in the view) and the least hold margin at the fast
corner at ``fus_handover`` (0.046 ns in the view).

Port budgets
------------

Each budget is the specification's, set in the constraints against the
mean register arrival. The register behind each port is named by its unit.

.. list-table::
   :header-rows: 1
   :widths: 18 10 20 52

   * - Port
     - Clock
     - Budget outside
     - Register behind the port
   * - sns_data, sns_strobe
     - core_clk
     - input 3.83 ns (min 0.1)
     - capture register (``u_capture``) and frame control (``u_frame``)
   * - fus_*
     - core_clk
     - output 3.40 ns
     - each lane's output register
   * - act_in
     - core_clk
     - input 4.26 ns
     - actuator register bank (``u_act``)
   * - act_out
     - core_clk
     - output 4.26 ns
     - actuator register bank (``u_act``)
   * - bist_* inputs
     - core_clk
     - input 4.26 ns
     - BIST port registers (``u_bist``)
   * - bist_dout
     - core_clk
     - output 4.26 ns
     - the SRAM read-data registers, through the ``bist_sel`` select
   * - bist_ready
     - core_clk
     - output 4.26 ns
     - BIST control (``u_bist``)
   * - ring_in_*
     - ring_clk
     - input 50% of the period
     - first ring node
   * - ring_out_*
     - ring_clk
     - output 50% of the period
     - last ring node
   * - scan_in, scan_out
     - core_clk
     - 50% of the 50 ns shift period
     - first and last flop of each chain; scan_out through an AND with
       scan_mode

Power
-----

The block's supply pins are its TopMetal1 straps, which run north to south,
2.2 um wide. VDD and VSS alternate every 37.8 um, so each net has a strap
every 75.6 um; the straps are cut over the SRAMs' halos, where Metal5 straps
of the SRAM grid take the supply into the macros. The chip connects them
from TopMetal2, which the block leaves empty:

* TopMetal2 straps run east to west across the whole block, VDD and VSS
  alternating, each dropping a via array on every TopMetal1 strap of its
  net that it crosses.
* Straps wider than 5 um that run side by side for over 50 um must keep
  5 um of spacing between them. VDD and VSS straps of up to 10 um at a
  pitch of 37.8 um leave 27.8 um.

The static IR-drop limit of 3 % per rail is shared by the chip grid and
the block grid, because the two drops add. The block's grid takes at most
1 % per rail and the chip grid the other 2 %, at the block's straps. Sign-off
takes power and the block's own drop, with ideal supplies on the TopMetal1
straps, over the workload's sustained full-rate traffic at the typical
corner. These are the figures to budget supply and IR with:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Block and grade
     - Power (mW)
     - Block's drop, VDD
     - Block's drop, VSS
     - Run
   * - leucite_sfu, 117.5 MHz
     - 131.33
     - 0.721 %
     - 0.331 %
     - rec-7, rel-1.7
   * - leucite_sfu, 140 MHz
     - 156.45
     - 0.867 %
     - 0.394 %
     - rec-7, rel-1.7
   * - leucite_sfu_x4, 117.5 MHz
     - 252.04
     - 0.446 %
     - 0.547 %
     - rel-x4-1.1

The whole workload run averages far less, because most of it is set-up
(reset, map writes, configuration and the first commit) in which only the
clocks and the ring move, and is not the figure to plan supply for.

Resets
------

Both resets are asynchronous, active low, and synchronized inside. Each
domain enters reset just after the first rising edge of its clock after its
port falls, and leaves it at the third rising edge after the port rises.
core_rst_n must be held low for at least 4 ring_clk cycles (200 ns), so
that the ring sees the core side of both handshakes idle, and ring_rst_n for
at least 2 ring_clk cycles (100 ns). The two may be asserted together or in
either order. After a ring reset the ring waits until the core side is
seen idle, so writes at the fourth and fifth rising edges of ring_clk after
ring_rst_n rises are refused. In scan_mode each port drives its domain's reset directly.

Test
----

Eight scan chains, balanced within 10%, shift on core_clk at 20 MHz with
``scan_mode`` and ``scan_en`` high. ``scan_in[i]`` and ``scan_out[i]`` are
chain i. In release 1.0 the chains hold 1,756 or 1,757 flops each (14,053 in all),
so one load takes 1,757 shift cycles, 87.9 us at 50 ns (release 1.1: see
above). ``scan_out`` is the AND of
the chain's last flop and ``scan_mode``, so it is low in functional mode.

``scan_mode`` must change only with ring_clk stopped and both resets held,
and both resets must be applied, and the shadow configuration written
again, after test. The ring clock mux and the bypass of the ring reset
synchronizer both follow ``scan_mode``, so a change while the ring runs can
race the ring flops' clock against their reset.

The SRAMs are tested through the BIST port by the chip's BIST controller,
which must keep these rules:

* BIST mode is entered only while the unit is idle: ``bist_en`` is seen
  after two register stages, and the mode waits until no map access is in
  flight.
* An access is taken only in a cycle with ``bist_en``, ``bist_ready`` and
  ``bist_men`` all 1. ``bist_ready`` rises three cycles after the mode
  starts.
* No access may reach a macro in the cycle before or after its A_BIST_EN
  changes; the unit keeps its own accesses out of those cycles, and the
  controller must wait for ``bist_ready``.
* A read's data appears on ``bist_dout`` three cycles after the access
  cycle and holds until the next BIST read.

Four-lane derivative leucite_sfu_x4 (release x4-1.1)
----------------------------------------------------

The four-lane derivative ``leucite_sfu_x4`` is a hard block of its own for
a stage controller that wants frames twice as often. It contains the unit
at LANES = 4 as instance ``u_sfu`` and no other logic, so every instance
name in its netlist, parasitics and reports starts with ``u_sfu.``. It
takes a 16-channel frame every 4 core_clk cycles in four lanes of four
slots, with eight SRAMs. The two-lane block and its views are unchanged by
it.

Release x4-1.1 is release x4-1.0's function with the refused flag of
release 1.7 and the minimum core reset of 200 ns, on a new layout of the
same outline, pins and pin order (``views/x4-1.1/pin_order.csv`` equals
``views/x4-1.0/pin_order.csv``); the ID stays 0x5F34. Every mask is new,
so the GDS, netlists, parasitics, views and scan patterns must be taken
again.

The release run rel-x4-1.1 (``make x4-signoff SIGNOFF_ARGS=--release`` on
a clean clone of dac5818) passed every own check, rebuilt the views of
``views/x4-1.1`` equal and ended in ``SIGNOFF PASS leucite_sfu_x4``.

.. list-table:: Release x4-1.1 (run rel-x4-1.1)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Sign-off setup and hold slack
     - +0.665 ns, +0.110 ns (goals +0.40 and +0.05 ns)
   * - Power over the sustained window, typical corner
     - 252.04 mW (goal 255.3 mW)
   * - Synthesized cells, cell area
     - 139,880, 2,691,452 um2

Function and throughput
~~~~~~~~~~~~~~~~~~~~~~~

The function is the two-lane block's at the other lane count that the
specification accepts. The figures that differ:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - leucite_sfu (release 1.7)
     - leucite_sfu_x4 (release x4-1.1)
   * - Frame period (FRAME)
     - 8 cycles
     - 4 cycles
   * - Frames per second at 117.5 MHz
     - 14.7 M
     - 29.4 M
   * - Slots of lane l
     - 8l to 8l + 7
     - 4l to 4l + 3
   * - Latency, strobe cycle to the last slot's output (limit 32)
     - 31 cycles (run fn-1.6)
     - 27 cycles (run x4-pass-1)
   * - BIST read latency, access cycle to bist_dout
     - 3 cycles
     - 4 cycles
   * - ID
     - 0x5F32
     - 0x5F34
   * - Ring nodes, and ring_clk cycles from ring_in to ring_out
     - 5
     - 7
   * - SRAMs
     - 4
     - 8

The latencies are the testbench's latency_cycles figure. x4-pass-1 built
the RTL that the release carries.

A strobe is accepted when none was accepted in the 3 cycles before it, so
the sensor-interface block may strobe every fourth cycle. A strobe closer
than that is dropped and sets the overrun flag. At full rate each lane
presents its four slots in four consecutive cycles of every frame, so
fus_valid is 1 in every cycle and the servo controller must take four
results a cycle.

A commit travels with the first strobe that the core accepts once it has
seen the request, or enters alone after FRAME cycles. At four lanes a
strobe accepted in core_clk cycle 6 after the ring_clk edge that took the
COMMIT write carries the token, and by cycle 8 the token has entered
alone. Within 5 cycles of that edge, and in cycle 7, either order can
occur, because the request's synchronizer may take either of two cycles.
At two lanes the carrying strobe may come in cycles 6 to 10.

The ring has a node for each lane, so the lane nodes are 2 to 5 and the
map node is node 6. A lane node holds four slots and two pairs, at
addresses 0x000 to 0x007 and 0x010 to 0x013, and MAP_ADDR bits 17:16 reach
all four lanes' maps. Software tells the two blocks apart by ID.

Ports and pins
~~~~~~~~~~~~~~

Every port keeps its name. Only the lane outputs and the BIST select change
width:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Port
     - leucite_sfu
     - leucite_sfu_x4
   * - fus_pos
     - [79:0]
     - [159:0]
   * - fus_slot
     - [7:0]
     - [15:0]
   * - fus_valid
     - [1:0]
     - [3:0]
   * - fus_handover
     - [15:0]
     - [15:0]
   * - bist_sel
     - [1:0]
     - [2:0]

bist_en stays a single bit, and the BIST port has 209 pins against 208.
The abstract of release x4-1.1 places the pins as follows:

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 66

   * - Edge
     - leucite_sfu
     - leucite_sfu_x4
     - Contents in leucite_sfu_x4
   * - South
     - 769
     - 769
     - ``sns_data`` in channel order on Metal2 and Metal4, 1.92 um apart,
       from x = 989.76 um to 2,464.32 um, with ``sns_strobe`` at
       1,727.04 um between bits 383 and 384
   * - North
     - 106
     - 196
     - ``fus_*`` on Metal2 and Metal4, 1.92 um apart, from x = 1,540.80 um
       to 1,915.20 um
   * - West
     - 520
     - 521
     - ``act_in``, the clocks, the ring port, the BIST port, the resets and
       the scan port, on Metal3 and Metal5
   * - East
     - 192
     - 192
     - ``act_out`` on Metal3 and Metal5, opposite ``act_in``

The north pins hold, from west to east, lane 0's position (LSB first),
slot and valid, then lane 2's in the same order, the 16 handover flags,
lane 3's valid, slot and position mirrored, and lane 1's mirrored, so that
lane 1's position LSB is the east end. The lanes therefore stand in the
order 0, 2, 3, 1, and the servo controller lines its inputs up with it.

The sensor bus is centred as in the two-lane block, but on the wider die,
so the sensor-interface block must follow the derivative's positions
(``sns_strobe`` at 1,727.04 um against 1,346.88 um).

The west pins, with their centres from the south die edge:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Pins
     - y (um)
   * - ``bist_en`` up to ``bist_ready`` (BIST port)
     - 1,137.36 to 1,224.72
   * - ``core_clk``
     - 1,128.12
   * - ``act_in``
     - 1,039.08 to 1,119.30
   * - ``ring_clk``
     - 1,030.68
   * - ``ring_in_data``, ``ring_in_valid``
     - 981.12 to 1,021.44
   * - ``ring_out_data``, ``ring_out_valid``
     - 939.96 to 980.28
   * - ``scan_out``, ``scan_in``, ``scan_en``, ``scan_mode`` and both
       resets
     - 923.16 to 939.12

``views/x4-1.1/pin_order.csv`` lists the north and south pins from west to
east with their layer and centre from the west die edge, and ``make
SFU_LANES=4 check-pin-order-file`` holds the layout to it.
``views/pin_order.csv`` is the two-lane block's and does not apply here.

Clocks, port budgets, resets and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is built at the specification's grade alone. core_clk runs
at 117.5 MHz (8.51 ns) and ring_clk at 20 MHz, asynchronous to it, as in
the two-lane block, and scan shifts on core_clk at 20 MHz. The port
budgets, minimum delays, setup uncertainty and crossing bounds are the
117.5 MHz column of section Release 1.6, each counted from the mean clock
arrival at the registers. The committed constraints name the register
clock pin that each budget counts from.

Each SRAM clock pin is fed ahead of its own read registers, because the
SRAM read path binds. The derivative's window for that lead is 0.20 to
1.40 ns at the slow corner, where the two-lane block's taps stand 0.50 to
1.40 ns ahead of the mean of the registers. ``make SFU_LANES=4
clock-tree`` tables the insertion of both modes at three corners and fails
on a routed lead outside the window. In the release run rel-x4-1 the eight
macros' leads lay between 0.410 and 0.769 ns, core_clk's mean insertion in
the functional mode was 2.185 ns at the slow corner and the spread among
registers 0.274 ns. The chip should time the ports on the release's
Liberty views, which carry the block's tree in their arcs (section Views).

Resets behave as section Resets describes, with the same minimum pulse
widths. Scan is as in section Test, with eight chains stitched on the
derivative's own netlist, so the chip's patterns must be generated for
that netlist.

BIST
~~~~

The chip's BIST controller keeps the rules of section Test, with two
differences. ``bist_sel`` has three bits and selects one of eight macros:

.. list-table::
   :header-rows: 1
   :widths: 12 26 46 16

   * - bist_sel
     - Map
     - Macro
     - Corner
   * - 0
     - lane 0 grating, 512 x 64
     - ``u_sfu.g_lane[0].u_grating.u_macro``
     - north-west
   * - 1
     - lane 0 mirror, 512 x 32
     - ``u_sfu.g_lane[0].u_mirror.u_macro``
     - north-west
   * - 2
     - lane 1 grating, 512 x 64
     - ``u_sfu.g_lane[1].u_grating.u_macro``
     - north-east
   * - 3
     - lane 1 mirror, 512 x 32
     - ``u_sfu.g_lane[1].u_mirror.u_macro``
     - north-east
   * - 4
     - lane 2 grating, 512 x 64
     - ``u_sfu.g_lane[2].u_grating.u_macro``
     - south-west
   * - 5
     - lane 2 mirror, 512 x 32
     - ``u_sfu.g_lane[2].u_mirror.u_macro``
     - south-west
   * - 6
     - lane 3 grating, 512 x 64
     - ``u_sfu.g_lane[3].u_grating.u_macro``
     - south-east
   * - 7
     - lane 3 mirror, 512 x 32
     - ``u_sfu.g_lane[3].u_mirror.u_macro``
     - south-east

A read's data appears on ``bist_dout`` 4 cycles after the access cycle and
holds until the next BIST read. The selected word is registered at the
west edge first, because the east macros stand about 4,300 um of wire from
the BIST pins, too far for the output budget through the select
(leucite-SFU design review, rows X2 and X3). A mirror map uses bits 31:0
of ``bist_din`` and ``bist_bm``, and ``bist_dout`` bits 63:32 read 0 for
it.

Outline, keep-outs and supply
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Figure
     - leucite_sfu
     - leucite_sfu_x4
   * - Die
     - 2,693.76 x 1,682.10 um
     - 3,453.60 x 2,158.38 um (7,454,181 um2)
   * - Core
     - 2,653.44 x 1,636.74 um
     - 3,413.28 x 2,113.02 um
   * - Core inside the die
     - 20.16 um east and west, 22.68 um north and south
     - the same

The outline keeps the two-lane block's 1.6:1 with the long edges north and
south, and was fixed at the derivative's RTL freeze. The block is flat and
hardened as one. Its eight SRAMs stand in pairs in the four corners and the
actuator channel crosses the middle (leucite-SFU plan, section Four-lane
derivative, Floorplan), none of which asks anything of the chip.

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole die
and leaves TopMetal2 free, as the two-lane abstract does. Chip wiring can
therefore cross the block on TopMetal2 alone. The abstract sets no
keep-out outside the die, and neither does the two-lane abstract.

The supply pins are the TopMetal1 straps, 2.2 um wide and running north to
south, VDD and VSS alternating 37.8 um apart, as in the two-lane block. The
chip connects them from TopMetal2 under the rules of section Power.

The derivative's grid differs from the two-lane block's below TopMetal1.
The rail via stacks have two columns of cuts, and a box from x = 1,540 to
2,010 um and y = 690 to 1,015 um has no stacks, its rails being fed along
Metal1 from the nearest straps outside it. Section Power gives the
block's power and IR drop on this grid, within the block's 1 % share.

Views of release x4-1.1
~~~~~~~~~~~~~~~~~~~~~~~

``views/x4-1.1`` holds the committed views of release x4-1.1, written by
``make SFU_LANES=4 views`` on the release layout:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``leucite_sfu_x4.lef``
     - LEF abstract: the die, each signal pin with its layer and box, the
       VDD and VSS straps as supply pins, and the obstructions
   * - ``leucite_sfu_x4_slow.lib``, ``leucite_sfu_x4_fast.lib``
     - Liberty views of the functional mode at the slow and fast corners
   * - ``leucite_sfu_x4_func.sdc``, ``leucite_sfu_x4_shift.sdc``
     - constraints of both modes as the layout resolved them
   * - ``pin_order.csv``
     - north and south pins from west to east
   * - ``manifest.txt``
     - digests of the final DEF by section and of the GDS by layer, the
       start that a later metal-only change must match

The same target writes the GDS, the routed netlist without and with supply
pins and the parasitics at the slow and fast corners into
``build/x4/views``. These are not committed, and the same command on a
clean checkout of the release commit builds them. Unlike the two-lane releases, the
constraints of both modes are committed, and sign-off compares every
committed view with the one just built. The views leave out what section
What the views leave out lists.

What the views leave out
------------------------

* The Liberty views hold the functional mode only; scan shift is not in
  them.
* The SPEF and netlists hold the SRAMs as black boxes.

What was not checked
--------------------

* LVS compares the standard cells and their wiring and checks the SRAMs
  at their edges only; inside, they are the kit's black boxes.
* Every timing figure that involves the SRAMs rests on the kit's SRAM
  Liberty views at the slow (1.08 V, 125 C) and fast (1.32 V, -55 C)
  corners, whose fast corner is at -55 C against -40 C for the cells; the
  fast-corner SRAM figures are therefore estimates.
* The chip grid is not modelled: the IR figure is the block's own drop.
* The Liberty check compares the worst port of each interface only.
