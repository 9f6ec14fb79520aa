SRAM input slew after routing
=============================

Release-5 failed sign-off's electrical check on five inputs of the lane 0
SRAMs, all at the slow corner and in both modes::

   g_lane[0].u_grating.u_macro/A_BIST_DIN[33]   0.595200   0.718332  -0.123132 (VIOLATED)
   g_lane[0].u_grating.u_macro/A_BIST_BM[33]    0.595200   0.704103  -0.108903 (VIOLATED)
   g_lane[0].u_grating.u_macro/A_ADDR[2]        0.595200   0.695190  -0.099990 (VIOLATED)
   g_lane[0].u_mirror.u_macro/A_DIN[30]         0.595200   0.663526  -0.068326 (VIOLATED)
   g_lane[0].u_mirror.u_macro/A_BIST_ADDR[3]    0.595200   0.626509  -0.031309 (VIOLATED)

Cause
-----

We read the five nets on the release-5 database. Each is a two-pin net
whose driver is a hold buffer added by the repair after routing
(``sg13g2_dlygate4sd1_1`` or ``sg13g2_buf_1``), placed 260 to 370 um from
the SRAM pin::

   net22136  hold22725/X (sg13g2_dlygate4sd1_1) at (532, 1105)
             -> g_lane[0].u_grating.u_macro/A_BIST_DIN[33] at (524, 1468)
   net21600  hold22189/X (sg13g2_dlygate4sd1_1) at (552, 1098)
             -> g_lane[0].u_grating.u_macro/A_ADDR[2] at (477, 1468)

The SRAM inputs ask for about 1 ns of hold at the slow corner, so the
routed repair adds delay cells on many SRAM input nets. It places them
beside the source register, not beside the pin, and the weak cell then
drives 0.07 to 0.08 pF of wire. The SRAM view limits its inputs to
0.595 ns (0.38 ns fast), a quarter of the cells' 2.5 ns, and the repair's
own limit pass ran before the shift-mode hold buffers went in. Neither the
BIST boundary registers at the west edge nor the map channel's density set
it: the A_ADDR and A_DIN nets failed the same way.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Change
     - Result
   * - eco-1
     - ECO on the routed release-5 database: a ``sg13g2_buf_2`` at each SRAM
       input over 80% of its limit, legalized by the placer
     - 13 buffers; the placer found no free site near the pins on the
       routed layout and moved all of them 230 to 450 um; 2 pins still over
       (0.62 ns)
   * - cts-pins-1
     - Before routing: a buffer beside every SRAM input whose driver lay
       over 100 um away (640 pins), at the clock tree stage
     - Global-route setup fell from +0.614 to -0.093 ns; the routed repair
       then put its hold buffers between these buffers and the pins, and 23
       pins were over 80% of the limit after routing. Reverted.
   * - eco-2
     - ECO with a free site found by row occupancy next to the pin
     - The row check failed: the free sites lay in rows that cross the
       edge of the map channels' partial blockages
   * - eco-3
     - ECO as eco-1, with the channels' partial blockages lifted after
       routing (they only guide global placement)
     - 13 buffers within 10 um of their pins, detailed route 0
       violations, antenna 0, every SRAM input at least 0.125 ns inside its
       limit

Fix
---

``flow/eco.tcl`` is the stage ``5_3_eco`` between detailed routing and fill.
It first repairs the functional mode once more on the routed wires (the
shift-mode hold repair comes after the functional one in the routing stage
and can slow functional paths; see ``clock_tree.rst``). It then extracts the
wires at both corners, picks every connected SRAM input whose slew is over
80% of its limit (``SRAM_SLEW_TARGET_SLOW`` 0.476 ns,
``SRAM_SLEW_TARGET_FAST`` 0.304 ns), inserts a ``sg13g2_buf_2`` on the site
beside the pin, legalizes only the new cells, and routes the touched nets
again. It fails if a new buffer lands more than ``SRAM_ECO_SEARCH`` (60 um)
from its pin. The partial blockages of the channels are lifted in this
stage, so the fill now covers the channels as well (174,264 fill cells
against 133,926 in release-5, run eco-3).

Before and after, on the release-5 routed database (eco-3; slow corner,
func; the flow's own extraction):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-5
     - eco-3
   * - SRAM inputs over the limit
     - 5
     - 0
   * - SRAM inputs over 80% of the limit
     - 13
     - 0
   * - Worst SRAM input slew
     - 0.718 ns (A_BIST_DIN[33])
     - 0.470 ns (lane 0 grating, A_BIST_BM[31])
   * - Setup WNS, slow
     - +0.176 ns (sign-off)
     - +0.169 ns
   * - Hold WNS, fast, func and shift
     - +0.051 and +0.061 ns
     - +0.092 and +0.061 ns

In release-6 (clean checkout of 78f22e4) the functional repair of the ECO
stage left three pins over the target, the A_BIST_EN inputs of three SRAMs
(0.51 to 0.61 ns), and the stage gave each a buffer. Sign-off then read
the worst SRAM input at 0.528 ns against 0.595 ns (lane 0 mirror,
A_BIST_DIN[20]) with no pin over. The worst margin at every SRAM, from
``reports/6_final_sram_slew.rpt`` of release-6, is the same in func and
shift, since the modes differ only in constants:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - SRAM
     - Worst pin, slow
     - Slow margin (limit 0.595)
     - Fast margin (limit 0.380)
   * - g_lane[0].u_grating
     - A_DIN[28]
     - 0.132 ns
     - 0.203 ns
   * - g_lane[0].u_mirror
     - A_BIST_BM[22]
     - 0.121 ns
     - 0.200 ns
   * - g_lane[1].u_grating
     - A_DIN[34]
     - 0.133 ns
     - 0.223 ns
   * - g_lane[1].u_mirror
     - A_DIN[30]
     - 0.142 ns
     - 0.226 ns

These margins come from the flow's extraction. Sign-off's own extraction
reads higher slews: its worst SRAM input, 0.528 ns, is 0.054 ns above the
flow's worst (0.474 ns), and still 0.067 ns inside the limit. The 80%
target of the ECO leaves room for that difference.
