Release 1.3: spare cells and the metal-programmable ID
======================================================

Release 1.3 is a new layout of release 1.2's function with groups of spare
cells and an ID word built from tie cells, so that the next function change
can keep the base layers. The RTL changes only in the ID's wrapper
(``sfu_id_tie``); design review rows D1 to D12 cover it and the spare plan.
The plan's section Spare cells and ID derives the mix, the count and the
pitch. The runs that decided something:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it was
   * - spare-1
     - ``make gds`` with the first spare stage (commit 2e66969), then
       ``signoff run`` on its layout without lock, bench, coverage,
       mutants, DRC and LVS
   * - spare-2
     - the flow of 83842fb with the setup margin still at 0.25 ns: registers
       locked through the repair after the tree; clocks, slack and power
   * - spare-3
     - commit 83842fb: the same with a setup margin of 0.35 ns
   * - spare-4
     - e9b2c91's spare and trim changes, with the SRAM-pin step of the ECO
       stage also routed again in full (not committed)
   * - spare-5
     - commit e9b2c91: ``make gds``, ``make routed-overflow``, then clocks,
       slack, power, routing and electrical of sign-off
   * - ci-13a
     - ``.ci/run`` on a clean clone of 739ba68, with spare-5's
       flow: the floorplan check failed on the utilization
   * - spare-6
     - commit 56ec900: ``make gds`` and ``make routed-overflow``, the
       release candidate
   * - spseeds-1 to spseeds-10
     - ``make route-seeds`` on the flows named below
   * - rec-3, release-1.3
     - see the end of this record

Placement
---------

.. image:: ../doc/placement.png
   :alt: Placement of spare-5 with the spare groups marked

The placement picture (``make placement-picture``, white squares the
spare groups, dashed outlines the partial blockages) shows spare-6: 158
groups on every other point of a grid of 119.3 by 107.3 um, none on the
SRAMs, their halos or the channels, and 17 groups added, 10 of them inside
the two map channels, each in a hole cut into the channel's blockage. The
worst cell lies 141.4 um from a complete group (``make check-spares``).

Attempts
--------

* spare-1 placed 291 groups (15 added, 6 of them in the channels' mouths).
  Every spare check passed, but sign-off's clocks check failed on one pin:
  ``slew/func/typ_1p20V_25C: 159.87 ps (at most 150),
  g_lane[0].u_mirror.din_q[18]$_DFFE_PP0P_/CLK``. The repair after the
  tree had moved 513 registers by over 20 um, this one 272 um from the
  channel round the mirror SRAM, away from its leaf. The routed trim then
  gave the leaf the stronger cell, which found no room and was legalized
  240 um away. Setup was +0.220 ns (the Benes path ``u_frame.route_q[7]``
  to ``u_slots.g_slot[14].word_q[17]``) and power 29.73 mW. In spseeds-1
  (commit a19bf3e) seed 6 stopped in the tree step: the two free nets
  clocked the lane 1 mirror SRAM 0.501 and 0.519 ns early, against a
  window of 0.50 ns.
* spare-2 locked the registers through the repair after the tree. The
  clocks check passed (13 of 13), but setup fell to +0.171 ns, the worst
  path now into ``g_lane[1].u_grating.din_q[19]`` through an a22oi_1 that
  drove 139 fF. The flow's own final figure was +0.269 ns against a repair
  margin of 0.25 ns.
* spare-3 raised the setup margin to 0.35 ns: setup +0.346 ns, hold
  +0.029 ns, power 29.74 mW, clocks passed, spread 0.305 ns. SRAM taps
  that every free net clocks too early now get a pad buffer, which took
  seed 6 through the tree (0.404 ns early). spseeds-2 (83842fb) overflowed
  by 4 tracks on seed 2 and 1 on seed 6, both beside the lane 0 mouth,
  where groups stood. The legalizer puts no cell in a partial blockage
  (41 cells in all stood in the blockages of spare-1, every one on a free
  site of a group's hole), so the plan's sampling now leaves the partial
  blockages out, and groups are added only where read registers need them.
* spare-4 removed the overflow after routing (below) but also routed the
  whole block again after the ECO stage's last repair: the flow's final
  setup fell from +0.636 ns to +0.123 ns. That last step routes only the
  touched nets again, as before.
* spare-5 passed the clocks, slack, power, routing and electrical checks
  (setup +0.623 ns, hold +0.049 ns, 29.25 mW), with 286 groups on the full
  grid. CI (ci-13a) then failed the floorplan check:
  ``FAIL  utilization: 47.36 % (target 46 +- 1)``. The spares add 1.18 %
  to the utilization at the first placement within the fixed outline.
  Groups on every other grid point cover the same reach (the plan's
  section Spare cells and ID), with the grid taken from edge to edge so
  that the outer rows reach the core's edges: 175 groups, 0.72 %, and
  46.90 % in all.
* spare-6 (commit 56ec900) is the release candidate: the chessboard, groups
  40 um clear of the channels' mouths and exits, mouths and exits 40 um
  larger (spseeds-6), and an ECO stage that routes the block again in full
  after its SRAM pin buffers and then repairs once more, so that the final
  repair has the last word on the final wires (spare-4 had lost 0.5 ns
  without that repair).

Further variants of the spare plan and the channel corners were tried for
the placement seeds, each with ``make route-seeds`` over seeds 2 to 6 and
the committed seed where named. None cleared every seed, and each moved the
overflow from one SRAM corner to another:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Change (not committed)
     - Overflow by seed (tracks)
   * - spseeds-3
     - none: commit e9b2c91
     - 4: 1, 6: 1; the others and the committed seed 0
   * - spseeds-4
     - groups 40 um clear of the mouths and exits
     - 2: 4, 4: 2
   * - spseeds-5
     - groups on every other grid point, the grid from edge to edge
       (176 groups)
     - 2: 1, 3: 2, 5: 1, 6: 1; committed seed 0 at the global route but 5
       edges over the tracks after the ECO stage
   * - spseeds-6
     - spseeds-3's groups, mouths 40 um deeper and wider, exits 40 um
       longer
     - 2: 1, 4: 2
   * - spseeds-7
     - spseeds-5's groups with spseeds-6's mouths and exits
     - 2: 7, 3: 1
   * - spseeds-8
     - holes in the channel blockages cut to each row's cells
     - 2: 4, 6: 1; committed seed 1 edge over the tracks after the ECO
       stage
   * - spseeds-9
     - spseeds-5's groups without the 40 um clearance
     - 4: 1, 5: 2, 6: 2; committed seed 1
   * - spseeds-10
     - spseeds-5 with spseeds-6's mouths and exits: commit 56ec900
     - 2: 4, 6: 2; the others and the committed seed 0

Every overflowing edge lies at an inner corner of a lane's SRAMs: at
x = 857 to 864 um, where the lane 0 channel's wires leave through its exit
(27 tracks a gcell edge, used to 28 to 30), north of the exits, or under the
mirror SRAMs' inner corners. In release 1.2 the committed seed already
filled the edge at the lane 0 grating's inner corner to 27 of 27 tracks, so
any change of the placement moves a track over it on some seed. The spares
change the placement everywhere, and none of the variants above took that
corner off the limit. spseeds-3 had the fewest tracks over, but its full
grid breaks the utilization bound; of the variants within it, spseeds-10
leaves the fewest seeds over (2 of 5) and the committed seed clean at every
stage. The target stays open in signoff/pending with that figure: the edge
where the lane 0 channel's wires leave through its exit (x = 857 to 864 um,
27 tracks, used to 28 to 30 on the failing seeds).

Overflow after routing
----------------------

The global route (stage 5_1) ends with no overflow. After detailed routing
the clock trim, the repairs and the ECO stage's SRAM-pin buffers route
their changes incrementally. In release 1.2 the repairs then reported
overflow that they could not clear (run release-1.2's route log):

.. code-block:: none

   [WARNING GRT-1276] The global routes already in memory overflow their gcell edges by 4 tracks.
   [INFO GRT-0752] Incremental routing of 153 nets left an overflow of 5. Rerouting them with the nets around the congestion, in up to 3 passes.
   [WARNING GRT-1276] The global routes already in memory overflow their gcell edges by 1 tracks.

The incremental route places the changed nets among the detailed wires of
the others, but counts the overflow on the global routes still in memory,
which for unchanged nets are stage 5_1's, against 5_1's capacity with the
layer reserve for detailed routing. Where 5_1 had filled an edge beside an
SRAM to that capacity, a changed net counted one track over, although the
wires left free tracks. The trim and the SRAM-pin step never report; the
repairs report and leave what three passes do not clear. Release 1.2, step
by step (reproduced on its databases):

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Step
     - Overflow
     - Where
   * - clock trim (5_2)
     - 4 tracks, not reported
     - beside the lane 1 SRAMs, on the nets of the 9 leaves given the
       stronger cell, one of which the legalizer moved 259 um
   * - repair, func (5_2)
     - 4 at its start, 0 at its end
     -
   * - repair, shift (5_2)
     - 5, then 1 after three passes
     - the lane 0 grating's inner corner, Metal3
   * - repair and SRAM pins (5_3)
     - 1, kept
     - the same corner

The flow now takes every wire off before the trim and routes the block
again in detail after it, drops the layer reserve once the block is routed
(the router then counts against the tracks that the detailed wires use),
and puts back any leaf that the legalizer would move over 20 um from its
place. The ECO stage likewise routes the block again in full after its
SRAM pin buffers, whose nets alone had left 1 to 5 edges over in spare-5's
variants, and then repairs once more. ``make routed-overflow`` routes each
routed stage again globally from its cells without repair passes and
counts the edges over capacity. In spare-6:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - Edges over the tracks
     - Edges over the global route's reserve
   * - 5_2 route (trim and both repairs)
     - 0
     - 49
   * - 5_3 ECO (repair, SRAM pins, repair)
     - 0
     - 48

No incremental route in the 5_2 and 5_3 logs reports overflow
(GRT-1276, 0752, 1288 and 0232 absent). Counted against the reserve, the
final routes use some of it on 48 to 49 edges, which detailed routing left
free: the router's checker finds no violation.

Synchronizers and ID
--------------------

Each synchronizer now stands as a column, stage above stage, placed and
locked ahead of legalization: 15 synchronizers, 17 stage pairs, each 3.78 um
apart, one row (``make check-sync-distance``; release 1.2 trimmed them to
within 19.57 um). Each ID tie has its partner 1.92 um away, both locked
(``make check-spares``).

Power by group
--------------

From ``make power-report`` after rec-3: sign-off's per-instance list grouped
by ``scripts/power_groups.py``, release 1.2 from rec-2.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 14 16

   * - Group
     - Cells 1.2
     - Sign-off 1.2 (mW)
     - Cells 1.3
     - Sign-off 1.3 (mW)
   * - Registers
     - 14,057
     - 14.42
     - 14,057
     - 13.88
   * - Clock-tree buffers
     - 4,305
     - 6.79
     - 4,240
     - 6.93
   * - Data buffers
     - 11,359
     - 4.77
     - 12,340
     - 5.37
   * - Logic
     - 67,403
     - 1.67
     - 66,572
     - 1.71
   * - Clock gates
     - 703
     - 1.13
     - 677
     - 1.11
   * - SRAMs
     - 4
     - 0.18
     - 4
     - 0.18
   * - Spare cells (with their ties and the ID partners)
     -
     -
     - 2,466
     - 0.000
   * - Total
     -
     - 28.96
     -
     - 29.19

The spares leak well under a microwatt in all and switch nothing. Data
buffers rose by 0.6 mW, with 12,340 cells against 11,359; registers fell by
0.5 mW on the same activity.

Before and after
----------------

Release 1.2 is run rec-2 (commit aca8ee3); release 1.3 is run rec-3 (a
clean checkout of commit 3dcb019, ``make signoff`` with ``--record``),
whose layout the release run rebuilds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Spare cells, groups, ties
     - none
     - 1,750 in 175 groups of 10, 700 ties (2.2 % of 77,411 logic cells)
   * - Farthest cell from a complete group (at most 150 um)
     -
     - 141.4 um
   * - ID tie pairs (partner within 10 um)
     -
     - 16, each 1.92 um
   * - Utilization at the first placement (46 % +- 1)
     - 46.19 %
     - 46.90 %
   * - Power on the workload (goal at most 30.0 mW)
     - 28.96 mW
     - 29.19 mW
   * - core_clk mean insertion, func, slow (at most 2.8 ns)
     - 1.817 ns
     - 1.856 ns
   * - Spread among registers, func, slow (at most 0.35 ns)
     - 0.203 ns
     - 0.200 ns
   * - Clock-tree buffers (tree report)
     - 4,202
     - 4,143 (34 buf_16, 783 buf_8, 118 buf_4, 3,108 buf_2, 100 buf_1)
   * - Setup slack, func, slow (at least +0.20 ns)
     - +0.517 ns
     - +0.279 ns
   * - Hold slack, worst (at least 0)
     - +0.028 ns (shift, fast); +0.051 ns (func, fast)
     - +0.017 ns (shift, fast); +0.052 ns (func, fast)
   * - Hold-repair cells
     - 526
     - 470
   * - Global-route overflow, committed seed
     - 0
     - 0
   * - Overflow, seeds 2 to 6
     - 0 on each
     - seeds 2 and 6: 4 and 2 tracks (spseeds-10); open
   * - Overflow after routing, over the tracks
     - trim 4, shift repair 1, ECO stage 1 (not reported by the flow)
     - 0 in 5_2 and 5_3 (``make routed-overflow``)
   * - Track use over the network, Metal2 to Metal5
     - 30.3, 48.0, 45.2, 50.1 %
     - 30.9, 50.3, 45.4, 52.3 %
   * - Synchronizer stages, farthest pair (at most 20 um)
     - 19.57 um
     - 3.78 um
   * - Static IR drop, VDD and VSS (at most 3 %)
     - 0.396 % and 0.299 %
     - 0.392 % and 0.236 %
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - Scan chains (8 within 10 %)
     - 1,757 to 1,758 flops
     - 1,757 to 1,758 flops, spare registers on none

Release run
-----------

rec-3 ran ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
3dcb019 on 8 cores: synthesis, layout, views, clock-tree, placement and
routed-overflow reports, every own check (each failing demo failed as it
must), sign-off and the power report, with exit 0. Sign-off's last lines:

.. code-block:: none

   PASS  faults       5 of 5 items passed, 190 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS leucite_sfu: 31 passed; not applicable: frozen, levels, record

release-1.3 then ran ``make signoff SIGNOFF_ARGS=--release`` on a clean
checkout of 68b9342, which adds rec-3's ``runs/signoff.csv`` to 3dcb019, in
33 minutes on 8 cores, with exit 0 and the same figures:

.. code-block:: none

   PASS  faults       5 of 5 items passed, 176 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS leucite_sfu: 32 passed; not applicable: frozen, levels

Open
----

* Placement seeds 2 and 6 overflow the global route by 4 and 2 tracks at
  the lane 0 channel's exit; listed in signoff/pending with this figure.
* Hold in shift mode at the fast corner is +0.017 ns, thinner than release
  1.2's +0.028 ns.
* A register change can use 103 of the 175 groups for ungated core_clk and
  33 for ring_clk (``make spare-leaves``); the tree keeps no free load near
  every group.
* The chip's scan patterns must be generated again for the new chains.
