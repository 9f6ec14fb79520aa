Exit of the lane 0 map channel
==============================

The lane 0 map channel's wires leave it on Metal3 and Metal5 past the
inner edge of the grating SRAM, across the horizontal gcell edges on
x = 864 um. On release 1.3, placement seeds 2 and 6 overflowed there by 3
and 2 tracks (run record Release 1.4: saturated_clear on release 1.3's
spares, section Exit of the lane 0 channel). This record covers the fix
of both causes in the base layers. The runs that decided something:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it was
   * - exit-2
     - ``make exit-edges`` on the global routes of release 1.3 (the
       committed seed from release-1.3, seeds 2 to 6 from spseeds-11), and
       ``make test-exit-edges``
   * - exseeds-1
     - ``make route-seeds`` (4 threads) with the fix, then ``make
       exit-edges`` on the committed seed and seeds 2 to 6
   * - exit-3
     - ``make gds`` of the committed seed with the fix
   * - exit-so1
     - sign-off on exit-3, groups grid, ir, routing and placement

These four runs were made in a clone branched from 2271be8, so on release
1.3's RTL. exseeds-1 ran on 26b5925 and the other three on 04638f6; on main
these commits are 2ff805c and 0395655 (with c8ae1ed for the grid and
564f219 for this record), which carry the release 1.5 RTL, so main's
figures differ from theirs.

Causes
------

Each exit row held 27 tracks (29 in two rows). The TopMetal1 strap at
x = 865.36 um dropped a via stack to the rails in every row of the channel,
and each stack, with the Metal5 patch that the grid generator adds for
minimum area, blocked 1 Metal3 and 3 Metal5 tracks at the exit.

The BIST write-data, bit-mask, address and enable registers of ``u_bist``
stand at the west edge, beside the BIST pins (x 29 to 130 um, y 930 to
1,050 um on seed 2). Each drives the BIST pins of all four SRAMs directly,
since the wrappers pass ``macro_din`` and ``macro_bm`` to ``A_BIST_DIN``
and ``A_BIST_BM`` with no mux of their own. Lane 0's pins lie in its
channel, so the repair of the detailed placement stage buffered each net
as one tree through lane 0's channel and out of its exit to lane 1's pins
1,000 um further east. On release 1.3's seed 2, the chain of
``A_BIST_DIN[32]`` ran through ``load_slew4044`` at (507, 1446) um in the
channel to ``load_slew4045`` at (1720, 1453) um, and the repair after the
clock tree only resized these and added inverters along the same path.
At the global routes of seeds 1, 2 and 6, 94 to 106 of the chains'
repeaters stood in lane 0's channel or within 15 um past its edge, and
their wires crossed the exit 121 to 132 times.

Fix
---

* The power grid stage removes every via and area patch of the supply nets
  whose centre lies within a halo (15 um) of each grating SRAM's inner
  edge, between the lane's two SRAMs. On lane 0 that is 12 stacks (60
  vias, 12 patches) of the strap at x = 865.36 um; lane 1's window holds
  none. The rails keep the stacks of the straps 75.6 um to either side.
* Ahead of the repair in the detailed placement stage, lane 1's BIST pins
  get a branch of their own on each of the 139 nets: a buffer beside the
  register drives a second buffer at (960.1, 1161.7) um, south-east of
  lane 0's mouth and past its exit, which drives lane 1's pins. Both are
  ``sg13g2_buf_4`` (``BIST_CHAIN_BUFFER``) and kept from repair. The repair
  then buffers each part along a path south of lane 0's SRAMs.

Results
-------

Use against capacity (Metal3 and Metal5) in the 11 exit rows from
y = 1375.2 to 1447.2 um. Release 1.3's columns are exit-2's, the fix's
exseeds-1's.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Seed
     - Release 1.3, tightest row
     - Release 1.3, rows full
     - Fix, tightest row
     - Fix, rows full
   * - 1 (committed)
     - 29/29
     - 6
     - 22/31
     - 0
   * - 2
     - 28/27 and 30/29 (over)
     - 11
     - 25/31
     - 0
   * - 3
     - 27/27
     - 4
     - 25/31
     - 0
   * - 4
     - 29/29
     - 8
     - 24/31
     - 0
   * - 5
     - 27/27
     - 2
     - 23/31
     - 0
   * - 6
     - 28/27 (over)
     - 11
     - 29/31
     - 0

Seed 6 keeps the least margin, 2 tracks at y = 1440.0 um, with no BIST
chain among its users. Lane 1's exit was at most 30/31 on every seed and
is now at most 28/31.

exseeds-1 (``make route-seeds``):

::

    seed  overflow  Metal2  Metal3  Metal4  Metal5  setup_ns
       2         0   30.6%   49.5%   45.4%   53.5%     0.486
       3         0   33.4%   52.8%   47.4%   54.9%     0.377
       4         0   33.5%   53.6%   48.1%   55.3%     0.721
       5         0   34.4%   55.1%   46.5%   54.7%     0.373
       6         0   32.8%   55.4%   46.3%   57.4%     0.400
   PASS  no overflow with any of 5 seeds

and ``make exit-edges`` ends with ``PASS  no overflow at the channel exits
on any of 6 layouts``. On release 1.3's routes (exit-2) it ends with
``FAIL  the channel exits overflow on 2 (lane 0 by 3); 6 (lane 0 by 2)``,
and its totals agree with the router's congestion report on each of the
five exit edges that the report names.

Before and after
----------------

Release 1.3's figures are release-1.3's or the flow's reports in its
build, the fix's are exit-3's, unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Release 1.3
     - Fix
   * - Global route overflow, seeds 1 to 6
     - 0, 4, 0, 0, 0, 2 (spseeds-11)
     - 0 on every seed (exseeds-1)
   * - Global route setup, seeds 2 to 6
     - -0.230 to +0.688 ns (spseeds-11)
     - +0.373 to +0.721 ns (exseeds-1)
   * - Repeaters on lane 1's BIST chains, of them in lane 0's channel
       (final layout)
     - 730, 93
     - 438, 0
   * - Setup, hold, func, flow's final report
     - +0.379 ns (slow), +0.093 ns (fast)
     - +0.536 ns, +0.102 ns
   * - Setup, hold, shift, flow's final report
     - +1.687 ns, +0.104 ns
     - +2.216 ns, +0.102 ns
   * - Hold buffers
     - 470
     - 715, the extra ones mostly in ``u_capture``
   * - Placed cells (no fill)
     - 100,356
     - 101,081
   * - Router DRC
     - 0
     - 0
   * - Static IR drop, VDD and VSS (sign-off)
     - 0.392 %, 0.236 %
     - 0.494 %, 0.241 % (exit-so1)
   * - Worst drop within 45 um of the exit, VDD and VSS
     - 0.53 mV, 0.45 mV
     - 0.57 mV, 0.67 mV (exit-so1)
   * - Power in the drop analysis
     - 29.2 mW
     - 29.3 mW (exit-so1)

exit-so1 passed placement, grid (7 of 7 items), routing (0 router
violations) and ir. The worst VDD drop stays where release 1.3 had it, at
the west core edge beside the clock pin buffer (x = 22 um, y = 911 um),
840 um from the exit, and rose there from 4.70 to 5.92 mV with the cells
placed nearby. The grid check passes without the removed stacks.

Not run
-------

Sign-off's timing, power, DRC and LVS were not run on exit-3, so its setup
and hold are the flow's own reports and not sign-off's. Power against the
30.0 mW target rests on the drop analysis's own figure, not on sign-off's
power check. The views and ``doc/layout.png`` were not rebuilt.

Release 1.5 base: the column beside lane 0's SRAMs
--------------------------------------------------

On main's build of b5291f2 every exit passed, but the global route
overflowed by a track at the vertical Metal4 edges x = 900.0 to 907.2 um,
at y = 1490.4 um on seed 1 and y = 1188.0 um on seed 3. The router's
congestion reports name only lane 0's nets there (grating and mirror write
data, ``u_interp`` nets) and repair buffers; no BIST branch and no spare
clock leaf. In the guides of seed 3, lane 0's nets fill 14 to 20 of the
18 Metal4 tracks in each gcell from x = 864 to 930 um, over the whole height
from y = 1050 to 1550 um. The 139 far buffers, placed at one point, were
spread by the legalizer over x 921 to 1013 um and y 1092 to 1187 um, and
their trunks took 5 to 7 Metal4 tracks at x 943 to 972 um there.

Trials, both with the grid and exit checks of bc68915 (7a172c7 in the branch):

* exf12-1 (seeds 1 and 3 to the global route, 2 threads each): one far
  buffer a branch, in the row at y = 1161.7 um, at the x where the line
  from its register to the centre of its lane 1 pins crosses that row, and
  no nearer than a buffer width to the last (x 960.1 to 1490.0 um). The
  branch buffers were released after the first repair. Seed 3 came to 0
  overflow, seed 1 to 2 (Metal4 at y = 1497.6 um, x = 900.0 and 936.0 um).
  The repair after the clock tree, which removed 4,701 buffers in all,
  removed 61 near and 45 far buffers of the 139 branches, so releasing
  them is not safe for the branch and they stay kept from repair.
* excol-1 (442e827, 392478a in the branch, all six seeds): the far buffers as in exf12-1 but kept
  from every repair, and lane 0's exit column (80 um wide) kept at 30 %
  density from the mouth's foot (y = 1108 um) to the grating's top. Metal4
  beside the SRAMs cleared on every seed, but the cells pushed out of the
  column went under the mirror, and the horizontal edges at x = 482.4 um
  (under the mirror's inner corner, y 1044 to 1152 um) overflowed. Of the
  140 nets listed on seed 6's five edges, 42 are lane 0's, 77 repair nets
  and 14 BIST trunks. Seed 3's setup at the global route fell to -1.599 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Seed
     - main, b5291f2: overflow, setup
     - excol-1: overflow, setup
     - excol-1: where
   * - 1 (committed)
     - 1, +0.029 ns
     - 1, +0.153 ns
     - x 482.4, y 1144.8 (horizontal)
   * - 2
     - 0, +0.432 ns
     - 1, +0.415 ns
     - x 367.2, y 1087.2 (horizontal)
   * - 3
     - 1, +0.095 ns
     - 1, -1.599 ns
     - x 482.4, y 1044.0 (vertical)
   * - 4
     - 0, +0.385 ns
     - 0, +0.637 ns
     -
   * - 5
     - 0, +0.728 ns
     - 1, +0.383 ns
     - x 482.4, y 1123.2 (horizontal)
   * - 6
     - 0, +0.189 ns
     - 5, +0.093 ns
     - x 482.4, y 1080.0 to 1144.8 (horizontal)

``make exit-edges`` on excol-1 passes on all six layouts. The tightest lane 0
exit row is now 21/29 (seed 1) to 23/29 (seed 5), against 27/29 on main, and
lane 1's is 28/29 or 29/31. All 139 branches keep both buffers on every
seed.

The trial is withdrawn: the flow is back to main's far point and exit
blockage, with the grid check, the exit table's report check and its
branch check kept. Neither make gds nor sign-off was run, since the
committed seed does not clear the global route. The column's Metal4 and
the horizontal edges under the mirror's inner corner now compete for the
same lane 0 logic, and the fix stays open.
