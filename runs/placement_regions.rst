Placement by the plan's corner regions
======================================

In the release-5 layout the south-west and south-east corners are nearly
empty, while a band across the middle of the core is crowded, and global
routing needed three small fixes to keep zero overflow. The plan put the
ring, the BIST port and the lanes' first stages in those corners. We read
the placement density, placed the ring into the corners, and judged the
result at global route.

Density
-------

``make placement-density`` gives the cell area over the free area in 8 x 5
tiles of 332 x 327 um (rows north to south; ``*`` marks tiles that are more
than half SRAM). Release-5, first detailed placement::

     y \ x        20     352     684    1015    1347    1679    2010    2342
      1332    11.5%*  12.6%*  43.5%   37.3%   37.3%   46.6%   12.5%*   9.9%*
      1005    36.7%   43.6%   49.8%   50.0%   48.5%   50.5%   39.6%   34.5%
       677    50.8%   42.3%   45.9%   33.6%   24.7%   46.3%   45.1%   37.8%
       350    38.5%   65.5%   66.4%   62.1%   61.4%   63.9%   64.4%   37.9%
        23    12.5%   13.4%   47.3%   52.6%   53.5%   61.2%   10.2%    3.7%

The band at y 350 to 677 um holds the two ring lanes (about 49,000 um2
each), the ring router and each lane's delay stages (E, D1 and D2, about
88,000 um2 a lane), which read the 416 bits of the slot words and sit
beside the slot register. The BIST unit already sits at the west edge
beside its pins, as the pin plan puts them. The global router's overflow at
the kit's usual adjustments (Metal2 0.3, Metal3 0.3, Metal4 0.15, Metal5
0.15) lies at the inner edges of the grating SRAMs, at the lane 0 mirror
SRAM and over the capture band and the network in the south centre, and
none lies in the crowded band.

Runs
----

Regions sized at 0.6 density held the chosen cells during global placement
and were removed after it, so that clock and repair buffers can still use
the corners. Every run below used the same netlist and settings apart from
the regions; overflow is given at the flow's adjustments and at the usual
ones.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 18 18

   * - Run (placement seed)
     - Overflow
     - Die over 100%
     - Wire length
     - Setup WNS at global route
     - Corner density (SW, SE)
   * - baseline (1)
     - 0 / 5
     - 1.1%
     - 9.145 m
     - -0.093 ns
     - 12.5, 13.4 / 10.2, 3.7%
   * - baseline (2 to 5)
     - 1, 0, 0, 2 / 48, 26, 53, 31
     - 1.6 to 1.8%
     - 9.02 to 9.20 m
     - -0.126 to +0.335 ns
     -
   * - ring in the corners (1)
     - 1 / 18
     - 2.5%
     - 9.402 m
     - +0.343 ns
     - 49.0, 59.3 / 45.1, 53.7%
   * - ring in the corners (2, 4, 5)
     - 2, 3, 2 / 9, 17, 53
     - 1.4 to 2.6%
     - 9.25 to 9.48 m
     - -0.481 to +0.496 ns
     -
   * - ring and delay stages in the corners (1)
     - 3 / 14
     - 7.6%
     - 10.873 m
     - -1.149 ns
     - 56.9, 56.0 / 53.4, 57.0%

Result
------

The corners fill, but the route margin does not improve: every seed with
the ring in the corners overflows at the flow's adjustments, against two of
five without, and the wire length grows by about 3%. Moving the delay
stages as well adds 19% of wire and loses 1 ns of setup, since they then
sit far from the slot register they read. The crowding in the band is the
cost of keeping the slot words short, and the route margin is set at the
SRAM edges and the network, so the placement stays as it is. The runs also
show that the margin is thin: two of five placement seeds overflow by one
or two tracks. The baseline here already held the experimental SRAM pin
buffers of run cts-pins-1 (see the SRAM slew record), which were later
reverted; every run in the table had them, so the comparison stands.
