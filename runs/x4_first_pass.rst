Four-lane derivative: first synthesis, placement and full pass
===============================================================

These runs took ``leucite_sfu_x4`` from its first RTL to a routed GDS and
a sign-off run with every check. The derivative is leucite_sfu at LANES =
4 with eight SRAMs, built at 117.5 MHz into ``build/x4``.

First synthesis by unit
-----------------------

synth-x4-1 synthesized the RTL of fd792e1 (the top and the 3-bit BIST
select, before the loop fixes), and synth-x4-2 the RTL with the drift ratio
and last-output fixes and the bist_dout register (78c09eb, the RTL of
x4-pass-1). Cells are counted by the instance path in their names
(``make SFU_LANES=4 synth-units``).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Plan
     - synth-x4-1
     - synth-x4-2
     - Flops (x4-2)
   * - ``g_lane[n].u_lane``, each (mean)
     - 28,900
     - 28,912
     - 29,128
     - 3,706
   * - SRAM wrappers, map access and ring lane node, each lane (mean)
     - 1,600
     - 1,569
     - 1,578
     - 643
   * - ``u_benes``
     -
     - 10,910
     - 10,958
     - 0
   * - Other shared units and top
     -
     - 6,003
     - 5,874
     - 2,496
   * - Total
     - 140,000
     - 138,836
     - 139,653
     - 19,892

synth-x4-1 has 20,044 flops, 275 clock gates and 2,407,713 um2 of cells
with every flop counted as its scan twin. Its timing estimate met with
+1.05 ns. The loop fixes removed 176 flops (44 a lane) with the F4 copy of
the last output and added 24 for the frame counts and reseed flags, so
synth-x4-2 has 152 fewer flops and 817 more cells. The top level holds
2,140 cells in synth-x4-1, most of them port and fanout buffers, which is
where the shared units exceed the plan. The plan's planned size is now
139,653 cells.

Outline
-------

By the two-lane block's formula with 919,290 um2 of SRAM, synth-x4-1 gives
a die 3,453.8 um wide. The outline is 3,453.60 x 2,158.38 um (7.454 mm2)
with a core of 3,413.28 x 2,113.02 um. x4-pass-1 placed at 46.65 % of the
core (``make SFU_LANES=4 check-floorplan``, first global placement).

Placement
---------

The first placement (place-x4-1, the first floorplan) left the actuator
register bank at the east end of its channel, about 3,400 um from the
act_in pins, and placed at -1.196 ns. From place-x4-2 on, the bank is
placed and fixed at the die centre (``ACT_BANK_ROWS``).

The placed timing is the slow corner with ideal clocks and 5 % OCV, after
detailed placement and before the clock tree (``make SFU_LANES=4 timing``,
``3_4_timing_units.rpt``). The target is about 5 % of the period, -0.43
ns.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 12 40

   * - Run
     - RTL
     - WNS (ns)
     - TNS (ns)
     - Worst unit and path
   * - place-x4-1
     - fd792e1
     - -1.196
     - -4.974
     - u_frame, sns_strobe to the frame registers
   * - place-x4-2
     - fd792e1
     - -0.325
     - -2.469
     - bist_dout from lane 3's read register (X3)
   * - x4-pass-1, seed 1
     - 78c09eb
     - -1.343
     - -12.802
     - g_lane[0], ``u_filter.r1_ratio`` to ``r1_product_high``
   * - place-x4-s2, seed 2
     - 78c09eb
     - -0.336
     - -1.520
     - u_frame, sns_strobe
   * - place-x4-s3, seed 3
     - 78c09eb
     - -0.112
     - -0.187
     - u_frame, sns_strobe

The committed seed misses the target in one unit. Lane 0's drift-ratio
product placed spread out below lane 0's mirror SRAM, with 1,686 um of wire
along the path against 817 to 993 um in the other lanes, and took 9.10 ns
through 30 cells. The X1 fix did not change the product's structure or the
loads of ``r1_ratio`` (90 pins in lane 0, 101 without the fix). On seeds 2
and 3 the same netlist places at +0.557 and +0.636 ns in lane 0, so the
cause is the placement, and no RTL change was made for it. The lanes are
not fenced into their quadrants, and the placer mixes them near the centre.
The repair closes the path (+0.173 ns after the clock tree).

Global routing
--------------

With the routing reserve of the two-lane block, ten Metal4 gcells above the
slot register overflowed by one track on the RTL of fd792e1 (gds-x4-2), and
after the loop fixes one Metal5 gcell below lane 0's mirror SRAM (x4-pass-a
at 12b2bad, which the overflow check stopped). The detailed router had
routed both with no violation. The derivative's global route keeps no
reserve on Metal4 and Metal5 (64d5d9d), and x4-pass-1 routed with no
overflow.

First full pass
---------------

x4-pass-1 is ``make x4-signoff`` on a clean checkout of d9a12c9 (8 cores,
52 minutes 37 seconds from synthesis to the sign-off verdict). It ended in
SIGNOFF FAIL with 28 checks passed, clocks and record failed, and frozen,
rebuilt, levels and faults not applicable.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Stage or check
     - Result
     - Figures
   * - Global route
     - overflow 0
     - setup +0.098 ns, hold -0.308 ns before the routed repair
   * - Routed (flow's extraction)
     - met
     - setup WNS +0.513 ns, TNS 0; hold +0.210 (slow), +0.105 ns (fast);
       shift hold +0.073 ns
   * - lock, design, size
     - pass
     - 139,645 synthesized cells (sign-off's count)
   * - bench
     - pass
     - 12 runs, frame_cycles 4, latency_cycles 27
   * - coverage
     - pass
     - lines 99.77 %, branches 99.69 %
   * - mutants
     - pass
     - 30 of 30; control 16 of 20, survivors 99, 101, 104, 107
   * - gatesim, equiv, rtl, structure, crossings
     - pass
     - rtl: 1,409 of 61,938 compare points rest on 20,000 random cycles
   * - placement, macros, grid, routing, antenna
     - pass
     - 166,570 placed cells, 2,658,680 um2 of cells, 49.61 % of the core
       at sign-off; 0 router violations
   * - slack, corners, parasitics, electrical
     - pass
     - setup +0.410 ns, hold +0.065 ns (fast, func), shift hold +0.071 ns
   * - sdc, constrained, exceptions
     - pass
     - 92,923 timed endpoints, 14 exceptions
   * - clocks
     - fail
     - clock slew 221.11 ps against 150 ps at the typical corner, at
       ``u_sfu.g_lane[2].u_mirror.din_q[16]/CLK``, 6 of 19,957 pins over;
       insertion 2.141 ns (core_clk, slow), skew 1.410 ns, port skew 0.252
       ns
   * - power, ir
     - pass
     - 35.27 mW (budget 53.1 mW); IR drop 0.31 %
   * - drc, lvs
     - pass
     - 0 violations; LVS clean
   * - goals
     - pass
     - frame_cycles 4 (at most 4), latency 27 (at most 32), power
   * - record
     - error
     - runs/signoff.csv had no row for leucite_sfu_x4; recorded by
       x4-record (below)

Clock slew. The six pins are lane 2's mirror read registers and one input
register, which stand fixed at the SRAM's pins in the south-west map
channel. Their leaf, ``clock_leaf_365_3`` (buf_2), was placed 230 um north
of them, outside the channel, and drives the whole span. The trim of the
routed tree did not make it stronger. The fix belongs to the clock tree of
the south pairs (leaves for the read registers placed at the channel's
edge, as for the north pairs) and was not made in this pass.

Power. The measured 35.27 mW is 0.66 of the plan's budget of 53.1 mW,
which assumed that the lanes and the slot state switch twice as much as in
the two-lane block. The figure is judged against the budget and passes.
The power by group was not produced, so the cause of the gap is not
known yet.

Record
------

x4-record ran ``signoff run signoff/leucite_sfu_x4.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` on
x4-pass-1's build and wrote the derivative's rows of ``runs/signoff.csv``.

Coverage and mutants at four lanes
----------------------------------

After x4-pass-1 the testbench gained route changes committed under
full-rate traffic at every phase of the frame, the bumpless-transfer check
of the handover run (X5 of the design review) and tests aimed at the
survivors of the first draws. fn-x4 and fn-x4-s2 ran sign-off's function
checks on 991974b at four lanes (``--only lock,design,bench,coverage,
mutants``, and ``--only mutants --seed 2``).

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Run
     - All mutants
     - Control mutants
     - Survivors
   * - x4-pass-1 (d9a12c9)
     - 30 of 30
     - 16 of 20
     - 99, 101, 104, 107 (control)
   * - fn-x4 (991974b)
     - 30 of 30
     - 16 of 20
     - 99, 101, 104, 107 (control)
   * - fn-x4-s2 (991974b)
     - 28 of 30
     - 19 of 20
     - 2, 22; 92 (control)

Coverage in fn-x4 is 99.77 % of lines and 99.69 % of branches, as in
x4-pass-1. Both draws pass their bars (85 % and 70 %), and seven survivors
stay without a better test. The reasons below come from reading the RTL
and the interface document, not from a proof:

* 99: the DONE state match inverted in lane 1's map_busy, so busy falls a
  cycle later after a normal access. It would fall early only for a
  request dropped between ACCESS and CAPTURE, and no new request can reach
  the core then while the ring holds the acknowledge.
* 101: core_idle loses its reset, which changes only what STATUS shows as
  IDLE while the core is held in reset. The interface does not say what
  IDLE reads then.
* 104: macro_ren loaded while ``access`` is low, an idle pin of the SRAM
  (as the two-lane block's survivor 99 in ``mutants.rst``).
* 107: lane 0's map_refused loses its reset. It is always written with
  the acknowledge, before the ring reads it.
* 2: the token enters only at the end of the commit window, never with a
  strobe. At four lanes the only strobe that must carry the token, in
  cycle 6 after the COMMIT edge, falls in the window's last cycle in the
  zero-delay simulation, so the token enters with it either way, and an
  earlier strobe that does not take the token is an outcome the interface
  allows.
* 22: lane 3's map request synchronizer loses the reset of its second
  stage. The clock runs through every legal core reset, so the stage takes
  its reset value from the first stage anyway.
* 92: next_read stuck at 1 in lane 0's grating wrapper, extra idle reads
  of the SRAM.

The two-lane draws on the same commit (fn-x2 and fn-x2-s2, and the release
run release-x4a for the first draw) gave 28 of 30 and 20 of 20 (survivors 2
and 10) and 30 of 30 and 19 of 20 (survivor 99), as in release 1.6.

Own checks and views
--------------------

``make x4-signoff`` now builds the derivative's views and runs its own
checks (``X4_OWN_CHECKS`` in the Makefile) before the sign-off command.
own-x4-1 ran ``make SFU_LANES=4 views`` and each check of that list with
the scripts of 15d6d49 on a copy of x4-pass-1's layout (built from
d9a12c9), with 2 threads. Wall times are those of own-x4-1.

.. list-table::
   :header-rows: 1
   :widths: 24 10 56 10

   * - Target
     - Result
     - Figures
     - Time (s)
   * - views
     - written
     - abstract, Liberty at both corners, constraints of both modes, pin
       order (196 north, 769 south pins) and manifest in build/x4/views
     - 60
   * - check-floorplan
     - pass
     - 46.65 % at the first placement, eight SRAMs in their orientations,
       scan balance 2,486 to 2,487 flops
     - 7
   * - check-top-metal
     - pass
     - no shape on TopVia2 or TopMetal2
     - 9
   * - scan-shift
     - pass
     - 8 chains of 2,486 and 2,487 flops (19,892), ratio 1.000 against
       1.10, lengths as in the stitch log, every chain shifted
     - 7
   * - reset-x
     - pass
     - RTL and final netlist, 2,340 checks, no control output unknown
     - 1
   * - clock-tree
     - exit 0
     - core_clk mean insertion 2.119 ns (target 2.8 ns met), spread among
       registers 1.399 ns (target 0.35 ns reported missed, not judged by
       the report)
     - 26
   * - check-spares
     - fail
     - count 2,480 spares for 135,762 logic cells (1.83 %, limit 1.5 %),
       248 complete groups, ID 0x5F34 with partners within 1.92 um;
       reach fails, 4 of 160,654 cells beyond 150 um, worst 218.25 um
     - 10
   * - spare-leaves
     - table
     - 228 of 248 groups within 150 um of a free leaf, 69 of a free
       ungated ring_clk leaf
     - 9
   * - check-sync-distance
     - pass
     - 23 pairs, worst 3.78 um, limit 20 um
     - 6
   * - check-lef
     - pass
     - 1,680 pins as in the DEF, die 3,453.6 x 2,158.38 um, TopMetal2
       free
     - 7
   * - check-liberty
     - pass
     - 0 of 16 figures off by more than 20 ps at each corner
     - 14
   * - check-pin-order-file
     - fail
     - views/x4-1.0/pin_order.csv is not committed yet
     - 7

Each test target (test-check-floorplan-x4, test-scan-shift,
test-reset-x, test-check-spares, test-check-sync-distance, test-check-lef
and test-check-liberty) rejected its bad input in own-x4-1. The chain
trace's new balance limit rejected chains of one and three flops, and the
four-lane floorplan check rejected lane 2's grating SRAM in orientation S.

Spare reach. The four cells beyond the reach are slew buffers that the
routed repair (stage 5_3_eco) added east of the lane 0 and lane 2 mirror
SRAMs, under the grating SRAM, at 540 to 589 um from the west edge. The
spare grid has no group there, and the nearest complete groups stand 159
to 218 um away. The cause and the fix are in section Spare reach and ID
rehearsal below.

Views. After ``make SFU_LANES=4 views-commit`` into a scratch copy of
views/x4-1.0, ``signoff run signoff/leucite_sfu_x4.toml --only rebuilt``
passed 5 of 5, and again after the views were written a second time. The
copy was removed, since the views are committed from the layout that
closes. Until then the rebuilt check and check-pin-order-file fail on the
missing files.

Final testbench
---------------

Three testbench changes followed (a14fe1d to 28c6dec). The interface now
says that STATUS reads IDLE as 0 while the core is held in reset, and the
reset_core run checks it. The commit run sweeps the commit window with the
COMMIT edge at six phases of core_clk, one strobe per commit in each cycle
from -1 to FRAME + 4 after the edge. The workload run prints the window of
its sustained full-rate traffic for power. We ran sign-off's function
checks on 28c6dec at both lane counts, the second draw at four lanes and
the 140 MHz configuration's bench.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 30 26

   * - Run (28c6dec)
     - All mutants
     - Control mutants
     - Survivors
     - Lines and branches
   * - fn-x4b
     - 30 of 30
     - 17 of 20
     - 99, 104 and 107 (control)
     - 99.77 % and 99.69 %
   * - fn-x4b-s2
     - 28 of 30
     - 19 of 20
     - 2 and 22, 92 (control)
     -
   * - fn-x2b
     - 28 of 30
     - 20 of 20
     - 2 and 10
     - 99.76 % and 99.68 %

Survivor 101 of the first draw is caught by the new reset check. The
sweep fails at two lanes on a scratch copy of the RTL in which the token
enters only at the end of the window (survivor 2 of the four-lane second
draw placed at two lanes), in cycles 6 to 9 at every phase. At four lanes
it cannot catch that mutant. In the simulation the request synchronizer
takes the COMMIT at the first core edge after the ring edge at every
phase, so the window is always cycles 3 to 6, and each phase gave::

    cycles -1 to 8:  a a a a T T T T - -    (a ahead of the token, T carried it, - ignored)

The mutant only changes strobes in cycles 3 to 5, which then go ahead of
the token, and the interface leaves those cycles free. Cycle 6, the only
cycle where a strobe must carry the token, is the window's last cycle, in
which the token enters with the strobe or alone either way. The two
outcomes would differ at cycle 6 only if the synchronizer took the
request one edge later (window 4 to 7), which a zero-delay simulation
never does. The other survivors keep the reasons given above.

The bench times inside sign-off were 19.19 s for the twelve runs at four
lanes (commit 3.40 s, reset_core 4.01 s) and 8.45 s at two lanes. tb/run.sh
took 25.2 s and 10.9 s on the same commit. The 140 MHz bench passed
(10.28 s), with the same window at each phase of its 7.14 ns period.

The workload run at four lanes spends 583.0 us on set-up (reset, 384 map
writes, the configuration and the first commit). The first 150 frames
follow at full rate, with strobes from 582,990 ns to 588,062 ns. The gap
with 30 ring words and the commit under traffic runs to the carrier frame
at 590,011 ns. The remaining 149 frames come at full rate from 591,134 ns
to 596,172 ns, and the last output is at 596,394 ns. The run ends at about
597 us. The power window is the first half's, from its first output, when
every stage holds a frame, to 4 cycles after its last strobe:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - FIGURE (run)
     - leucite_sfu_x4 (fn-x4b)
     - leucite_sfu (fn-x2b)
     - leucite_sfu_140 (bench-140b)
   * - sustained_start_ns
     - 583,187
     - 236,583
     - 226,899
   * - sustained_end_ns
     - 588,096
     - 246,598
     - 235,302

At two lanes the first half's strobes run from 236,387 ns to 246,530 ns,
the carrier comes at 248,513 ns, the second half runs from 249,441 ns to
259,517 ns and the run ends at about 261 us. The window covers 0.8 % of
the four-lane run and 3.8 % of the two-lane run, so sign-off's power over
the whole run is mostly set-up. The figures are recorded in
``runs/signoff.csv`` (rec-x2, rec-140 and rec-x4), because the record
check fails on a figure that the file does not list.

Spare reach and ID rehearsal
----------------------------

These runs rebuilt the derivative's layout from its floorplan on
x4-pass-1's netlist with 3 threads (``make SFU_LANES=4 final``, or
``global-route`` where the table says so). In each, the floorplan, scan
swap and power grid DEFs were equal to x4-pass-1's.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it was
   * - spare-x4-1
     - the spare stage of c8610f4, one pass over every area, on
       x4-pass-1's placement settings
   * - spare-x4-0f, spare-x4-1f
     - the fenced placement of dfbc216 without and with that change, to
       the global route
   * - spare-x4-2
     - the spare stage of 452a916 on x4-pass-1's placement settings
   * - spare-x4-3
     - the spare stage of 452a916 on the fenced placement of dfbc216 and
       f0a8a17
   * - rehearsal-x4-1
     - ``make SFU_LANES=4 id-rehearsal rehearsal-masks
       test-rehearsal-masks`` on spare-x4-1's layout (0123100)
   * - rehearsal-x4-2
     - ``make SFU_LANES=4 id-rehearsal rehearsal-masks`` on spare-x4-3's
       layout (452a916)

Cause. The spare stage samples the plan's reach outside the partial
blockages, since the legalizer keeps cells out of them through the repair
after the clock tree. The ECO stage lifts them before its routed repair,
which then legalizes its buffers into them. Beside each mirror SRAM the
mouth is a partial blockage of 353 x 221 um, and the 40 um channel
clearance around it keeps every grid group out, so nothing in the plan
asked for a group there. In x4-pass-1's spares DEF the mouths' far corners
lay up to 247.83 um from a complete group, and own-x4-1's four buffers
stood in the lane 0 and lane 2 mouths.

Fix. The derivative sets ``SPARE_SPARSE_AREAS``. The grid and its added
groups are placed as before, and a second pass then samples the plan's
reach over the partial blockages as well. A spot inside a mouth or exit
gets a group inside that area, drawn 0.4 of the reach in from the spot,
with a hole cut into the blockage as for the groups in the channels. The
second pass added 21 groups, three or four beside each mirror SRAM and one
or two in each strip under a mirror's inner corner. The added groups may
now number 20 a lane, which is the old 40 at two lanes. The two-lane block
does not set the variable, and a two-lane floorplan with the committed
scripts wrote a ``2_4_spares.def`` equal byte for byte to the one built
from main.

spare-x4-1 sampled the partial blockages from the first pass on. It met
the reach, but 15 of the 35 groups that the earlier plan adds to the grid
were no longer in their places. On the fenced placement that change
overflowed one Metal3 gcell in the actuator channel near the register
bank, at (1,461.6, 1,116.0) um, by one track (spare-x4-1f, capacity 28,
usage 29), where the same placement without it routed with no overflow
(spare-x4-0f). The second pass keeps every group of the earlier plan in
its place, and spare-x4-3 routed globally with no overflow.

``make SFU_LANES=4 check-spare-sites`` reads the spares DEF and measures
every site of the core rows outside the SRAMs, their halos and the hard
blockages, the partial blockages included, against the nearest complete
group. It does not depend on where the placement puts the cells.

.. list-table::
   :header-rows: 1
   :widths: 37 21 21 21

   * - Figure
     - own-x4-1 (x4-pass-1)
     - spare-x4-2
     - spare-x4-3 (fenced)
   * - Groups, of them added to the grid
     - 248, 35
     - 269, 56
     - 269, 56
   * - Spare cells, share of the logic cells
     - 2,480, 1.83 %
     - 2,690, 1.98 %
     - 2,690, 1.99 %
   * - Worst cell (check-spares)
     - 218.25 um, 4 cells beyond 150 um
     - 141.57 um, 0 beyond
     - 143.37 um, 0 beyond
   * - Worst site (check-spare-sites), of 3,338,673
     - 247.83 um, 86,848 sites beyond
     - 144.93 um, 0 beyond
     - 144.93 um, 0 beyond
   * - Worst site under a partial blockage
     - 247.83 um
     - 140.55 um
     - 140.55 um
   * - Groups within 150 um of a free leaf (spare-leaves)
     - 228 of 248
     - 245 of 269
     - 255 of 269
   * - ... of a free ungated ring_clk leaf
     - 69
     - 71
     - 69
   * - Utilization at the first placement
     - 46.65 %
     - 46.71 %
     - 46.71 %
   * - Routed setup, hold (slow; fast), flow's extraction
     - +0.513, +0.210; +0.105 ns
     - +0.888, +0.204; +0.104 ns
     - +0.265, +0.230; +0.097 ns
   * - Global route overflow, router violations
     - 0, 0
     - 0, 0
     - 0, 0

In spare-x4-3 the flow's own timing of the shift mode gave setup -1.171
ns at the slow corner (x4-pass-1 +2.705 ns). The fenced placement without
the spare change was not taken past the global route, and the path was
not read. On the release layout of the two-lane block the site check
gives a worst site of 255.33 um, with 49,204 of 2,075,436 sites beyond
150 um, all in its mouths, where no cell of release 1.6 stands. The
two-lane spares are left as released.

ID rehearsal. In rehearsal-x4-1 bit 4 moved from its tiehi
(``u_sfu.u_ring_ctrl.u_id.g_bit[4].g_high.u_cell``) to the tielo
``spare_id_4``, whose net now feeds the one reader
(``u_sfu.u_ring_ctrl._257_``). The derivative's rehearsal configuration
leaves the locked limits out, as the two-lane one does: with them
included, the goals check stopped on ``bench_frame_cycles``,
``bench_latency_cycles`` and ``die_area_um2``, which the frozen and goals
checks do not measure. Lines of the sign-off run::

    PASS  frozen       8 of 8 items passed, 220 s
            note: netlist: frozen.except allows 1 changes
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PARTIAL rehearsal (not signed off): 2 passed; not run: ...

Cells added, removed, resized and moved were 0, with 1 net rerouted
against at most 2. The spare check read 0x5F24 from the copy with every
other check passing. The mask comparison of the copy's GDS with the final
one (``make SFU_LANES=4 rehearsal-masks``) found shapes changed on Metal2
(8), Metal3 (3), Via1 (2) and Via2 (2) and none on any other of the 37
layers. A copy of the final GDS with one sg13g2_nand2_1 moved 3 um failed
it on Activ, GatPoly, Cont, pSD and NWell (``test-rehearsal-masks``).
id-rehearsal took 3 minutes 53 seconds and the two mask targets 11
minutes.

rehearsal-x4-2 repeated the move on spare-x4-3's layout with the same
verdict lines (frozen 8 of 8 in 172 s, goals 5 of 5). Cells added,
removed, resized and moved were 0, with 2 nets rerouted, the spare check
read 0x5F24, and the masks changed on Metal2 (11), Metal3 (6), Metal4 (3),
Via1 (2), Via2 (3) and Via3 (2) alone. id-rehearsal and rehearsal-masks
took 9 minutes 39 seconds together. The layout stages of the rebuilds took
5 to 7.5 minutes each.

Not run
-------

The routed placement seeds were not run on the derivative, and
check-lef-pins does not apply to it. Placement seeds were run to placement
only (seeds 2 and 3), and the lost routing reserve was not judged across
seeds. The groups now standing in the mouths were routed on the committed
seed alone. No rebuild of this section was signed off, and their scan,
reset, clock tree, synchronizer, abstract and Liberty checks were not run.

Two-lane release runs
---------------------

release-x4a ran ``make signoff SIGNOFF_ARGS=--release`` on a clean
checkout of 991974b. leucite_sfu ended in SIGNOFF PASS (32 checks, the
rebuilt views equal to ``views/1.6``, record 17 of 17), and the 140 MHz
configuration failed its bench: the commit run's new full-rate test
reported ``bench: no strobe fell in a free cycle of a commit window``. At
7.14 ns the ring period is 7.003 core cycles, so the COMMIT edge kept its
phase to core_clk while the test moved the commit start a cycle at a time,
and no strobe met a free cycle. The test now moves the traffic start
instead (015dfd5), and its runs at 7.14 and 8.51 ns and at four lanes saw
strobes in free cycles with and without the token (2 and 3, 3 and 3, 3 and
5). The run was stopped there and repeated as release-x4 on 015dfd5,
which ended in SIGNOFF PASS for leucite_sfu (32 checks) and
leucite_sfu_140 (31 checks) in 56 minutes, with the rebuilt views
equal to ``views/1.6`` and the record's figures those of rec-6. CI passed
on a clean clone of 015dfd5 in 18 minutes 15 seconds (ci-x4).

