First sign-off run
==================

The first whole run of ``signoff run signoff/leucite_sfu.toml`` read the
layout of gds-3 (commit c3080b4). It took 59 minutes on 8 cores, 59 of them
in DRC with the kit's extra rules. Verdict::

    SIGNOFF FAIL leucite_sfu (not signed off): 18 passed; failed: gatesim,
    equiv, rtl, structure, crossings, power, ir, parasitics, slack,
    electrical, sdc, record

What passed: lock, design, size, bench, coverage, mutants, placement,
macros, grid, antenna, routing, corners, clocks, constrained, exceptions,
goals, LVS and DRC.

Failures and causes
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - Report
     - Cause and fix
   * - rtl, structure, crossings, equiv, power, ir, gatesim
     - ``Cannot add cell `\clock_trunk_1' because a signal with the same
       name was already created``
     - The trunk script named its buffers and their nets alike, so the
       final netlist could not be read. The nets got names of their own.
   * - parasitics
     - ``8 of 98451 loaded nets have no or partial parasitics:
       clock_trunk_1, ...``
     - The same trunk nets. Fixed with the names.
   * - slack, setup func slow
     - ``-0.35406 ns ... h1_offset[14] to h2_product_low[27]; 22 of 29261
       endpoints miss``
     - The flow had extracted at nominal capacitance and reported +0.008 ns.
       Sign-off reads the slow corner with the capacitance times 1.12. The
       flow now extracts and repairs each corner with the same scaling.
   * - slack, hold shift
     - ``-0.074621 ns ... g_lane[0].u_map.map_ack to
       u_ring_map.u_handshake_sync.stage1_q[0]; 33 of 28256 endpoints``
     - In shift one clock reaches both domains, so crossings become
       same-clock paths, and the flow repaired hold in func only. Most of
       the miss came from the unannotated trunk. Hold is now repaired in
       shift after func.
   * - electrical, capacitance
     - ``A_DOUT[24] 126.7 fF (at most 64)``, 32 pins
     - The read registers were placed away from the SRAM pins. Each is now
       locked at its pin in rows that the channel blockage leaves free.
   * - electrical, slew
     - ``A_BIST_BM[18] 0.7518 ns (at most 0.5952)``, 24 pins
     - Long BIST nets from the west edge. Fewer after the fixes above; see
       the next run.
   * - sdc
     - scan_in and scan_out in func had no port entry
     - The configuration gives them the shift budgets in func too.
   * - record
     - ``runs/signoff.csv has no row``
     - The next whole run records it.

The check run on the layout after these fixes (``--only
slack,electrical,parasitics,clocks``, before the port buffers) gave::

    PASS  parasitics   3 of 3 items passed
    PASS  slack        39 of 39 items passed
    figures: setup_slack_ns=0.18057 hold_slack_ns=0.005445
    fail slew/func/slow_1p08V_125C: 3 pins over; worst
      g_lane[0].u_grating.u_macro/A_ADDR[0] 0.6623 ns (at most 0.5952)
    fail port_buffers: 320 ports meet logic with no buffer or pad between
    fail port_skew/func/slow_1p08V_125C/core_clk: 0.75008 ns (at most 0.5),
      g_lane[1].u_mirror.read_data[16]$_DFF_P_/CLK at 5.698, mean 4.948

The port buffers were added before the next whole run. The port skew comes
from the BIST read path: ``bist_dout`` is driven through a select from the
read registers at the four SRAMs, so those registers count as port
registers, and their clock arrives with the SRAM branches.
