Release 1.6: the 140 MHz speed grade
====================================

Release 1.6 runs release 1.5's function at 140 MHz (core_clk 7.14 ns) for
the faster stage controller, with the outline, pins, pin order, ID, frame
period and latency of release 1.5. One layout is built under the 140 MHz
constraints and signed off at both grades. The runs that decided
something:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it was
   * - base-140
     - sign-off's slack and clocks checks alone on release 1.5's final
       layout (release-1.5's build of 3ee3aee) under the 140 MHz
       constraints, own ``--out``
   * - synth-140
     - synthesis of release 1.5's RTL at 7.14 ns
   * - g0
     - ``make gds`` on synth-140's netlist under the 140 MHz constraints,
       release 1.5's flow otherwise, 8 threads
   * - g1
     - g0 with the reset tree, the SRAM clock taps 0.55 to 1.10 ns early
       with a buf_16 feed and the routed setup aim of 0.23 ns, 4 threads
   * - g2
     - g1 with the ring tree late in shift mode, 8 threads
   * - so-g0, so-g1, so-g2
     - sign-off's timing and power groups on each, at both grades
       (scratch project roots whose build/layout links to the run)
   * - seeds-pre
     - ``make route-seeds`` (seeds 2 to 6) on g2's flow and netlist, run
       three times: before and after each seed fix below
   * - rtl-a
     - both RTL changes (interpolation rebalance and route copies) in a
       scratch clone: bench at both periods, coverage, mutants (default and
       ``--seed 2``), equivalence of the synthesis netlist, synthesis
       estimates at 7.14 ns with three synthesis seeds, and each
       interpolation stage synthesized alone for its shortest period
   * - cand
     - rtl-a's RTL synthesized and built to global route, 8 threads; then
       with a wider channel exit
   * - cand-B
     - the route copies alone (commit c0bf0e4's RTL and flow) to GDS and
       views, then ``make route-seeds``, 8 threads, then its own checks
       and a full sign-off of each grade, stopped after the timing and
       power groups
   * - full-1.6
     - ``make gds views`` on 53029e5 (release 1.5's RTL, the flow of
       this release), 8 threads, every stage rerun; then full-1.6b on
       333f00f with the reset tree kept from the repairs (design review
       S1), and every project check on it (own-1.6b)
   * - s117
     - release 1.5's own netlist (synthesized at 8.51 ns) under this
       release's flow to global route, 6 threads
   * - rec-6
     - ``signoff run ... --record --only`` the checks that carry the
       record's figures, for each grade, on full-1.6b
   * - base-140-power
     - sign-off's power and IR checks on release 1.5's layout under the
       140 MHz configuration
   * - seeds-1.6, exit-1.6
     - ``make route-seeds`` (4 threads) and ``make exit-edges`` on the
       release flow
   * - fn-1.6, fn-1.6-s2, fn-1.6-140
     - lock, design, bench, coverage and mutants on c0bf0e4; mutants with
       ``--seed 2``; lock, design and bench of the 140 MHz configuration
   * - fn140
     - lock, design and bench of the 140 MHz configuration on release 1.5's
       RTL, before any change

Baseline: release 1.5's layout at 7.14 ns
-----------------------------------------

base-140 failed three slack items and passed clocks:

::

    fail recovery/func/slow_1p08V_125C: -0.63004 ns (at least 0), u_core_reset.stage3_q$_DFF_P_/Q
         to g_lane[0].u_grating.din_q[2]$_DFFE_PP0P_/RESET_B; 28 of 3532 endpoints miss, by 11.06 ns in all
    fail setup/func/slow_1p08V_125C: -0.69742 ns (at least 0), u_frame.route_q[7]$_DFF_PP0_/Q
         to u_slots.g_slot[10].word_q[36]$_DFF_P_/D; 309 of 29453 endpoints miss, by 57.24 ns in all
    fail recovery/shift/slow_1p08V_125C: -0.15622 ns (at least 0), core_rst_n
         to g_lane[0].u_grating.din_q[2]$_DFFE_PP0P_/RESET_B; 12 of 3532 endpoints miss, by 1.314 ns in all

``scripts/endpoint_classes.py`` sorts the failing endpoints of the slow
corner's endpoint table (functional mode) into classes:

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 10 56

   * - Class
     - Endpoints
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - route
     - 89
     - -0.697
     - -15.30
     - ``u_frame.route_q[7]`` to ``u_slots.g_slot[10].word_q[36]``:
       sdfrbpq_1, inv_2, inv_2, inv_1, buf_1, then a22oi_1 and o21ai_1
       in turn through the network's columns, inv_1
   * - lane 0
     - 128
     - -0.689
     - -27.58
     - ``u_interp.b0_grating_word[27]`` to ``b1_low_row[11]``: 19 gates,
       a22oi_1 at 0.83 ns and xnor2_1 at 0.88 ns of slew, each driving
       about 62 fF
   * - reset
     - 28
     - -0.630
     - -11.06
     - ``u_core_reset.stage3_q`` to lane 0's SRAM wrapper registers:
       mux2_1 and 16 buffers (buf_2, one buf_1) in series
   * - lane 1
     - 92
     - -0.506
     - -14.36
     - ``g_lane[1].u_map.mirror_select`` to ``u_mirror.din_q[21]``
   * - ports
     - 0
     -
     -
     - no port path fails once the budgets scale

In lane 0 the interpolation (40 endpoints, -0.689 ns), the filter (40,
-0.338 ns) and the handover (33, -0.375 ns) fail; in lane 1 the filter
(51, -0.346 ns), the handover (17, -0.449 ns) and the interpolation (9,
-0.335 ns). Hold was +0.0725 ns in both modes, as at 117.5 MHz, since no
hold check depends on the period.

The SRAM read path passes at +0.095 ns, below the 0.10 ns goal: 7.14 -
0.214 - 6.89 ns leaves 0.04 ns for the wire and the read register's setup,
and release 1.5 clocked the SRAMs only 0.33 to 0.43 ns early.

Lane asymmetry
~~~~~~~~~~~~~~

Timed path by path on base-140, lane 0's interpolation path from
``b0_fraction_u[1]`` to ``b1_low_row[13]`` is -0.532 ns and lane 1's
matching path -0.244 ns (``b1_low_row[11]``: -0.623 against +0.104 ns).
Lane 0's path carries 60 to 64 fF on five of its gates, lane 1's under
15 fF: lane 0's interpolation logic sits spread between its B0 registers
at the channel exit and its later stages in the south-west, while lane 1's
is compact. Release 1.5's repair, which stopped at its +0.53 ns aim at
8.51 ns, also sized the two lanes differently: lane 1's interpolation had
78,036 um2 of cells and lane 0's 73,732 um2 (5.5 % less). At 7.14 ns the
repair sizes both: on g2 the two lanes' units agree within 0.7 % in cell
area (interpolation 78,293 against 78,273 um2), every lane endpoint
meets, and on so-g0 the lanes' units agree within 4 % in power.

Fixes
-----

Reset distribution
~~~~~~~~~~~~~~~~~~

The core reset reaches 3,429 register clears. ``flow/reset_tree.tcl``
builds a tree ahead of the first repair: groups of at most 8 clears, each
with a buf_4 at its centre, four levels and a buf_16 root at the centre of
the top level, 585 buffers. The repair at 7.14 ns alone (g0) also mended
the string of buffers (+0.456 ns), but as a chain; with the tree the
recovery slack is +0.256 ns (so-g1) and +0.319 ns (so-g2) at 140 MHz, the
worst endpoint being a BIST register at the west edge, and shift mode's
recovery is +0.756 to +0.830 ns.

SRAM read path
~~~~~~~~~~~~~~

The SRAM clock taps aim at 0.70 ns early. With release 1.5's window (0.05 to
0.50 ns) g0's read path was +0.021 ns at sign-off. A 700 um reach found no
net early enough, and a buf_4 feed over 1.4 mm gave only 0.42 ns, so the
feed became a buf_16. g1 then clocked the SRAMs 0.55 to 0.65 ns early and
the read path passed at +0.196 ns. Seeds 4 and 5 found no tap inside 0.55
to 1.10 ns (0.53 to 0.54 ns on the branch nets, 1.19 ns with a pad on the
clock pin buffer's net), so the window is 0.50 to 1.40 ns with a reach of
2.5 mm. The SRAM input pins keep over 4 ns of setup slack.

Shift-mode hold buffers
~~~~~~~~~~~~~~~~~~~~~~~

The routing stage's shift-mode hold repair inserted 1,212 buffers on
release 1.5's build and 1,817 on g1. Traced from each hold cell to the
register it delays (g1's final DEF), 1,729 of g1's 2,353 hold cells sit on
1,104 endpoints that ring registers drive directly: the active
configuration registers (``grating_active``, ``mirror_active``,
``gain_active`` and the like), which load the shadow configuration at a
commit. The repair's own count of failing endpoints (46 in margin-2, 137
on g1) is of those below zero at its start; the others were below the
margin that these crossings carry. In shift mode the ring registers run on
core_clk through the ring tree, which was balanced to core_clk's mean, so
a direct path whose capture register sits on a late core leaf has almost
no hold slack. The ring tree now runs at least 0.12 ns behind core_clk's
mean in shift mode (``CTS_RING_SHIFT_LATE``; 0.134 ns on g2), which gives
those 1,300 paths the hold and costs the 73 core-to-ring paths as much.
The shift repair then inserted 162 buffers (g2), and the layout holds
1,247 hold cells against 2,353 (g1) and 2,259 (release 1.5), with the
worst shift-mode hold at +0.063 ns at sign-off. Those cells drew 0.11 to
0.13 mW at 117.5 MHz (so-g1), since the configuration changes only at a
commit.

Seeds
~~~~~

The first seeds-pre run stopped seed 3 in detailed placement: the first
repair had cloned the ring reset synchronizer's last stage, and the clone
stood 8.35 um from its stack. The synchronizer stages are now kept from
that repair and freed again for the tree builder. Seeds 4 and 5 stopped at
the SRAM taps (above). The third run reached global route on every seed
with 0 overflow and +0.20 to +0.26 ns of setup. On cand-B (the route
copies), ``make route-seeds`` gave:

::

     seed  overflow  Metal2  Metal3  Metal4  Metal5  setup_ns
        2         0   26.3%   37.4%   41.1%   42.5%     0.348
        3         0   26.3%   38.2%   39.9%   42.4%     0.301
        4         0   28.1%   43.4%   40.7%   46.6%     0.258
        5         0   26.5%   38.8%   38.9%   41.2%    -0.270
        6         0   26.7%   42.2%   39.1%   45.5%     0.232
    PASS  no overflow with any of 5 seeds

The committed seed (1) had 0 overflow and +0.140 ns at global route.

On the release flow (seeds-1.6 and exit-1.6, release 1.5's RTL, 333f00f's
flow, 4 threads; seed 1 is full-1.6b at 8 threads):

::

     seed  overflow  Metal2  Metal3  Metal4  Metal5  setup_ns
        2         0   33.2%   52.1%   47.5%   54.2%     0.315
        3         0   31.8%   52.9%   45.1%   56.8%     0.209
        4         0   31.6%   51.1%   45.8%   53.7%    -0.426
        5         0   32.6%   53.0%   46.7%   55.9%     0.197
        6         0   32.3%   52.0%   46.9%   54.3%     0.256
    PASS  no overflow with any of 5 seeds

Seed 1 had 0 overflow and +0.296 ns. The busiest exit rows held, for
seeds 1 to 6, 26/30, 27/29, 22/29, 24/29, 28/29 and 16/29 tracks at lane 0
and 28/29, 28/29, 28/29, 28/29, 21/29 and 26/29 at lane 1, with no
overflow at either exit. The setup figures are the flow's estimate at
global route, before the routed repair that aims at +0.23 ns; seed 4's
-0.426 ns is the one that needs it most. Only the committed seed is routed
and signed off.

Release layout
--------------

full-1.6b (``make gds views`` on 333f00f, 8 threads) is release 1.5's RTL,
synthesized at 7.14 ns, under this release's flow: the reset tree kept
from the repairs, the SRAM taps, the ring tree's offset, the routed aim of
0.23 ns and the synchronizers kept from the first repair. The tree stage
clocked the SRAMs on ``clock_root_net`` and the branch nets, and padded the
ring tree to 2.090 ns against core_clk's 1.963 ns in shift mode. Global
route had 0 overflow. rec-6 (``--record`` with the checks that carry the
record's figures, each grade in a project root of its own) gave the
classes of base-140 against the release layout at 140 MHz:

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Class
     - base-140 WNS
     - rec-6 WNS
     - Worst endpoint at rec-6
   * - route
     - -0.697 ns
     - +0.248 ns
     - ``u_frame.route_q[11]`` to ``u_slots.g_slot[8].word_q[10]``
   * - lane 0
     - -0.689 ns
     - +0.294 ns
     - the read path into ``g_lane[0].u_mirror.read_data[26]``
   * - reset (recovery)
     - -0.630 ns
     - +1.136 ns
     - 
   * - lane 1
     - -0.506 ns
     - +0.309 ns
     - the read path into ``g_lane[1].u_mirror.read_data[14]``
   * - ports
     - none failing
     - +0.462 ns
     - ``act_in[78]`` to ``u_act.act_out[78]``

Power by group at both grades, from sign-off's per-instance figures
(groups by cell and instance name: registers are flip-flops and latches,
the clock tree is every ``clock_*`` instance and clock gate, port buffers
are the ``input*`` and ``output*`` buffers, hold buffers the ``hold*``
cells; release 1.5 at 140 MHz is base-140-power, sign-off's power check on
release 1.5's layout under the 140 MHz configuration):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group (mW)
     - 1.5 at 117.5 MHz
     - 1.5 at 140 MHz
     - 1.6 at 117.5 MHz
     - 1.6 at 140 MHz
   * - Registers
     - 13.84
     - 15.86
     - 13.77
     - 15.78
   * - Clock tree and gates
     - 7.84
     - 9.13
     - 7.65
     - 8.92
   * - Other data buffers
     - 2.67
     - 3.12
     - 2.99
     - 3.50
   * - Port buffers
     - 2.97
     - 3.53
     - 2.89
     - 3.44
   * - Logic
     - 1.81
     - 1.91
     - 1.86
     - 1.96
   * - SRAMs
     - 0.18
     - 0.17
     - 0.18
     - 0.17
   * - Hold buffers
     - 0.18
     - 0.21
     - 0.15
     - 0.18
   * - Total
     - 29.49
     - 33.92
     - 29.49
     - 33.95

At 117.5 MHz the faster grade's upsizing added 0.32 mW in data buffers,
and the clock tree (0.19 mW less, with 575 pad buffers against release
1.5's 487), the port buffers (0.08 mW less) and the hold cells (1,123
against 2,259) gave back about as much. The reset tree draws under 0.001
mW, since it switches only at a reset.

Utilization
~~~~~~~~~~~

The floorplan holds the first placement at 46 +- 1 % of the core. Release
1.5's netlist, synthesized at 8.51 ns, stood at 46.96 %. Three layouts of
the grade were measured, each with the outline fixed:

* release 1.5's RTL synthesized at 7.14 ns (the release layout): 47.31 %,
  the synthesis being 15,113 um2 (0.35 % of the core) larger;
* with the route copies as well (cand-B): 47.59 %;
* release 1.5's own netlist under the 140 MHz flow (s117): 46.96 %, but the
  placement repair then inserted 6,357 buffers and global route
  overflowed by 14 tracks.

The item stands in signoff/pending with the release layout's figure, and
the floorplan check reports it open.

Release run
-----------

release-1.6 ran ``make signoff SIGNOFF_ARGS=--release`` on a clean
checkout of 14466f1 with 8 threads, in 74 minutes. The rebuilt views
equal ``views/1.6`` byte for byte, every project check passed (the
floorplan check reporting the utilization open), and both configurations
signed off with the figures of rec-6:

::

    SIGNOFF PASS leucite_sfu: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS leucite_sfu_140: 31 passed; not applicable: frozen, levels, faults

    goals (117.5 MHz)  power_mw 29.494 (at most 30)      setup_slack_ns 1.1105 (at least 0.4)   hold_slack_ns 0.078038 (at least 0.05)
    goals (140 MHz)    power_mw 33.948 (at most 35.7)    setup_slack_ns 0.24849 (at least 0.1)  hold_slack_ns 0.078038 (at least 0.05)
    ir drop/VDD        0.62333 % (117.5 MHz), 0.741 % (140 MHz)
    clocks slew/func/typ_1p20V_25C  146.47 ps (at most 150), g_lane[0].u_lane.u_delay.g_slot[7].position_q[31]$_DFF_P_/CLK

The ID rehearsal inside the run moved bit 4 with 0 cells added, removed,
resized and moved and 1 net rerouted. The flow's power report read 25.85
mW against sign-off's 29.49 mW at 117.5 MHz (-12.4 %).

Release 1.5 against release 1.6
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.5 at 117.5 MHz (release-1.5)
     - 1.5 at 140 MHz (base-140)
     - 1.6 at 117.5 MHz (release-1.6)
     - 1.6 at 140 MHz (release-1.6)
   * - Setup, worst path
     - +0.631 ns, ``route_q[7]`` to ``g_slot[10].word_q[36]``
     - -0.697 ns, the same path
     - +1.110 ns, ``act_in[78]`` to ``u_act.act_out[78]``
     - +0.248 ns, ``route_q[11]`` to ``g_slot[8].word_q[10]``
   * - Hold, worst path
     - +0.073 ns, ``g_slot[4].word_q[4]`` to ``g_slot[5]`` (SCD)
     - +0.073 ns, the same
     - +0.078 ns, ``sns_data[393]`` to ``u_capture.g_channel[8]``
     - +0.078 ns, the same
   * - Power (groups above)
     - 29.49 mW
     - 33.92 mW
     - 29.49 mW
     - 33.95 mW
   * - core_clk insertion, spread (func, slow)
     - 1.877 ns, 0.278 ns
     - as at 117.5 MHz
     - 1.894 ns, 0.279 ns
     - as at 117.5 MHz
   * - Clock slew, typical
     - 126.7 ps
     - as at 117.5 MHz
     - 146.5 ps
     - as at 117.5 MHz
   * - Synthesized cells; placed cell area
     - 81,805; 1,740,322 um2
     - as at 117.5 MHz
     - 82,972; 1,751,531 um2
     - as at 117.5 MHz
   * - Hold cells
     - 2,259
     - as at 117.5 MHz
     - 1,123
     - as at 117.5 MHz
   * - Static IR drop, VDD
     - 0.648 %
     - not run
     - 0.623 %
     - 0.741 %
   * - DRC, LVS
     - 0, clean
     - not run
     - 0, clean
     - 0, clean
   * - Mutants (default draw; ``--seed 2``)
     - 28/30 and 20/20; 30/30 and 19/20
     - the same RTL
     - the same RTL (fn-1.6 on the route copies: 28/30 and 20/20; 30/30
       and 19/20)
     - the same RTL

Release 1.6's clock slew is 146.5 ps against the 150 ps limit, 20 ps more
than release 1.5's, on a lane 0 delay-stage leaf; it was not looked into
further.

Attempts that were not kept
---------------------------

Lane halves
~~~~~~~~~~~

Each lane was held to its own half of the core during global placement by
an inclusive region, to be removed afterwards. The placer closes a region
that holds cells to all other cells whatever its type (GPL-9040), so the
shared units, port buffers and clock buffers had no rows left and global
placement stopped (GPL-0303). Lane regions would need the shared units'
own areas carved out of them; release 1.5's corner regions
(``runs/placement_regions.rst``) had cost wire and overflow, and the lanes
meet timing at the same cell area without regions, so none was built.

Route register copies
~~~~~~~~~~~~~~~~~~~~~

Four equal copies of ``route_q`` (commit c0bf0e4), each selecting 13 of the 52 bits in
every exchange cell, cut each route flop's load from 196 to 204 select
pins (about 0.56 pF) to 40 to 52 (about 0.15 pF), for 168 flops that
switch only at a commit. After the 7.14 ns repair without them (g2) the
route class was the worst at +0.163 ns. With them (cand-B) the bench
passed at both periods with 8-cycle frames and 31 cycles of latency
(fn-1.6, fn-1.6-140), coverage stayed at 99.76 % of lines and 99.68 % of
branches, and the mutation check caught 28 of 30 mutants and 20 of 20
control mutants, the survivors being release 1.5's two (``offset_q`` of a
handover slot not reset, ``f4_valid`` stuck at 1 in a pair's state write,
``runs/mutants.rst``). With ``--seed 2`` (fn-1.6-s2) it caught 30 of 30
and 19 of 20, the survivor being release 1.5's survivor 99 (the BIST read
enable while the macro is not enabled).

cand-B reached global route with 0 overflow on all six seeds (below), and
its sign-off timing and power groups, run in a full sign-off of each grade
that was stopped before DRC and LVS once these figures were in, gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - g2 (one route register)
     - cand-B (four copies)
   * - Setup at 140 MHz, worst
     - +0.163 ns (route)
     - +0.180 ns (lane 1 filter to handover)
   * - Setup at 117.5 MHz, worst
     - +0.929 ns
     - +1.049 ns
   * - Hold, worst
     - +0.063 ns
     - +0.090 ns
   * - Power at 117.5 MHz (goal at most 30.0 mW)
     - 29.32 mW
     - 30.17 mW
   * - Power at 140 MHz (goal at most 35.7 mW)
     - 33.75 mW
     - 34.74 mW
   * - Utilization at the first placement
     - 47.31 %
     - 47.59 %

The copies gained 0.017 ns at 140 MHz. By groups, cand-B's power at 117.5
MHz held 0.54 mW more in the port buffers' nets (the sensor inputs' wires
into a capture band placed differently), 0.43 mW more in the clock tree and
0.12 mW more in registers, and 0.29 mW less in data buffers. The release
therefore keeps one route register (commit 53029e5 reverts the copies), and
release 1.6 has release 1.5's RTL.

Interpolation rebalance
~~~~~~~~~~~~~~~~~~~~~~~

B1 and B2 ended each interpolation in carry-save form and the sums moved
one stage down: B1 added the lower twelve bits and the rounding constant,
B2 the upper bits, and C1 the second interpolation's sum ahead of its
three-term add (rtl-a). The bench passed at both periods with the same
latency, a 400,000-cycle side-by-side simulation of the old and new
interpolation showed no difference, the lerp matched the specification's
formula for every fraction on 40,000 random point pairs each, the
equivalence check passed, and the mutation check caught 28 of 30 and 20 of
20 (30 of 30 and 19 of 20 with ``--seed 2``). A direct proof against the
multiply formula did not finish in 20 minutes. The gain was small: each
stage synthesized alone for its shortest period gave B1, B2 and C1 at
4.15, 4.00 and 2.99 ns before and 3.93, 3.99 and 3.82 ns after (mean of
three synthesis seeds), and within the whole design the estimates moved by
about 0.3 ns from one synthesis seed to the next either way. The change
added 144 flops, and synthesis at 7.14 ns grew by 21,948 um2 (+1.2 %,
with the route copies). The layout (cand)
overflowed global route on the committed seed by one Metal4 track at lane
0's channel exit, where 795 of lane 0's interpolation cells stood in a
130 by 110 um window. With the exit's sparse box 160 um wide and 60 um
deeper it overflowed by five tracks at lane 1's handover instead. On g2,
without the change, the interpolation's worst endpoint is +0.548 ns at
140 MHz, so the release keeps release 1.5's interpolation stages, and the
route copies alone were built next (cand-B).
