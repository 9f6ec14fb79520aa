Release 1.5: release 1.4's function on new base layers
======================================================

Release 1.5 builds release 1.4's function from RTL that carries CONTROL
bit 2 itself, with the ID 0x5F32, on a new layout with release 1.4's
outline, pins and pin order. The layout clears the lane 0 channel's exit on
every placement seed, gives the ID partner ties nets of their own and the
spare groups near the ring units ring_clk leaves, puts the new register on
a scan chain, and restores the setup and hold margins. The runs that
decided something:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it was
   * - fold-a, fold-b
     - sign-off's design and bench checks on the folded RTL with release
       1.4's ID (36713e1) and with 0x5F32 (2f6e87d)
   * - fn-1.5
     - lock, design, bench, coverage and mutants on 2f6e87d
   * - mut-1.5-s2, mut-1.5-s2b
     - the mutation check alone with ``--seed 2``, a second draw, before
       and after the bench's new tests (``runs/mutants.rst``)
   * - int-1, int-2
     - the integrated flow (c9758d9 to ccbdea3 with the exit, spare and margin changes
       merged) to global route and to GDS, 4 threads
   * - noleaf-1, noleaf-3
     - seeds 1 and 3 to global route with ``CTS_SPARE_RING_GROUPS=0``
   * - trial-2
     - full sign-off of placement seed 2 built to GDS on 8441f14, with a
       scratch configuration pointing at that layout
   * - exp-bist A, B, D, E
     - seeds to global route in a scratch clone with the far BIST buffers
       midway between the lanes (A), also at their register's height (B),
       A with a placement density of 0.62 (D), A with a 50 % blockage along
       lane 0's SRAM column (E)
   * - seeds-1.5a
     - seeds 1 to 6 to global route on ab05a2b, 2 threads
   * - full-1.5a
     - ``make gds views`` on 2e7d643's flow, 8 threads, from an empty
       layout folder; then every project check (own-1.5a) and
       ``make id-rehearsal`` (rehearsal-1.5)
   * - rehearsal-1.5b
     - ``make id-rehearsal`` with ``REHEARSAL_BIT=0`` (a tielo bit) on
       full-1.5a, after the release run
   * - seeds-1.5, exit-1.5
     - ``make route-seeds`` (4 threads) and ``make exit-edges`` on 3d1083f
   * - rec-5
     - ``signoff run signoff/leucite_sfu.toml --record`` on full-1.5a
   * - power-1.5
     - ``make power-report test-power-report`` on full-1.5a with rec-5's
       activity
   * - release-1.5
     - ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of the
       release commit

The exit's own runs are in ``runs/channel_exit.rst`` and the margins' in
``runs/margins.rst``.

Function
--------

``eco/saturated_clear.patch`` was applied to the sources as it stood, and
the bench of release 1.4 passed on the folded RTL (fold-a, 16 of 16 bench
items). The ID then became 0x5F30 + LANES; the only change to the bench is
the ID's expected value, and the model's ID and the one case that reads it
(``satclear_refused``) follow (fold-b). The main configuration takes
release 1.4's ten faults, planted in ``rtl/`` (the ID fault now sets
release 1.4's ID), and the qualified crossing of
``u_ring_ctrl.shadow_saturated_clear``.

fn-1.5 caught 28 of 30 mutants and 20 of 20 control mutants, with the
long-known survivors 2 and 10 (``runs/mutants.rst``); coverage is
99.76 % of lines and 99.68 % of branches. The second draw, mut-1.5-s2,
caught 29 of 30 and 18 of 20. The bench then gained a case and a reset
sweep that catch two of its survivors (mut-1.5-s2b: 30 of 30 and 19 of
20); the third is listed under Open.

Integration
-----------

The first integration reached the global route with no overflow at the
lane 0 exit on any seed, but overflowed elsewhere by one track: the
committed seed at the vertical Metal4 edge (900.0, 1490.4) and seed 3 at
(900.0, 1188.0), beside lane 0's SRAMs in the column of the TopMetal1
strap at x = 903 um, whose via stacks and lane 0's own nets fill Metal4
there. noleaf-1 still overflowed, so the spare ring_clk leaves were not
the cause; the legalized cluster of the 139 far BIST buffers at (921 to
1,013, 1,092 to 1,187) um added 5 to 7 Metal4 tracks in that column.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Variant (global route overflow)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Seed 5
     - Seed 6
   * - far buffers past lane 0's exit (int-1, seeds)
     - 1
     - 0
     - 1
     - 0
     - 0
     - 0
   * - far buffers in a row (excol-1)
     - 1
     - 1
     - 1
     - 0
     - 1
     - 5
   * - midway between the lanes (exp-bist A)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
   * - A, at the register's height (B)
     - 3
     -
     - 0
     -
     -
     -
   * - A, density 0.62 (D)
     - 1
     -
     -
     -
     -
     - 1
   * - A, 50 % column blockage (E)
     - 0
     - stopped
     - 0
     - 0
     - 0
     - 0

E stopped seed 2 in detailed placement, since it pushed the stages of the
ring reset synchronizer 8.35 um apart, and was not kept. A, with the spare
leaves then rebuilt (below), is the release's flow: seeds-1.5a and
seeds-1.5 have no overflow on any seed.

The rebuilt spare leaves stopped the tree step on seeds 1, 3 and 4 of
seeds-1.5a's first try: the leaf of a group in the actuator band, placed at
the band's edge, was legalized 150 to 157 um away, and the leaf of group
06_21, in lane 0's map channel, 153 um away in every round. Groups in the
map channels are now left out, and a leaf pushed away from the group whose
register it clocks goes back beside that register (ab05a2b).

Placement seeds
---------------

seeds-1.5 and exit-1.5 (busiest exit row, used of available tracks on
Metal3 and Metal5 together; the committed seed from full-1.5a):

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 20 16 16

   * - Seed
     - Overflow
     - Setup at global route (ns)
     - Lane 0 exit, busiest row
     - Lane 1 exit, busiest row
     - Release 1.3 overflow
   * - 1 (committed)
     - 0
     -
     - 30 of 31
     - 28 of 29
     - 0
   * - 2
     - 0
     - +0.470
     - 24 of 29
     - 26 of 28
     - 4
   * - 3
     - 0
     - +0.291
     - 28 of 29
     - 27 of 29
     - 0
   * - 4
     - 0
     - -0.060
     - 30 of 31
     - 22 of 29
     - 0
   * - 5
     - 0
     - +0.530
     - 22 of 29
     - 29 of 31
     - 0
   * - 6
     - 0
     - +0.455
     - 26 of 29
     - 27 of 29
     - 2

Every exit row has room, and the busiest rows hold a track or two. Seed 4's
setup at global route is read before the routed repair.

Spares and the ID
-----------------

own-1.5a's spare check: 1,750 spares in 175 complete groups (2.20 % of
79,579 logic cells), every cell within 150 um of a complete group (worst
143.79 um), 16 ID pairs with partners within 1.92 um, ID 0x5F32, and 28
unused spare registers clocked from a ring_clk leaf. ``make spare-leaves``
finds a free ungated ring_clk load within 150 um of 72 groups (release
1.3: 33), from 92 ungated ring_clk leaves of which 73 are free.

rehearsal-1.5 moved ID bit 4 to its partner on a copy of full-1.5a's
layout and ran sign-off's frozen and goals checks alone against it::

    PASS  frozen       8 of 8 items passed, 183 s
            note: netlist: frozen.except allows 1 changes
    PASS  goals        5 of 5 items passed, 0 s

with cells_added, cells_removed, cells_resized and cells_moved 0, 2 nets
rerouted, the reader ``u_ring_ctrl._272_`` as the one exception, no antenna
violation, and the spare check reading 0x5F22 on the copy. rehearsal-1.5b
moved the tielo bit 0 the same way (``make id-rehearsal REHEARSAL_BIT=0``
with folders of its own, on commit c4c852c): frozen 8 of 8, cells added,
removed, resized and moved 0, 2 nets rerouted, reader ``u_ring_ctrl._268_``,
and the spare check reading 0x5F33.

The spare leaves' cost, from the spare-leaf runs on release 1.3's RTL
(same flow otherwise, partner ties alone against partner ties and leaves):
0.077 mW for the 48 leaf, local and root buffers and their wire, 0.025 mW
for the clocked spare registers and 0.027 mW of extra trim cells, so about
0.13 mW, and about 0.19 mW more from the repair landing differently. On
release 1.5's layout ring_clk's registers arrive at 1.913 ns on average at
the slow corner, with a spread of 0.345 ns (release 1.3: 1.951 and
0.220 ns); the latest is a free ring register at 2.184 ns.

Margins and power
-----------------

rec-5's worst setup path is ``u_frame.route_q[7]`` to
``u_slots.g_slot[10].word_q[36]`` at +0.631 ns; release 1.3's worst,
``route_q[7]`` to ``g_slot[13].word_q[28]`` at +0.279 ns, is no longer
near it. Hold is +0.073 ns in both modes at the fast corner, on the scan
link from ``u_slots.g_slot[4].word_q[4]`` to ``g_slot[5].word_q[4]``/SCD;
the ring-to-core shift path of release 1.3 is no longer the worst.

power-1.5: the flow's report reads 23.94 mW against rec-5's 29.49 mW
(-18.8 %), with internal power at 12.67 mW against 18.21 mW and switching
and leakage equal. The cause is the reading of the scan register's clock
pin power (plan, section Release 1.5, Power report); the 10 % agreement
target is not met.

Release 1.4 against release 1.5
-------------------------------

Release 1.4's figures are from release-1.4c, release 1.5's from
release-1.5, which repeats rec-5, unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Power on the workload (sign-off; flow's report)
     - 29.19 mW; 23.66 mW
     - 29.49 mW; 23.94 mW (power-1.5)
   * - core_clk mean insertion, spread, func, slow
     - 1.856 ns, 0.200 ns
     - 1.877 ns, 0.278 ns (``make clock-tree``, full-1.5a)
   * - Setup, slow corner
     - +0.279 ns, ``route_q[7]`` to ``g_slot[13].word_q[28]``
     - +0.631 ns, ``route_q[7]`` to ``g_slot[10].word_q[36]``
   * - Hold, fast corner
     - +0.017 ns shift (ring ``grating_q[23]`` to lane 0's
       ``grating_active[23]``), +0.052 ns func
     - +0.073 ns in both modes (``g_slot[4].word_q[4]`` to
       ``g_slot[5].word_q[4]``/SCD)
   * - Clock slew, typical
     - 129.2 ps
     - 126.7 ps
   * - Global-route overflow, seeds 1 to 6
     - 0, 4, 0, 0, 0, 2 (release 1.3's layout)
     - 0 on every seed
   * - Spares
     - 1,745 left, 173 of 175 groups complete, 278 cells beyond 150 um
       (worst 215.6 um)
     - 1,750, 175 complete, none beyond 150 um (worst 143.8 um)
   * - Groups with a free ungated ring_clk load within 150 um
     - 33
     - 72
   * - ID partner ties with a net of their own
     - none
     - 16; rehearsal counts 0 cells added and removed
   * - Scan
     - 1,757 to 1,758 flops, new register off the chains
     - 1,757 to 1,758 flops, ``shadow_saturated_clear`` on chain 7
   * - Static IR drop, VDD and VSS
     - 0.392 %, 0.236 %
     - 0.648 %, 0.285 %
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
   * - Mutants, default draw; coverage
     - 28 of 30, 20 of 20; 99.76 %, 99.68 %
     - 28 of 30, 20 of 20; 99.76 %, 99.68 %
   * - Placed cells, cell area
     - 100,352 (release 1.3), 1,716,782 um2
     - 102,481, 1,740,322 um2

The IR drop rose with the exit windows and the wider grid load, at the west
core edge (x = 21 um, y = 775 um), far from the exit; it stays under a
quarter of the 3 % limit.

Release run
-----------

release-1.5 ran ``make signoff SIGNOFF_ARGS=--release`` on a clean
checkout of 3ee3aee, which adds rec-5's ``runs/signoff.csv``, the views
and the bench's new tests to the flow of full-1.5a, in 44 min 6 s on 8
cores, with exit 0. It synthesized the RTL, built the layout and its
views (the manifest equal to ``views/1.5/manifest.txt``), passed every
project check with each failing demo failing as it must, the rehearsal
included, and ended::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       10 of 10 items passed, 412 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS leucite_sfu: 32 passed; not applicable: frozen, levels

with signoff/pending empty. Its figures equal rec-5's: power 29.486 mW,
setup +0.631 ns, hold +0.073 ns in both modes, IR drop 0.648 %, clock
slew 126.7 ps, 102,481 placed cells; its power report again read
23.94 mW against 29.49 mW.

Open
----

* The flow's power report reads 18.8 % below sign-off, against the target
  of 10 %, for the cause above.
* mut-1.5-s2's survivors: 2 (``sfu_lane_delay.sv`` line 160,
  ``cross_select_new[8]`` inverted), 99 (``sfu_bist_port.sv`` line 125,
  ``macro_ren`` stuck at 1 after ``if (access)``) and 106
  (``sfu_lane_handover.sv`` line 223, ``h1_valid`` stuck at 1 in the weight
  write of slot 6). The bench's new case ``cross_token`` and the
  reset sweep of ``reset_core`` catch 2 and 106, and the second draw then
  catches 30 of 30 and 19 of 20 (mut-1.5-s2b, ``runs/mutants.rst``).
  Survivor 99 changes the BIST read enable only while the macro is not
  enabled; a differential simulation found no output difference.
* The rehearsal moves one bit at a time with its own script (a tiehi bit
  in rehearsal-1.5 and the release run, a tielo bit in rehearsal-1.5b). A
  move through ``eco/spare_map.py`` and ``eco/spare_eco.tcl``, a mask
  comparison, DRC, LVS and equivalence of the rehearsal's copy were not
  run.
* core_clk spread is 0.278 ns (release 1.4: 0.200 ns), within the 0.35 ns
  target; the timing repair and the routed trim of the new layout give it,
  and were not traced further.
* trial-2, the full sign-off of placement seed 2 before the far BIST
  buffers moved, failed the clock slew limit at the typical corner on one
  lane 0 leaf (159.6 ps on 8 pins, ``clock_leaf_178_3``, whose buffer
  stood 280 um from its sinks). The committed seed passes (126.7 ps); other
  seeds were not signed off.
* The exit's busiest rows hold 30 of 31 tracks on seeds 1 and 4.
