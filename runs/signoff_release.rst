Sign-off runs from a clean checkout
===================================

``make signoff`` on a clean clone of the repository builds the netlist, the
layout to GDS, runs the project's own checks and then the sign-off command.
Each run below took 19 to 25 minutes on 12 cores, 15 of them in DRC without
the kit's extra rules.

.. list-table::
   :header-rows: 1
   :widths: 12 10 40 38

   * - Run
     - Commit
     - Result
     - Cause and fix
   * - release-2
     - 2f37a6f
     - stopped at global route, overflow 1 (vertical, lower east corner of
       the lane 0 grating SRAM)
     - Metal2 adjustment 0.2 to 0.1; then overflow 1 on Metal4 at the
       lane 1 channel mouth, so the map channels and their mouths went from
       40% to 30% density (share of the die above the router's capacity
       1.5% to 0.8%).
   * - release-3
     - 40aa71f
     - 23 passed; failed gatesim, crossings, power, ir, lvs, electrical;
       reset-x failed on the netlist
     - Crossings had no entries; the bench required scan_out = 0, which
       only the RTL gives; scan_out[3] and [5] were unknown after reset in
       four states; Magic crashed in LVS extraction.
   * - release-4
     - 3afe003
     - gatesim, crossings, power, ir and reset-x passed; setup -0.060 ns on
       one map write path, hold -0.002 ns at an input, 7 scan_out ports
       without a buffer, LVS crashed again (run stopped before DRC)
     - Repair margins of 50 ps, scan_mode lifted while ports are buffered.
   * - release-5
     - 578c80b
     - 27 passed; failed: lvs (crash), electrical (5 slew pins)
     - See below.
   * - lvs-stack
     - 578c80b
     - LVS alone on the layout of release-5, with the stack limit lifted
     - See below.
   * - release-1.0
     - 902d1ef
     - SIGNOFF PASS with --release, 31 passed; own scripts passed
     - The release run; figures equal those of release-6.
   * - release-6-record
     - 78f22e4, pending rows removed
     - SIGNOFF PASS, 30 passed; figures written to runs/signoff.csv
     - Sign-off alone on the layout of release-6, with ``--record``.
   * - release-6
     - 78f22e4
     - 29 passed, lvs among them; failed: electrical (only its pending row,
       under which nothing failed any more) and record (power and excepted
       endpoints moved from release-5's record)
     - The SRAM pin ECO and the shallower clock tree closed the slew misses
       (see ``eco_sram_slew.rst`` and ``clock_tree.rst``); the pending rows
       were removed and the figures recorded. See below.

Release-5
---------

::

    PASS  slack        39 of 39 items passed
    PASS  clocks       13 of 13 items passed
    PASS  drc          3 of 3 items passed
    FAIL  electrical   17 of 19 items passed
      fail slew/func/slow_1p08V_125C: 5 pins over; worst
        g_lane[0].u_grating.u_macro/A_BIST_DIN[33] 0.7183 ns (at most 0.5952)
    ERROR lvs          5 of 6 items passed
      error run: magic exited with -11: Switching to BOX tool.
    SIGNOFF FAIL leucite_sfu (not signed off): 27 passed; failed: lvs, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of all modes and corners
     - +0.176 ns (func, slow)
   * - Hold slack, worst
     - +0.042 ns (shift, fast); func fast +0.084 ns
   * - Clock latency and skew
     - 4.74 ns and 0.61 ns at slow; port skew 0.467 ns
   * - Power on the workload
     - 37.4 mW (clock 14.3 mW)
   * - Static IR drop
     - 0.27% (3.24 mV), fed over the 37 TopMetal1 pin shapes of each rail
   * - Coverage
     - 99.76% of lines, 99.67% of branches
   * - Mutants
     - 93.3% of all, 100% of control
   * - Cells
     - 82,082 synthesized, 101,516 placed
   * - Utilization
     - 51.27% final (46.21% at the first placement)
   * - Router violations, DRC markers
     - 0, 0

LVS alone on the layout of release-5, with the stack limit lifted
(lvs-stack, 14 minutes)::

    PASS  lvs          11 of 11 items passed, 828 s
      note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist,
      RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)

Magic's crash: the same extraction script, run by hand on the same GDS with
``ulimit -s unlimited``, finished in 7 minutes, so the crash is a stack
overflow at the default 8 MB limit on this die. ``make signoff`` now lifts
the stack limit for the sign-off command. The first sign-off run (a smaller
layout, before port buffers and read-register placement) had passed LVS
with the default limit.

The slew misses are on BIST and data inputs of the lane 0 grating SRAM,
whose nets come from the BIST boundary registers at the west edge. The
routed repair with 20% slew margin left five of them 1 to 21% over. They
stand in signoff/pending.

Release-6
---------

``make signoff`` on a clean checkout of 78f22e4, 28 min 39 s on 8 cores
with the stack limit lifted. The project's own checks passed in the same
run: floorplan and scan targets, TopMetal2 empty, track use, scan shift,
four-state reset, the LEF and Liberty checks with their failing inputs, and
the pin order. ::

    PASS  slack        39 of 39 items passed, 223 s
    FAIL  electrical   19 of 20 items passed, 218 s
      fail pending/slew/*: nothing fails under the pending row
        leucite_sfu:electrical:slew/*: remove the row
    PASS  clocks       13 of 13 items passed, 844 s
    PASS  ir           2 of 2 items passed, 854 s
    PASS  drc          3 of 3 items passed, 1284 s
    PASS  lvs          11 of 11 items passed, 1427 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       15 of 17 items passed, 0 s
      fail excepted_endpoints: 12153, recorded as 12156 (within 0.02)
      fail power_mw: 33.697, recorded as 37.416 (within 0.748)
    SIGNOFF FAIL leucite_sfu (not signed off): 29 passed; failed: electrical, record

LVS passed in a whole run with the stack limit lifted, so its ``tool:`` row
was removed as well. Power fell by 3.7 mW with the shallower clock tree
(clock power 10.6 mW against 14.3 mW). Three fewer endpoints fall under an
exception; we did not trace which.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-5
     - release-6
   * - Setup slack, worst
     - +0.176 ns
     - +0.204 ns (func, slow)
   * - Hold slack, worst
     - +0.042 ns (shift, fast)
     - +0.052 ns (shift, fast); func fast +0.084 ns
   * - Worst slew at an SRAM input, slow
     - 0.718 ns (limit 0.595)
     - 0.528 ns (lane 0 mirror, A_BIST_DIN[20])
   * - Clock latency, skew, port skew (slow)
     - 4.74, 0.61, 0.467 ns
     - 3.71, 0.35, 0.217 ns
   * - Power on the workload
     - 37.4 mW
     - 33.7 mW (clock 10.6 mW)
   * - Static IR drop
     - 0.27%
     - 0.23% (2.72 mV, VDD)
   * - Placed cells, utilization
     - 101,516, 51.27%
     - 100,573, 50.58%
   * - Die area
     - 4,531,174 um2
     - 4,531,174 um2 (goal at most 4,531,200)

Worst paths
~~~~~~~~~~~

From sign-off's reports of release-6. Setup, func, slow corner, the five
worst paths (group core_clk; no other group comes within 1.9 ns):

.. list-table::
   :header-rows: 1
   :widths: 30 36 10 24

   * - Startpoint
     - Endpoint
     - Slack
     - Crosses
   * - bist_en (input, 4.26 ns budget)
     - u_bist.macro_bm[30]
     - 0.204 ns
     - BIST port into the boundary registers
   * - g_lane[1].u_lane.u_handover.h1_ramp_log[0]
     - g_lane[1].u_lane.u_handover.h2_product_high[32]
     - 0.293 ns
     - lane 1 handover, ramp multiplier (stage H1 to H2)
   * - bist_en (input)
     - u_bist.macro_bm[56]
     - 0.305 ns
     - BIST port
   * - g_lane[1].u_map.sram_write_enable
     - g_lane[1].u_grating.din_q[4]
     - 0.346 ns
     - lane 1 map access into the grating SRAM's data register
   * - bist_en (input)
     - u_bist.macro_bm[32]
     - 0.354 ns
     - BIST port

Hold, fast corner, the worst path of each mode:

.. list-table::
   :header-rows: 1
   :widths: 12 30 34 10 14

   * - Mode
     - Startpoint
     - Endpoint
     - Slack
     - Crosses
   * - func
     - g_lane[0].u_lane.u_handover.g_slot[7].weight_q[12]
     - g_lane[0].u_lane.u_handover.h1_select[5]
     - 0.084 ns
     - lane 0 handover
   * - shift
     - g_ring_lane[0].u_ring_lane.g_slot[6].mirror_q[3]
     - g_lane[0].u_lane.u_handover.ramp_log_active[27]
     - 0.052 ns
     - ring shadow register to the core's active copy, a crossing that
       shift mode clocks on core_clk

Review findings on release-5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Clock insertion: measured per domain, branch, corner and mode; the
  tree's repeater distance went from 160 to 240 um, insertion from 4.9 to
  3.8 ns at the slow corner (``clock_tree.rst``; figures in the integration
  notes, section Clocks).
* Placement spread: the density map was read and the ring placed in the
  corner regions as the plan drew it; the route margin got no better, so the
  placement stays (``placement_regions.rst``).
* Worst paths: given above for release-6.
* Layout picture: the README shows the placed design coloured by unit
  (``make placement-picture``); the routed picture stays in
  ``doc/layout.png`` and decided nothing.
* R18: the directed case (strobes 12 cycles apart across an empty commit
  frame) is a phase of the bench's commit run and passes.
