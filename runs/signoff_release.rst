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
