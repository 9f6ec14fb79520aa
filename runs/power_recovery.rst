Release 1.2: clock-tree and power recovery
==========================================

Release 1.2 is a new implementation of release 1.1's function: new
placement, clock tree and route, with release 1.0's outline, pins and pin
order. Release 1.1's patch is folded into the sources, and one RTL power
change gates the BIST port's boundary registers. The clock tree is built
by script from the floorplan (section Clock tree of the plan). The runs
that decided something:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it was
   * - fn-1.2
     - ``make function-signoff`` on the folded RTL with the BIST gate
       (commit 51ed6bf): lock, design, bench, coverage and mutants pass
   * - tree-1 to tree-11
     - ``make final`` and ``make clock-tree`` while the tree script was
       written (below); p3 to p11 are ``signoff run --only power`` on the
       layouts of tree-3 to tree-11
   * - seeds-1 to seeds-3
     - ``make route-seeds`` (seeds 2 to 6) on the flow of the commits named
       below
   * - rec-1.2
     - see the end of this record

Fold
----

``eco/saturated.patch`` was applied to rtl/, tb/, model/ and the interface
document at commit f409dfc. Each folded file was compared with the patched
copy that the release 1.1 run (release-1.1, clean checkout of 9eca7d3)
wrote into ``build/eco/src``: all 51 files of rtl/, tb/, model/,
tests/cases/ and the interface document are byte for byte equal, and
``rtl/files.f`` differs only by that copy's folder prefix
(``build/eco/src/``), as the copy's relocation step writes it.
``signoff lock`` then passed: 0 of 21 locked files missing or changed. The
design review (row C7) repeated the comparison and applied the patch to
9eca7d3 again with the same result.

Baseline
--------

Release 1.1 (run release-1.1, commit 9eca7d3). Power is sign-off's
per-instance list of that run grouped by ``scripts/power_groups.py``; the
clock figures are release 1.0's ``make clock-tree`` at the slow corner in
func, which the ECO did not move.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - Group
     - Cells
     - Power (mW)
   * - Registers
     - 14,057
     - 15.53
   * - Clock-tree buffers
     - 3,218
     - 9.67
   * - Data buffers (repair, hold, port)
     - 14,952
     - 5.76
   * - Logic
     - 67,856
     - 1.68
   * - Clock gates
     - 546
     - 0.91
   * - SRAMs
     - 4
     - 0.18
   * - Total
     -
     - 33.73

The tree had 26 to 27 levels to the registers: a root buffer and a trunk of
8 sg13g2_buf_16 from the west pin to the die centre, then the builder's
levels with a buffer every 240 um. Among its 3,214 buffers were 539
sg13g2_buf_16 and 591 sg13g2_buf_8, most of them above the gates, where
they switch in every cycle. The mean insertion at the registers was
3.825 ns and the registers spread over 0.349 ns. The u_bist boundary
registers (223) took 1.1 mW while BIST was idle; u_act (192) took 2.8 mW
and stays as it is.

Clock plan
----------

The plan's section Clock tree derives the tree. In short: one buf_16 spans
the 1,347 um from the pin to the die centre on Metal4 at twice the width,
so the upper tree has a buffer only at each branch point (pin buffer, root,
four quarter branches, taps). The taps stand at k-means centres of the
lanes (8 each), network, capture (2), actuator, BIST and ring groups (2 a
ring lane, 1 for the ring map). Below each tap, up to 8 distributors drive
up to 8 gates or free-branch buffers, and each of those one local buffer
and up to 8 leaves. Every register thus passes 9 cells from the pin, 10
where the tap level is padded, against 26 to 27 before.

Attempts
--------

All attempts ran on the folded RTL with the BIST gate, at placement seed 1
and 8 threads. Figures are from ``make clock-tree`` (core_clk, func, slow
corner, routed) unless the row says otherwise; power is sign-off's power
check on that layout.

.. list-table::
   :header-rows: 1
   :widths: 10 42 24 24

   * - Run
     - Change
     - Result
     - Taught
   * - tree-1
     - Upper tree by script, 16 group taps, gate copies at the taps, the
       builder's local trees below each gate, pads to the latest local tree
     - local trees 0.20 to 0.93 ns deep, 1,255 pads, no SRAM tap in its
       window; stopped at the tree stage
     - the builder's trees under large, wide gate sets are 3 to 4 levels
   * - tree-2
     - The builder from the taps down, across the gates
     - local means 1.65 to 2.36 ns; stopped
     - it balances no better across gates
   * - tree-3
     - Own local trees: a buf_8 beside each gate and buf_4 leaves over at
       most 8 registers; pads (buf_1) to the 90th percentile
     - mean 1.80 ns, spread 0.746 ns, 28.99 mW, flow setup +0.122 ns
     - one SRAM tap on a pad net made 20 registers 0.55 ns late
   * - tree-4
     - Clock wires estimated as Metal4; SRAM taps only on buf_4 to buf_16
       nets; buf_2 pads; setup repair margin 0.15 ns
     - mean 1.79 ns, spread 0.452 ns, 29.27 mW, flow setup +0.397 ns
     - the taps on distributors were the late outliers
   * - tree-5
     - Gate sets of at most 64 registers within 250 um; 8 taps a lane, 2 a
       ring lane
     - spread 0.448 ns, 3,940 tree buffers, 30.79 mW
     - the span limit costs gate copies and power
   * - tree-6
     - SRAM taps through a feed buffer on buf_16 nets
     - spread 0.354 ns, flow setup +0.249 ns
     - the SRAM wires no longer load the distributors
   * - tree-7
     - Pads below the gates, buf_4 distributors, buf_2 leaves
     - spread 0.397 ns, 28.84 mW, flow setup +0.258 ns
     - pads above the gates drew 1.0 mW in every cycle; below, 0.33 mW
   * - tree-8
     - Leaf clusters within 80 um
     - 733 more leaves, global route overflow 1; dropped
     -
   * - tree-9
     - Trim of local trees after detailed routing, on extracted wires
     - first run read one extraction for both corners and trimmed on wrong
       arrivals; then spread 0.353 ns, flow setup +0.405 ns
     - placement estimates miss the routed tree by up to 0.2 ns
   * - tree-10
     - Trim of leaves instead, against the 75th percentile
     - mean 1.852 ns, spread 0.302 ns, 28.94 mW (p11), flow setup
       +0.384 ns, hold +0.105 ns
     - the leaves' own spread inside wide sets was the rest
   * - tree-11
     - After the first seed fixes below (a 40 um exit region at the
       channel's inner end)
     - mean 1.845 ns, spread 0.278 ns, flow setup +0.439 ns
     -
   * - tree-12
     - 80 um exit regions (seeds, below)
     - spread 0.461 ns: one free leaf over registers on both sides of a
       gap, 230 um apart, came out 0.3 ns late
     - the leaves' own span matters where the set has gaps
   * - tree-13
     - Leaves within 150 um where 8 leaves allow, wide parts split at their
       widest gap; the routed trim gives a leaf more than 0.15 ns late an
       sg13g2_buf_8; setup repair margin 0.25 ns
     - mean 1.857 ns, spread 0.260 ns, flow setup +0.274 ns (commit
       ad18fd6)
     - five leaves still fell back to wide parts, and the trim took them
   * - tree-14
     - Synchronizer stages placed beside each other after detailed
       placement and again after the repair after the tree
     - all 17 pairs within 19.57 um; mean 1.818 ns, spread 0.219 ns, flow
       setup +0.523 ns (commit 0671d92)
     - the legalizer and the repair had moved two pairs 20 and 31 um apart
   * - rec-1
     - ``make signoff SIGNOFF_ARGS=--record`` on the layout of 0671d92
     - ``SIGNOFF FAIL``, 30 checks passed, clocks failed: 7 register clock
       pins behind one buf_2 leaf by lane 1's grating SRAM at 160.9 ps of
       slew at the typical corner (limit 150). 28.91 mW, setup +0.517 ns,
       hold +0.045 ns
     - that leaf saw 0.263 ns at the slow corner
   * - tree-15
     - The routed trim gives a leaf over 0.20 ns of register clock slew at
       the slow corner an sg13g2_buf_8 (9 leaves)
     - worst register clock slew 0.202 ns at the slow corner; mean
       1.817 ns, spread 0.203 ns, flow setup +0.594 ns (commit cccac85)
     -

Placement seeds
---------------

``make route-seeds`` runs the flow to the global route for seeds 2 to 6.

* seeds-1 (commit 6356775): seed 3 stopped in the scan stitch, where a
  chain of resetless capture and slot flops had no flop that may end it.
  Seeds 2 and 5 stopped in the clock tree, where a ring tap held 68 and 72
  gates and free branches. The stitch now takes an end flop from the flops
  still to come, and a group takes one tap more until every tap holds at
  most 64.
* seeds-2 (the same flow with those fixes): seed 2 overflowed Metal3 by one
  track at the inner corner of lane 0's grating SRAM, in its halo, where the
  read rows' wires turn into the lane. Holding only the upper tree's nets,
  not every clock net above the registers, to Metal4 and Metal5 left it as
  it was. A 40 um region at the channel's density at the read rows' inner
  end cleared it.
* seeds-3 (commit 9d2e6b4): seed 4 overflowed Metal2 and Metal4 by one
  track at the same corner, one gcell to the north-east. Taking the
  layers' reserve off the SRAM halos, where no cell stands, cut the
  capacity instead (353 overflow) and was reverted. Widening the exit
  region to 80 um cleared seeds 4 and 2.
* seeds-4 (commit 0671d92, the final flow up to the global route): no
  overflow on any seed.

.. list-table:: Global route of each seed, seeds-4 and the committed seed
   :header-rows: 1
   :widths: 12 12 16 16 16 16 12

   * - Seed
     - Overflow
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Setup (ns)
   * - 1 (committed)
     - 0
     - 30.3%
     - 48.0%
     - 45.2%
     - 50.1%
     - +0.927
   * - 2
     - 0
     - 30.7%
     - 49.7%
     - 45.7%
     - 50.9%
     - +0.214
   * - 3
     - 0
     - 30.0%
     - 48.9%
     - 44.4%
     - 51.6%
     - +0.783
   * - 4
     - 0
     - 32.4%
     - 52.8%
     - 47.6%
     - 54.4%
     - +0.173
   * - 5
     - 0
     - 30.5%
     - 49.2%
     - 45.1%
     - 51.2%
     - +1.001
   * - 6
     - 0
     - 30.9%
     - 48.8%
     - 45.2%
     - 51.3%
     - +0.925

Track use is over the network region as ``scripts/track_use.py`` finds it
from the placed network cells (734 x 348 um on the committed seed, against
718 x 329 um in release 1.1), at the flow's layer adjustments; setup is
the flow's estimate on global-route wires. Release 1.1's committed seed
read Metal2 32.1%, Metal3 52.2%, Metal4 46.8% and Metal5 55.5%.

RTL power change
----------------

The BIST port's boundary and read-back registers (216 of u_bist's 223)
now sit behind ``u_bist.u_boundary_gate``. The design review (row C6)
proved the port equal to release 1.1's and ran the two tops side by side.
In the flow's power report on rec-2's activity, u_bist's registers draw
0.019 mW (release 1.1: 0.559 mW in the same report), with 7 running free.

Power by group
--------------

From ``make power-report`` after rec-2: the flow's own report_power on
sign-off's activity and typical parasitics, beside sign-off's per-instance
list of the same run grouped alike. The flow's timer counts the registers'
internal power at about 60% of sign-off's, so only sign-off's column adds up
to its total.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - Group
     - Cells 1.1
     - Sign-off 1.1 (mW)
     - Cells 1.2
     - Flow 1.2 (mW)
     - Sign-off 1.2 (mW)
   * - Registers
     - 14,057
     - 15.53
     - 14,057
     - 8.91
     - 14.42
   * - Clock-tree buffers
     - 3,218
     - 9.67
     - 4,305
     - 6.79
     - 6.79
   * - Data buffers
     - 14,952
     - 5.76
     - 11,359
     - 4.77
     - 4.77
   * - Logic
     - 67,856
     - 1.68
     - 67,403
     - 1.66
     - 1.67
   * - Clock gates
     - 546
     - 0.91
     - 703
     - 1.12
     - 1.13
   * - SRAMs
     - 4
     - 0.18
     - 4
     - 0.18
     - 0.18
   * - Total
     -
     - 33.73
     -
     - 23.43
     - 28.96

(Clock-tree buffers here are the buffers whose output is a clock net, so
the SRAM feeds and taps count; the tree report counts 4,202 buffers.)

Registers fell by 1.1 mW, most of it u_bist's boundary registers. The
clock-tree buffers fell by 2.9 mW: the stock tree's 539 buf_16 and 591
buf_8 became 34 buf_16 and 811 buf_8, the leaves are buf_2, and the pads
stand below the gates. Data buffers fell by 1.0 mW, with 526 hold-repair
cells against 3,973: the balanced tree leaves little skew to repair. The
gate copies (703 gating cells against 546) cost 0.2 mW more.

Before and after
----------------

Release 1.1 is run release-1.1 (commit 9eca7d3); release 1.2 is run
rec-2 (commit aca8ee3), whose layout the release run rebuilds unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Power on the workload (goal at most 30.0 mW)
     - 33.73 mW
     - 28.96 mW
   * - core_clk mean insertion, func, slow (at most 2.8 ns)
     - 3.825 ns
     - 1.817 ns
   * - Spread among registers, func, slow (at most 0.35 ns)
     - 0.349 ns
     - 0.203 ns
   * - Levels from the pin to a core_clk register
     - 26 to 27
     - 8 to 10
   * - Clock-tree buffers (tree report)
     - 3,214
     - 4,202 (34 buf_16, 811 buf_8, 117 buf_4, 3,141 buf_2, 99 buf_1)
   * - Clock gates (with copies)
     - 546
     - 703
   * - Setup slack, func, slow (at least +0.20 ns)
     - +0.205 ns
     - +0.517 ns
   * - Hold slack, worst (at least 0)
     - +0.052 ns (shift, fast)
     - +0.028 ns (shift, fast); +0.051 ns (func, fast)
   * - Hold-repair cells
     - 3,973
     - 526
   * - Global-route overflow, committed seed
     - 0
     - 0
   * - Overflow, seeds 2 to 6
     - 2 of 5 overflowed (release 1.0's experiment)
     - 0 on each
   * - Track use over the network, Metal2 to Metal5
     - 32.1, 52.2, 46.8, 55.5%
     - 30.3, 48.0, 45.2, 50.1%
   * - Static IR drop, VDD and VSS
     - 0.227%
     - 0.396% and 0.299%
   * - Synchronizer stages, farthest pair
     - 446 um
     - 19.57 um
   * - DRC, LVS
     - 0, clean
     - 0, clean (277,961 instances)
   * - Scan chains
     - 1,756 to 1,759 flops
     - 1,757 to 1,758 flops

The IR drop rose from 0.23% to 0.40%, its worst point at a west port
buffer; the block grid is unchanged and the limit is 3%. The worst hold
is a ring to lane path that shift mode times at the fast corner, 0.028 ns.

Sign-off excerpts
-----------------

From rec-2's sign-off (``build/signoff/leucite_sfu/report.json`` of that
run)::

    PASS  slack        39 of 39 items passed
          setup/func/slow_1p08V_125C: 0.51651 ns, u_frame.route_q[6] to u_slots.g_slot[8].word_q[27]
          hold/shift/fast_1p32V_m40C: 0.02849 ns, g_ring_lane[0]...grating_q[24] to g_lane[0]...grating_active[108]
    PASS  clocks       13 of 13 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           drop/VDD 0.39608 %, drop/VSS 0.29858 % (at most 3)
    PASS  drc          3 of 3 items passed (590 KLayout rules)
    PASS  lvs          compared 277961 instances, 99137 nets and 1589 ports
    PASS  goals        4 of 4 items passed
    figures: power_mw=28.959 setup_slack_ns=0.51651 hold_slack_ns=0.02849 die_area_um2=4.5312e+06
    SIGNOFF PASS leucite_sfu: 31 passed; not applicable: frozen, levels, record

Release run
-----------

Release-1.2: ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout
of commit 1786753 (rec-2's commit with its rows of ``runs/signoff.csv``),
1,619 s on 8 cores. It synthesized the folded RTL, built the layout, the
views and the reports, ran the project's own checks (all passed, and each
failing demo failed as it should) and ended with::

    SIGNOFF PASS leucite_sfu: 32 passed; not applicable: frozen, levels

The record check passed 17 of 17 figures against rec-2's rows, and the
power report after it passed with its demo.

What stays open
---------------

* The mutant draw on the folded RTL has a new survivor (107, the BIST
  read-back hold register), which the locked testbench cannot catch; its
  cause and a test for the next function job are in ``mutants.rst``.
* The flow's power report counts register internal power at about 60% of
  sign-off's, so the group table carries sign-off's own list beside it.
* The tree trims on placement estimates and again on extracted wires; a
  flow change that moves the routed tree much would need the trim's
  thresholds looked at again.
* The synchronizer stages are placed beside each other with every other
  cell held, and the farthest pair lies at 19.57 um, near the 20 um limit.
