Release 1.7 and release x4-1.1
==============================

A core reset just after the core declined a map access cleared
MAP_REFUSED while the ring could still see the decline's acknowledge, so a
declined read returned an earlier word and a declined write was lost with
no flag (design review, row M1). The flag now has no reset, and both
blocks are laid out again with it. The same layout runs carry the two-lane
block's power and static IR drop over the sustained window (M3) and the
derivative's parasitics item (M4).

The refused flag
----------------

The testbench's declined-access sweep (``+test=map_reset``, now also run
inside ``maps``) fails on the RTL of 3905363 and passes from 2a6e556 on.
Without the change, at two lanes and 117.5 MHz::

    BENCH FAIL at 48916.48 ns: lane 1 map write of grating word 156 declined while running, core reset 7
    core_clk cycles after the map node took MAP_CMD, held 250 ns: MAP_REFUSED 0 but the word still reads
    fa7c80002f7bd86c, so the write was lost without a flag
    BENCH FAIL at 209619.32 ns: lane 1 map read of grating word 5 declined while running, core reset 7
    core_clk cycles after the map node took MAP_CMD, held 250 ns: MAP_REFUSED 0 and MAP_RDATA
    b7c2db3bd3badaa9 is word 7's data from the earlier read, not word 5's 39ba3cb0a060e873

It failed for resets 5 to 17 core_clk cycles after MAP_CMD at 117.5 MHz
and 6 to 20 at 140 MHz, at both lane counts (25 errors at two lanes, 48 at
four). Earlier resets gave the access performed and later ones the refusal
kept, both allowed. With the change the sweep passes at both lane counts
and grades and in the four-state simulator. Folded into ``maps``, it still
fails with 24 errors on the earlier RTL.

As a run of its own it was the bench's thirteenth, and the derivative's
trial sign-off x4-t1 failed its design check on it::

    FAIL  design       13 of 14 items passed, 4 s
            fail bench/runs: 13 runs (at most 12)

so the ``maps`` run now switches run off after its own checks and takes
the sweep.

``reset_min`` now also holds the resets at the specified minimum (core_rst_n
200 ns, ring_rst_n 100 ns), alone and together, and sweeps a minimum core
reset over every core_clk cycle of a commit handshake (0 to 58 cycles at
8.51 ns, 0 to 63 at 7.14 ns) and of a map write. With the core reset cut
to 17 ns for a trial, the commit sweep failed at offsets 35 to 37, 40 and
41 (COMMIT_PENDING read ``1 0 1 1 0``, and the two writes after the 0 read
were refused), which the interface now excludes. The map sweep did not
fail at 17 ns, and its decoy-word check has not been seen to fail.

Two-lane layout
---------------

The first layout with the change (gds-1.7a, RTL of 2a6e556) came out the
same at 6 and 8 threads (equal manifests). Its power and IR drop over the
window (ir-w1, ``signoff run`` with a window configuration, ``--only
power,ir``) were 131.45 mW and 0.640 % (7.68 mV) at 117.5 MHz, where
release 1.6's whole-run figure was 0.623 %: the grid needs no change.

``make clock-tree`` failed on it::

    FAIL  clock slew, func at typ: 0.199 ns at g_lane[1].u_grating.din_q[7]$_DFFE_PP0P_/CLK, 14 of 14089 pins over 0.150 ns
    TARGET  core_clk spread among registers, func at slow: 0.808 ns over 12412 registers, at most 0.350 ns: missed

The leaf ``clock_leaf_488_2`` of lane 1's grating write registers stood
beside them after the tree (2454.7, 1387.3 um) and 230 um away after the
repair (2477.3, 1156.7 um), on the far side of the SRAM, as the
derivative's leaf did in x4-pass-1. The derivative's two settings were
first taken over whole (gds-1.7b, a7d7c27): the channels' partial
blockages lifted for the tree's legalization, and the repair legalizing
with the tree's cells held. That cleared the clock, but the repair's cells
then filled lane 0's map channel::

    FAIL  reach: 97473 cells, 103 beyond 150 um, worst 237.45 um from rebuffer14739 to spare_05_09

The two-lane leaf had moved in the repair's legalization alone, so the
two-lane block keeps the blockages and holds the tree's cells in the
repair only (gds-1.7c, 8a53e44), and the derivative keeps both settings.
gds-1.7c came out the same at 4 and 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (flow, 140 MHz constraints)
     - gds-1.7a
     - gds-1.7b
     - gds-1.7c
   * - Clock slew, typ, both modes
     - 0.199 ns, 14 pins over
     - 0.139 ns
     - 0.128 ns
   * - core_clk mean insertion, spread, func, slow
     - 1.831, 0.808 ns
     - 1.781, 0.229 ns
     - 1.853, 0.335 ns
   * - Spare reach (150 um)
     - 143.31 um
     - 237.45 um, 103 cells over
     - 142.83 um
   * - Routed setup, slow / hold, fast
     - +0.261 / +0.105 ns
     - +0.288 / +0.076 ns
     - +0.256 / +0.104 ns
   * - Global-route overflow
     - 0
     - 0
     - 0

Derivative
----------

The derivative's layout with the change (RTL of 2a6e556) is the same
before and after the tree settings moved into the two-lane configuration
(equal views and manifest). On it:

* x4-par1 (``--only parasitics``): 3 of 3 corners pass, so no net is split
  or without parasitics, and the pending row goes.
* x4-t1 (``make x4-signoff``, 6 threads, on the working tree between
  1e524c7 and e675f71): ``SIGNOFF FAIL`` on design (the thirteenth run,
  above) and record (setup moved from +0.419 to +0.665 ns, excepted
  endpoints from 14,112 to 14,101); the other 29 checks passed. Setup
  +0.665 ns, hold +0.110 ns, power 252.04 mW over the window, IR drop
  0.547 %, clock slew 142.67 ps, 139,880 synthesized cells, DRC 0 and
  LVS clean.

Record and release runs
-----------------------

rec-7 (``make signoff SIGNOFF_ARGS=--record`` on main's build at
8a53e44, with ``views/1.7`` renewed from its layout at 26641ab before the
sign-off compared them) built gds-1.7c, passed every project check but the
listed utilization (47.37 %), and ended::

    SIGNOFF PASS leucite_sfu: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS leucite_sfu_140: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (rec-7)
     - 117.5 MHz
     - 140 MHz
   * - Setup, hold slack
     - +0.976, +0.069 ns
     - +0.215, +0.069 ns
   * - Power over the window (goal)
     - 131.33 mW (134.2)
     - 156.45 mW (165.2)
   * - IR drop, VDD and VSS
     - 0.721 % (8.65 mV), 0.331 %
     - 0.867 % (10.41 mV), 0.394 %
   * - Clock slew, typ
     - 125.73 ps
     - 125.73 ps
   * - Port skew, core_clk, slow
     - 0.282 ns
     - 0.282 ns

Its power report put the flow's reading at 120.31 mW against sign-off's
131.33 mW over the window at 117.5 MHz (-8.4 %, within the 10 % target;
-12.4 % in release 1.6 over the whole run). The window raises the
switching share, which both timers read alike (+1.5 %), against the
internal power of the scan register's clock pin, which they read
differently (-12.6 %).

The IR drop at the window is about that of release 1.6 at its whole-run
power (0.623 %). In ir-w1 and rec-7 alike the worst VDD point is the input
buffer of act_in[21] at the west edge (input106, 23.1 um from the die's
west edge), where the drop reads 0.640 % on gds-1.7a and 0.721 % on
gds-1.7c.

The release run rel-1.7 (``make signoff SIGNOFF_ARGS=--release`` on a
clean clone of 04c536c, whose design files are those of 8a53e44; 69
minutes on 8 cores) built the layout again, passed every project check but
the listed utilization, rebuilt the views equal to ``views/1.7``, matched
rec-7's figures (record, 19 of 19 items) and ended::

    SIGNOFF PASS leucite_sfu: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS leucite_sfu_140: 30 passed; not applicable: lock, frozen, levels, faults

Lock is not applicable in a clone without the lock folder; ``signoff
lock`` passes on main. Its figures are rec-7's: setup +0.976 and +0.215 ns,
hold +0.069 ns, power 131.33 and 156.45 mW. CI (ci-1.7c, ``.ci/run`` on a
clean clone of 04c536c with an empty HOME) passed for both blocks in 21
minutes beside it.

rec-x4-2 (``signoff run --record --only design,bench,size,placement,slack,
power,exceptions,constrained,sdc`` on the derivative's layout at 8a53e44)
renewed the derivative's figures in ``runs/signoff.csv``. The release run
rel-x4-1.1 then ran on a clean clone of dac5818: ``make x4-gds`` (12
minutes), and ``make x4-signoff SIGNOFF_ARGS=--release`` (70 minutes on 8
cores). The layout's manifest equals ``views/x4-1.1``, every own check
passed, and::

    SIGNOFF PASS leucite_sfu_x4: 30 passed; not applicable: lock, frozen, levels, faults

The lock is not applicable in a clone that has no lock folder beside it;
``signoff lock`` on main passes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release x4-1.0 (rel-x4-1)
     - Release x4-1.1 (rel-x4-1.1)
   * - Verdict
     - FAIL, parasitics
     - PASS
   * - Setup, hold slack
     - +0.419, +0.104 ns
     - +0.665, +0.110 ns
   * - Power over the window (goal 255.3 mW)
     - 250.62 mW
     - 252.04 mW
   * - IR drop, VDD and VSS
     - 0.635 %, 0.626 %
     - 0.446 %, 0.547 %
   * - Clock slew, typ (sign-off)
     - 124.26 ps
     - 142.67 ps
   * - core_clk insertion, spread, slow (``make clock-tree``)
     - 2.185, 0.274 ns
     - 2.225, 0.286 ns
   * - SRAM clock leads, slow
     - 0.410 to 0.769 ns
     - 0.429 to 0.795 ns
   * - Synthesized cells
     - 139,645
     - 139,880
   * - Nets with parasitics (``make check-split-nets``)
     - one net split by sign-off's extraction
     - 168,868 of 168,868, none split
   * - Coverage; mutants
     - 99.77 %, 99.69 %; 100 %, 85 %
     - 99.77 %, 99.69 %; 100 %, 90 %

Setup moved from +0.419 to +0.665 ns with the new placement of the same
settings (the routed flow read +0.672 ns against x4-1.0's +0.535 ns). The
paths were not compared, so the gain is not explained. The clock slew rose
by 18 ps, within its 150 ps limit.

CI on clean clones of dac5818 (ci-1.7) and bdb736f (ci-1.7b) with an
empty HOME passed for both blocks.

Not checked
-----------

* The declined-access sweep covers lane 1 at two lanes and lanes 1 and 3
  at four; lanes 0 and 2 share the module and were not swept.
* The map sweep of ``reset_min`` has not been seen to fail on a bad input
  (the 17 ns trial did not reach it), and its decoy-word check never. With
  the map access of 3905363, whose refused flag a core reset clears,
  ``tb/run.sh reset_min`` passes too (probe on a clone of 84224c0, 117.5
  MHz), so that error is caught by the declined-access sweep alone.
* Placement seeds other than the committed one were not taken through
  either new layout.
