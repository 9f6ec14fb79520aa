First placements of the full netlist
====================================

We placed the first full netlist on the designed floorplan and read timing
at the slow corner (1.08 V, 125 C) with ideal clocks, 5% OCV, the setup
uncertainty of the constraints and placement parasitics
(``make place timing``, 4 threads). Each run took about a minute.

Run 1: first netlist
--------------------

The first placement missed by 1.33 ns with 463 failing endpoints, all in the
lanes::

    wns_ns -1.328
    tns_ns -266.427

.. list-table::
   :header-rows: 1

   * - Worst slack (ns)
     - Failing endpoints
     - Endpoints
   * - -1.33
     - 275
     - u_handover.g_slot[*].weight_q, from the per-stage slot index
   * - -1.31
     - 20
     - u_interp.magnitude
   * - -1.14
     - 23
     - u_filter.f1_error
   * - -1.03
     - 66
     - u_delay.e_cross, from the frame control's slot index
   * - -1.01
     - 28
     - u_handover.h1_offset

The common cause was a per-stage slot index fanning out, unbuffered, into
8-way and 16-way selects of wide per-slot state, followed by arithmetic in
the same cycle. Synthesis aimed at the full period and met its own estimate
by 9 ps, so it had chosen slow, small adders that lost about 1 ns once
placed.

Fix
---

* The lane decodes each slot select to one-hot a stage ahead and registers
  it, one copy per consumer, and reads per-slot state a stage before it is
  used. The E-stage cross select is prepared from the lane's own slot count.
  The corrected sum, the filter and the handover each gained a stage, so the
  last slot leaves in cycle 31 of the 32 allowed.
* Synthesis aims at 88% of the period.

Run 2 and 3: restructured lane
------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Die width (um)
     - WNS (ns)
     - TNS (ns)
     - Utilization at first placement
   * - 1
     - first RTL, full aim
     - 2623.39
     - -1.328
     - -266.4
     - not measured
   * - 2
     - restructured lane, aim 0.88
     - 2623.39
     - +0.060
     - 0
     - above 46% (smaller die)
   * - 3
     - same netlist, outline redone
     - 2694.20
     - +0.144
     - 0
     - 46.21%

Run 3's netlist has 82,086 cells and 14,053 flops. The die was recomputed
from it (``make die-size``): 2,693.76 x 1,682.10 um. The floorplan check
passed on it: aspect 1.601:1, utilization 46.21% at the first placement,
halos and blockages, pin sides and order, layers, and 8 chains of 1,756 and
1,757 flops (balance 1.001). Hold was not judged here because clocks are
still ideal.
