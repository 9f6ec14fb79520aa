Clock tree depth
================

Release-5 reported 4.74 ns of clock insertion at the slow corner, over half
of the 8.51 ns period, with 0.61 ns of skew, and its port registers came
within 33 ps of sign-off's port-skew limit (0.467 against 0.5 ns). We
measured insertion and skew for each domain and branch with
``make clock-tree`` (``flow/report_clock_tree.tcl``), which loads one corner
a session, walks each sink's clock path back to its port, and groups the
sinks by tree (core, or ring behind the ring clock mux) and by branch
(SRAM clock pins, free registers, registers behind a clock gate).

What sets the depth
-------------------

The deepest core_clk sink of the 160 um tree passed 36 cells. Read along
its path, the levels are:

* the root buffer and 8 trunk buffers (``sg13g2_buf_16`` every 180 um) that
  carry the clock from its west-edge pin to the die centre;
* 14 to 20 levels that the tree builder names by depth: its H-tree plus a
  repeater on each long branch every ``CTS_BUF_DISTANCE`` (160 um), which on
  a 2.7 x 1.7 mm die is most of them;
* 3 to 4 levels of clusters, since the library's fanout limit of 8 binds on
  clock nets too and a cluster holds 8 sinks at most;
* for gated registers, the gate copy and its own buffer (2 levels).

The SRAM clock taps hang one buffer on a tree net chosen to clock each SRAM
about 0.45 ns early, so they do not add depth. The ring tree is built
separately behind the ring clock mux and is 26 levels deep at 160 um.

Change
------

We raised ``CTS_BUF_DISTANCE`` from 160 to 240 um, which takes out about a
third of the repeaters on the long branches; the clusters and the trunk stay.
With the longer branches, the SRAM tap search first hung the lane 1 grating
SRAM on a net behind the ring map's clock gate, which clocked the SRAM from
ring_clk. The clock report showed it (the SRAM's A_CLK under ring_clk), and
``flow/cts.tcl`` now takes tap candidates only on the ungated core_clk tree.

Before and after
----------------

Routed layouts, mean arrival at the registers' clock pins, with the spread
from the earliest to the latest sink. Before is run gds-160, the flow of
commit 259698b with ``CTS_BUF_DISTANCE`` = 160; after is release-6.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - 160 um, slow
     - 240 um, slow
     - 160 um, fast
     - 240 um, fast
   * - core_clk insertion, func, mean
     - 4.913 ns
     - 3.825 ns
     - 2.059 ns
     - 1.591 ns
   * - core_clk spread, all sinks
     - 0.980 ns
     - 0.687 ns
     - 0.358 ns
     - 0.268 ns
   * - core_clk spread, free registers
     - 0.637 ns
     - 0.317 ns
     - 0.358 ns, SRAM pins included
     - 0.115 ns
   * - core_clk spread, gated registers
     - 0.415 ns
     - 0.316 ns
     - 0.125 ns
     - 0.099 ns
   * - Levels, core_clk registers
     - 32 to 36
     - 26 to 27
     -
     -
   * - ring_clk insertion, func, mean
     - 3.593 ns
     - 3.170 ns
     - 1.491 ns
     - 1.297 ns
   * - Levels, ring_clk registers
     - 26
     - 21
     -
     -
   * - Setup WNS, func (flow)
     - +0.246 ns
     - +0.200 ns
     -
     -
   * - Hold WNS, func and shift (flow)
     -
     -
     - +0.092, +0.061 ns
     - +0.100, +0.085 ns

At 160 um the fast-corner report was made before the report split the SRAM
pins from the free registers, so that figure includes them. The insertion at both
corners, the skew, and what the chip's tree must do about them are in the
integration notes, section Clocks.

The SRAM clock pins now arrive 0.41 ns (slow) before the mean of the
registers, inside the 0.05 to 0.50 ns window that the flow holds them to.
