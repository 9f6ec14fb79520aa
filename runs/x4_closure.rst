Closure of the four-lane derivative
===================================

x4-pass-1 ended in SIGNOFF FAIL with the clock slew at lane 2's mirror read
registers, placed timing missed on the committed seed and the power left
unexplained. This record takes each class in turn, with its cause, fix and
figures before and after.

Placement by quadrants (D1, D2, D9)
-----------------------------------

x4-pass-1 left placement to the placer, and each lane spread over two
quadrants and into the centre. Lane 0's drift-ratio product ran 1,686 um,
and the committed seed placed at -1.343 ns (seeds 2 and 3 at -0.336 and
-0.112 ns). Each lane with its wrappers, map access and ring lane node is
now fenced into its pair's quadrant for the global placement. A fence grows
from the outer core edge until its free sites hold the lane at 58 %, and
every fence is lifted before legalization, since repair and clock buffers
join no group. The placer sees the channels as full. Left partial, it
filled them to 30 %, and the legalizer then moved 5,269 cells up to 550 um
(-11.1 ns on seed 2). The BIST port, the frame control and the lanes'
output registers have small fences beside their pins.

The first round (x4-place-1, dfbc216) placed at -0.153, -0.118 and +0.086
ns, but the slack moved downstream: global route read -0.157 ns and the
routed stages ended at +0.290 ns with the flow's extraction, against
x4-pass-1's +0.513 ns. Every worst routed endpoint was the slot register
into a lane's stage E::

    0.2898 u_sfu.g_lane[0].u_lane.u_delay.e_difference[35]$_DFF_P_/D
    0.2921 u_sfu.g_lane[3].u_lane.u_delay.e_difference[34]$_DFF_P_/D
    0.4117 u_sfu.u_slots.g_slot[5].word_q[1]$_DFF_P_/D

The delay stages read 688 of the 832 slot-word bits and send 89 bits on,
and the fences had pulled them up to 1,000 um from the slot register. In
the second round (x4-place-2, 4e689ae) they stay out of the fences and are
placed by the slot register, as in the two-lane block.

With the two-lane reserve (5 % on Metal4 and Metal5) the first round
overflowed by a track in 4, 4 and 14 gcells on seeds 1 to 3, vertical
Metal4 and Metal2, at lane 2's inner fence corner and in the network
column, each on a TopMetal1 strap column. Each rail meets a strap with a
via stack as wide as the strap, whose pads close about five vertical
tracks in every other row. Three attempts in the floorplan did not clear
it (a free network column: 30; a wider channel margin beside lane 2: 8;
padding on the network and slot register: 6). With the delay stages moved
the stacks alone still overflowed 7, 6 and 15 gcells. Two cut columns a
stack (d46766b) cleared seed 1 and left 1 and 2; a box between the slot
register and the actuator channel without stacks cleared all three. One
cut column and on-grid stacks were tried and not kept.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - Seed
     - Placed WNS / TNS (ns)
     - After the tree, setup / hold
     - Global route: overflow, setup / hold
     - x4-pass-1 placed
   * - 1
     - -0.158 / -0.477
     - +1.128 / +0.081
     - 0, +0.681 / -0.028
     - -1.343 / -12.80
   * - 2
     - -0.137 / -0.223
     - +0.929 / +0.080
     - 0, +0.754 / -0.127
     - -0.336 / -1.520
   * - 3
     - -0.019 / -0.019
     - +1.190 / +0.080
     - 0, +0.611 / -0.036
     - -0.112 / -0.187

Hold at global route is before the routed repair, which mends it. Track
use over the network region on seed 1 (501 x 503 um, ``reports/
5_1_track_use.rpt``): Metal2 46.2 %, Metal3 47.1 %, Metal4 64.9 %, Metal5
48.9 % (first round 63.5, 64.4, 84.1 and 62.6 %). The second round's seed
1 routed end to end at +0.904 ns setup and +0.100 ns hold with the flow's
extraction, and sign-off's slack check read +0.831 / +0.089 ns on it.
Sign-off's IR check was not run on the changed grid before the closing
run.

Clock tree (D3, D4)
-------------------

The slew miss of x4-pass-1 had nothing to do with the south pairs. At the
clock-tree stage lane 2's mirror leaf stood in the channel beside its six
registers, as the north leaves do. The repair after the tree then placed a
hold buffer on its site, and the legalizer moved the unlocked leaf 266 um
to the far side of the SRAM. The same legalizer takes the channels'
partial blockages as hard, and had moved lane 0's local buffer 230 um, which
left 95 of lane 0's channel registers about 0.8 ns late. That lateness, not
the SRAMs' planned lead, made sign-off's skew of 1.410 ns. The repair now
holds every cell of the tree, found by walking from the clock ports
(39ed53d), and the tree is legalized without the partial blockages
(cb6bfff). The SRAM feed nets take the upper tree's double-width rule
(d7a26bd). With the tree on time, lane 0's map write paths into the
channel registers were left at +0.34 ns routed, so routed setup now aims
for +0.53 ns (b0ed77c).

``make clock-tree`` (7e43f36) now reads every clock pin at the slow,
typical and fast corners in both modes and fails over 150 ps at the
typical corner, and for the derivative on an SRAM lead outside 0.20 to
1.40 ns at the slow corner. On x4-pass-1's placement (clock-tree work,
b0ed77c):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - x4-pass-1
     - with the tree fixes
   * - Clock slew, typical (sign-off)
     - 0.222 ns (221.11 ps)
     - 0.129 ns (127.5 ps)
   * - core_clk mean insertion, func, slow
     - 2.119 ns
     - 2.089 ns
   * - Spread among registers, func, slow
     - 1.399 ns
     - 0.246 ns
   * - Sign-off setup / hold
     - +0.410 / +0.065 ns
     - +0.487 / +0.076 ns

Not kept: locking only cells on clock-typed nets (pad buffers went
unseen and moved 128 um), and the old routed aim of 0.23 ns (+0.340 ns).
A slow SRAM slew target of 0.42 ns left lane 0's A_BIST_ADDR[3] at 0.500
ns after the routed change's second route; 0.38 ns holds it.

Spare reach (D8)
----------------

The spare plan samples the reach only outside the partial blockages,
assuming the legalizer keeps cells out of them. The routed repair lifts
those blockages first, and on x4-pass-1 it put four buffers into the mouth
east of the lane 0 and lane 2 mirror SRAMs, 218.25 um from a complete
group. The derivative's spare stage now takes a second pass over the
mouths and exits after the grid's groups are placed (c8610f4, 452a916).
``make SFU_LANES=4 check-spare-sites`` holds every free site of the core
rows to the reach in the spares DEF, whatever the placement puts there.
On the fenced placement (spare-x4-3): 2,690 spares, 1.99 % of logic cells,
worst cell 143.37 um and worst free site 144.93 um from a complete group
(x4-pass-1: 247.83 um, 86,848 sites beyond 150 um). The two-lane block has
the same latent gap (255.33 um at free sites in its mouths, where no cell
stands) and is left as released.

The derivative's ID rehearsal (0123100) moves bit 4 on a copy of the final
layout: 0 cells added, removed, resized or moved, 2 nets rerouted, base
layers unchanged, and the spare check reads 0x5F24 (rehearsal-x4-2).

Power
-----

Sign-off averaged the workload run's power over the whole run. At four
lanes the run spends 583.0 us of its 597.5 us on set-up (reset, 384 map
writes, the configuration and the first commit), and at two lanes 236.4 of
260.6 us, with only the clocks and the ring moving. The testbench now
prints ``FIGURE sustained_start_ns`` and ``sustained_end_ns`` around the
first 150 frames at full rate, and the derivative's ``[power]`` takes that
window. ``make power-window`` measures the two-lane block over the same
window at both grades as a record, with configurations written into the
build folder that include the release ones.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Run
     - Layout
     - Whole run (mW)
     - Window (mW)
   * - pw-x2w, 117.5 MHz
     - release 1.6
     - 29.49
     - 131.94 (236,583 to 246,598 ns)
   * - pw-x2w, 140 MHz
     - release 1.6
     - 33.95
     - 157.17 (226,899 to 235,302 ns)
   * - pw-x4, x4-pass-1
     - x4-pass-1
     - 35.27
     - 248.51 (583,187 to 588,096 ns)
   * - pw-x4w
     - fenced, at 1ae900b
     -
     - 251.95

Both two-lane grades are far over their goals (30.0 and 35.7 mW) on the
window. Their configurations judge the whole run and are not changed. The
items are listed in signoff/pending.

Power by group over the window, from sign-off's per-instance list grouped
by ``scripts/power_groups.py`` (``make power-report``)::

    Group                     Cells   pw-x2w (117.5)   pw-x4w
    Registers          14058 / 19892        55.293     101.364
    Clock-tree buffers   4493 / 6150        17.412      31.743
    Data buffers       12984 / 20156         9.882      22.111
    Logic              67887 / 116994       22.677      44.361
    Clock gates            658 / 783         1.940       2.896
    SRAMs                      4 / 8        24.711      49.416
    Spare cells          2466 / 3488         0.023       0.055
    Total                                  131.937     251.946

The plan's section Four-lane derivative, Power, scales each two-lane group
by how much more it switches at four lanes, which gives 255.3 mW, and the
derivative's goal is now that budget in place of the first 53.1 mW. The
measured groups are within 6 % of their scaled figures except the data
buffers (+12 %), which the scale does not grow for the longer actuator
halves and the slot words' wires to the fenced lanes.

Survivors (D6)
--------------

Survivor 101 of the first draw took core_idle's reset away, which changed
only what STATUS reads as IDLE while the core is held in reset. The
interface now says that IDLE reads 0 then, and the reset run reads STATUS
three times with an idle core held in reset. On a scratch copy of the RTL
without that reset only this check fails, at both lane counts.

For survivor 2 of the second draw (the token enters only at the end of
the commit window) the commit run sweeps the window with the COMMIT edge
at six phases of core_clk, one strobe a commit in each cycle from -1 to
FRAME + 4 after the edge. At two lanes it fails on that mutant in cycles 6
to 9 at every phase. At four lanes each phase gives::

    cycles -1 to 8:  a a a a T T T T - -    (a ahead of the token, T carried it, - ignored)

and the mutant changes only cycles 3 to 5, which the interface leaves
free. The one cycle that must carry the token, cycle 6, is the window's
last, where the token enters with the strobe either way, so the mutant
stays. The draws on the final testbench (28c6dec, in
``runs/x4_first_pass.rst``, section Final testbench):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Run
     - All mutants
     - Control mutants
     - Survivors
   * - fn-x4b
     - 30 of 30
     - 17 of 20
     - 99, 104, 107 (control)
   * - fn-x4b-s2
     - 28 of 30
     - 19 of 20
     - 2, 22; 92 (control)
   * - fn-x2b
     - 28 of 30
     - 20 of 20
     - 2, 10

Each remaining survivor has a reason from reading the RTL, not a proof
(``runs/x4_first_pass.rst``).

Own checks (D8)
---------------

``make x4-signoff`` builds the views and runs ``X4_OWN_CHECKS`` before the
sign-off command, and fails where one fails. On the release layout (the
layout of rc-x4-1, run through the list at e85b05b with 2 threads, and
again in rel-x4-1) every check passed::

    PASS  utilization: 46.71 % (target 46 +- 1)
    chain 0: 2486 flops, marker after 2486 cycles, 3002 bits compared, pass
    2340 checks, every control output known
    PASS  count: 2690 spare cells for 135581 logic cells, fraction 0.0198, limit 0.015
    PASS  reach: 162612 cells, 0 beyond 150 um, worst 143.37 um from load_slew4405 to spare_28_02
    PASS  site reach: 3338673 sites, 0 beyond 150 um, worst 144.93 um at 3313.68 232.47 to spare_26_26
    PASS  id: 16 tie cells for 16 bits, value 0x5F34, partners within 1.92 um, limit 10 um
    PASS  u_sfu.g_lane[0].u_map.u_req_sync: stage 1 to 2 3.78 um

``make SFU_LANES=4 clock-tree`` in the release run rel-x4-1::

    PASS  clock slew, func at typ: 0.128 ns at u_sfu.u_ring_map.wdata_low_q[9]$_DFF_P_/CLK, 0 of 19964 pins over 0.150 ns
    target mean insertion            2.185 ns, at most 2.800 ns: met
    target spread among registers    0.274 ns, at most 0.350 ns: met
    PASS  SRAM clock lead of u_sfu.g_lane[2].u_grating.u_macro, func at slow: 0.410 to 0.515 ns ahead of its 64 read registers

The eight macros' routed leads at the slow corner lie between 0.410 and
0.769 ns, inside the window of 0.20 to 1.40 ns.

Layouts built at 6 and at 8 threads (x4-int-3 and rc-x4-1) gave the same
DEFs from detailed placement to the final layout.

Parasitics
----------

The release run failed one check, parasitics, in all three corners::

    fail slow_1p08V_125C: 1 of 167641 loaded nets have no or partial parasitics (unrouted or open?): net13072

net13072 is the scan enable of lane 3's ``e_cross[2]`` and
``e_cross_new[2]`` registers behind the slew buffer ``load_slew13080``, six
pins. In the check's parasitics its resistors form two islands, the driver
with three loads and ``load_slew13088`` with ``e_cross_new[2]``. The metal
is joined. LVS passes in the same run, the flow's own extraction joins the
net (``6_final_slow.spef``), and the router reports no violation. Four
Metal2 segments and a Via1 meet at (1761.600, 867.300) in the final DEF::

    NEW Metal2 ( 1761600 867300 ) ( * 878640 )
    NEW Metal2 ( 1761600 864780 ) ( * 867300 )
    NEW Metal2 ( 1761600 867300 ) ( 1762560 * )
    NEW Metal2 ( 1759680 867300 ) ( 1761600 * )

We extracted the final DEF with OpenROAD and the kit's rules, as the check
does, and got the same single split net. Written as one segment, either
the two vertical or the two horizontal pieces, which is the same metal,
the net extracts joined and no net is split. Rerouting the net alone on
the final database gave the same wires. The fault lies in how the
extraction reads touching segments, not in the layout, so the item is
listed in signoff/pending with a reason that starts with 'tool:'.
``make SFU_LANES=4 check-split-nets`` stands in: it extracts the final DEF
with the kit's rules and fails on any net split there that the flow's
extraction does not join. On the release layout (run split-x4-1, the
target of b5f1b26 on rc-x4-1's layout, 1.5 minutes) it reads::

    OPEN  net13072: 6 pins in 2 islands, joined in the flow's extraction
    167641 nets read, 1 split, 0 split in both extractions

Release run rel-x4-1
--------------------

``make x4-signoff SIGNOFF_ARGS=--release`` on a clean checkout of e85b05b,
8 cores, 50 min 23 s. Every own check passed, the rebuilt views equal
views/x4-1.0, and sign-off ended::

    SIGNOFF FAIL leucite_sfu_x4 (not signed off): 30 passed; failed: parasitics; not applicable: frozen, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - x4-pass-1 (d9a12c9)
     - rel-x4-1 (e85b05b)
   * - Verdict
     - FAIL: clocks, record
     - FAIL: parasitics (listed, 'tool:')
   * - Setup, hold (sign-off)
     - +0.410, +0.065 ns
     - +0.419, +0.104 ns
   * - Clock slew, typical (sign-off)
     - 221.11 ps
     - 124.26 ps
   * - Port skew, core_clk / ring_clk
     -
     - 0.108 / 0.073 ns
   * - Power
     - 35.27 mW (whole run)
     - 250.62 mW (sustained window)
   * - IR drop, VDD / VSS
     - 0.31 %
     - 0.63 % (7.62 mV) / 0.63 % (7.51 mV)
   * - DRC, antennas, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Cell area, wire length
     - 2,658,680 um2, 12.50 m
     - 2,681,380 um2, 13.15 m

The IR drop doubled with the thinner rail via stacks and the box without
them, and stays a fifth of the 3 % limit.

Setup meets its goal by 0.019 ns. The routed repair stops at its aim of
+0.53 ns with the flow's extraction, and sign-off reads 0.116 ns less.

Two-lane block
--------------

Every layout change of the closure is behind a setting of the derivative.
The placement, tree and spare work compared the two-lane DEFs from the
floorplan to the final layout with release 1.6's by ``cmp`` and found them
equal. The two-lane release command on a clean checkout of 39a49ee
(release-x4b, 44 min 11 s on 8 cores) ended with ``SIGNOFF PASS
leucite_sfu`` (32 passed) and ``SIGNOFF PASS leucite_sfu_140`` (31
passed), rebuilt views equal to views/1.6 (5 of 5) and record 19 of 19:
setup +1.110 and +0.248 ns, hold +0.078 ns, 29.494 and 33.948 mW over
the whole run. CI passed on a clean clone of the same commit in 12 min 5
s (ci-x4b).

With the parasitics row in signoff/pending, the sign-off command with
``--release`` ran again on rel-x4-1's build at 4348dfe (rel-x4-1b, 33 min
12 s) and gave the same result, since a release allows no open item::

    SIGNOFF FAIL leucite_sfu_x4 (not signed off): 30 passed; failed: parasitics; not applicable: frozen, levels, faults
