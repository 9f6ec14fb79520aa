leucite-SFU plan
================

leucite-SFU is the stage metrology sensor-fusion and handover unit of the
wafer-stage controller ASIC. It takes 16 sensor channels on a frame strobe,
routes them through a 16x16 Benes network to 16 fusion slots and fuses them
in two lanes, one slot per lane and cycle. It is built flat on IHP SG13G2 at
117.5 MHz (8.51 ns) with four single-port SRAMs. The sensor-interface block
lies to the south, the servo controller to the north, and the actuator
command bus crosses the block from west to east. The port, register and
arithmetic rules are in the leucite-SFU interface and behaviour document.
The same RTL at four lanes is the derivative ``leucite_sfu_x4`` (section
Four-lane derivative).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Unit
     - Function
     - Place
   * - sfu_capture
     - 16 x 52-bit capture register, loaded on an accepted strobe
     - south band, under the sensor pins
   * - sfu_benes, sfu_slot_register
     - 7 columns of 8 exchange cells, then 16 x 52-bit slot register
     - centre column, northward from the capture band
   * - sfu_frame_ctrl
     - strobe acceptance, overrun, slot sequencing, commit token, idle
     - centre
   * - sfu_lane (two)
     - delay, map addresses, interpolation, drift, filter, handover, output
     - lane 0 west half, lane 1 east half
   * - sfu_ring_ctrl, sfu_ring_route, sfu_ring_lane, sfu_ring_map
     - ring nodes and shadow configuration on ring_clk
     - west, then along the consumers
   * - sfu_map_access (two)
     - core side of map writes and reads while idle
     - beside each SRAM pair
   * - sfu_bist_port
     - BIST boundary registers and bist_dout select
     - west edge
   * - sfu_act_stage
     - 192-bit actuator register
     - centre of the actuator channel
   * - wrappers
     - sfu_sram_512x64, sfu_sram_512x32, sfu_clock_gate, sfu_sync,
       sfu_reset_sync, sfu_clock_mux
     -

Memories
--------

Each lane has a grating map (RM_IHPSG13_1P_512x64_c2_bm_bist, 784.48 x
191.34 um) and a mirror map (RM_IHPSG13_1P_512x32_c2_bm_bist, 416.64 x
191.34 um). Together the four macros cover 459,640 um2.

The SRAM read path sets the cycle. Clock to A_DOUT is 6.42 to 6.56 ns in the
slow Liberty, 6.89 ns with the 5% late derate at the largest load. The setup
uncertainty is 3% of the period (0.255 ns), which leaves

    8.51 - 0.255 - 6.89 = 1.37 ns

for the wire and the setup of the read-data register. We therefore register
the read data at the macro pins with no logic in between, and tap the SRAM
clock pins up to 0.5 ns early on the register tree. The address path pays for
that: it starts from the address register beside the pins and must arrive
0.5 ns before the macro's setup, which the concatenated address (bases
aligned to power-of-two grids) allows.

Every signal pin of the macros is on the bottom edge. A_DLY is tied to 1, as
the datasheet recommends. The functional port is shared between the lane and
``sfu_map_access`` through a mux ahead of the pin registers. The flops that
drive the pins, and all core flops, take a reset that is asserted and
released on a clock edge, so a reset never moves the pins between edges.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Setup / hold uncertainty
   * - core_clk
     - func
     - 8.51 ns
     - 0.255 / 0.05 ns
   * - ring_clk
     - func
     - 50 ns
     - 1.5 / 0.05 ns
   * - core_clk
     - shift
     - 50 ns
     - 1.5 / 0.05 ns

core_clk and ring_clk are asynchronous. Every crossing is a four-phase
request and acknowledge with a two-flop ``sfu_sync`` on each control line.
Data that crosses is held while the request is up and has no reset. Each
crossing path is bounded by ``set_max_delay -ignore_clock_latency 8.51``
with the hold check removed, and there are no clock groups. In ``shift``,
``scan_mode`` selects core_clk for the ring domain in ``sfu_clock_mux``, so
scan runs on one clock and chains can mix the domains.

Clock gates (``sfu_clock_gate``, test enable on scan_en) cover the capture
register, the slot register, lane stage registers, per-slot state, the active
configuration, the shadow configuration and, from release 1.2, the BIST
port's boundary and read-back registers. That gate is open while bist_en is
1 or a request or read is still in the port's pipeline. Outside those cycles
none of the 216 registers can change, so the port behaves exactly as before,
and only its mode control (7 registers) runs free.

Port budgets
------------

All budgets count from the mean clock arrival at the registers. With 0.255 ns
of setup uncertainty the time left inside the block is:

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay
     - Inside the block
     - Path inside
   * - sns_data, sns_strobe
     - 3.83 ns in
     - 4.42 ns
     - pin to capture register in the south band
   * - fus_*
     - 3.40 ns out
     - 4.85 ns
     - lane output register at the north edge to pin
   * - act_in
     - 4.26 ns in
     - 4.00 ns
     - west pin to the register bank at the centre, about 1,190 um
   * - act_out
     - 4.26 ns out
     - 4.00 ns
     - register bank to the east pin, about 1,190 um
   * - ring_*
     - 25 ns in and out
     - 23.5 ns
     - ring node registers at the west edge
   * - bist_*
     - 4.26 ns in and out
     - 4.00 ns
     - BIST boundary registers at the west edge

The actuator bus is the tight one: each half is about 1,190 um of buffered
wire on Metal3 and Metal5 against 4 ns, which is why its register bank sits at
the centre of a channel kept free of cells.

Latency and throughput
----------------------

The strobe cycle is cycle 0. The capture register holds the frame in cycle 1
and the slot register from cycle 2. Lane slot i enters stage E in cycle 2+i,
so the last slot enters in cycle 9. The lane has 22 stages from E to its
output registers, so the last slot is output in cycle 31, against the limit
of 32. The workload run of the testbench measures it. A frame is accepted every 8 cycles, so
the per-slot loops (previous sample, filter state, last output, ramp weight)
close within 8 cycles. The drift ratio is applied two frames late, which
leaves two frame periods for its loop.

Floorplan
---------

The outline is a rectangle of aspect ratio 1.6:1 with the long edges north
and south, and the core sits 20 um inside the die on every side. The
utilization at the first placement, with scan flops in and before timing
repair and the tree, is 46%:

    core area = (cell area + 459,640 um2) / 0.46

With the die width W and the margin m of 20 um, the core is
(W - 2m) x (W / 1.6 - 2m), and W is the positive root of that area. The
netlist of the restructured lane has 1,547,413 um2 of cells with every flop
counted as its scan twin, so the core needs 4,363,168 um2 and W is
2,694.2 um. On the site and row grid that gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2,693.76 x 1,682.10 um (1.601:1), 4.531 mm2
   * - Core
     - 2,653.44 x 1,636.74 um, margins 20.16 um east and west and 22.68 um
       north and south
   * - Utilization at the first placement
     - 46.21%

The outline is frozen with the RTL. ``make die-size`` solves the same
equation from any netlist.

::

                       north: fus_* pins in the centre gap
    +---------------------+-------------+-------------+---------------------+
    | L0 grating (R0)     | lane 0 out  | lane 1 out  |     L1 grating (MY) |
    |  read and address   | registers   | registers   |  read and address   |
    | L0 mirror (MX)      |             |             |   L1 mirror (MXY)   |
    | lane 0 B to H       | lane 0 B-H  | lane 1 B-H  |     lane 1 B to H   |
    |===== actuator channel: act_in -> register bank -> act_out ===========|
    | ring, BIST,         | slot register             | lane 1 E, D         |
    | lane 0 E, D         | Benes network             |                     |
    |                     | capture band              |                     |
    +---------------------+---------------------------+---------------------+
                       south: sns_* pins in channel order

* Each lane's two SRAMs sit at a north corner: the grating map against the
  north edge with its pins down, the mirror map below it flipped with its
  pins up. Both pin edges face a channel of about 100 um that holds the map
  read registers and the address registers. The pair is about 482 um tall.
* The network column carries 832 bits north on Metal2 and Metal4.
* The actuator bus crosses in a macro-free channel of about 120 um at
  mid-height, with a partial placement blockage to keep its tracks free.
* Every region is planned at 65% placement density or less. The SRAMs have
  halos and the channels between macros partial blockages, which guide
  global placement and are lifted after routing, so that the ECO's cells and
  the fill may use the channels.
* The grid is Metal1 rails, Metal5 straps (a macro grid crosses the SRAMs'
  Metal4 supply pins) and TopMetal1 straps with the block's supply pins.
  TopMetal2 stays empty for the chip. Signals route on Metal2 to Metal5.
* core_clk and ring_clk enter on the west edge near mid-height. The clock
  tree is planned in its own section below.

Clock tree
----------

Releases 1.0 and 1.1 used the tree builder's stock tree below a trunk of 8
buffers: 26 to 27 levels, 3.83 ns of mean insertion at the slow corner and
3,214 tree buffers, 539 of them sg13g2_buf_16, which drew 9.6 mW. Release
1.2 builds the whole tree by script from the floorplan and the placed
registers.

Kit figures
~~~~~~~~~~~

From the slow Liberty (1.08 V, 125 C) and the platform's wire RC:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - sg13g2_buf_16, delay at 0.1 ns input slew, 1 fF and 374 fF
     - 0.127 and 0.242 ns, so about 0.31 kOhm of drive
   * - sg13g2_buf_2 and sg13g2_buf_4 at 47 and 94 fF
     - 0.24 and 0.27 ns
   * - sg13g2_slgcp_1, CLK to GCLK at 1 and 23 fF
     - 0.15 and 0.26 ns (the kit has no stronger gating cell)
   * - Register clock pin (sg13g2_sdfrbpq_1)
     - 2.75 fF
   * - Metal4, Metal5 resistance and capacitance
     - 0.63 and 0.68 Ohm/um, 0.17 and 0.09 fF/um
   * - Clock pin slew at the typical corner (sign-off)
     - at most 150 ps
   * - Fanout of any cell, clock nets too
     - at most 8

Slew and buffer spacing
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off allows 150 ps of clock slew at the registers at the typical
corner, about 0.24 ns at the slow one (the tables' ratio is about 0.61).
The leaves are sized and placed for well under that, and after routing any
leaf whose registers see more than 0.20 ns at the slow corner is made
stronger (below). The upper tree runs on Metal4 and Metal5 at twice the
minimum width and spacing (0.32 Ohm/um, about 0.2 fF/um). A wire of length
L driven by a buf_16 then adds 0.5 r c L\ :sup:`2` of wire delay, 0.03 ns
at 1,000 um and 0.06 ns at 1,350 um, and about 0.31 kOhm x 0.2 fF/um x L of
driver delay. By the
transition table, the slew at the far end of 1,347 um, from the west pin to
the die centre, is about 0.17 ns at the slow corner. That node drives only
the root buffer, whose output is sharp again, so one buf_16 spans it. The
upper tree therefore places a buffer at each branch point and none between,
and has no branch longer than 1,350 um. Below the taps a local tree spans
at most 250 um and needs no repeater.

Structure
~~~~~~~~~

Every register of core_clk sees the same sequence of cells:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Placed
   * - pin buffer
     - sg13g2_buf_16
     - at the core_clk pin on the west edge
   * - root
     - sg13g2_buf_16
     - at the die centre (1,347, 841 um)
   * - branch
     - sg13g2_buf_16
     - at the centre of the taps of each quarter of the die
   * - tap
     - sg13g2_buf_16
     - at the centre of a group of registers
   * - distributor
     - sg13g2_buf_4, up to 8 a tap, each driving up to 8 gates
     - at the tap
   * - gate, or free-branch buffer
     - sg13g2_slgcp_1, or sg13g2_buf_1 for registers without a gate
     - at the tap; a copy of each clock gate for every tap that holds its
       registers
   * - local buffer
     - sg13g2_buf_8
     - beside the gate
   * - leaf
     - sg13g2_buf_2, up to 8 a local buffer
     - at the centre of up to 8 registers

With 0.2 to 0.25 ns a level, the pin buffer to the distributor take about
1.1 ns, the gate 0.2 ns and the local buffer and leaf 0.4 ns, so the mean
insertion is planned at about 1.8 to 2.0 ns against the 2.8 ns target. A
gate copy or free branch takes at most 64 registers within 250 um, so its
local tree is exactly two levels deep; a larger or wider set at one tap is
split by place, along its longer side, into several copies. The leaves
are found the same way, by halving the set until each part holds 8 or
fewer registers. The kit's fanout limit of 8 thus holds on every clock net
by construction.

Sets of different sizes and spans still arrive differently. Two trims even
them out:

* After the tree is built, every local tree whose registers are early by
  more than 0.08 ns against the 90th percentile of its clock's local trees
  gets an sg13g2_buf_2 pad ahead of its local buffer, in up to three
  rounds, on placement estimates. The pad stands below the gate, so it
  runs only when the gate is open.
* After detailed routing, on extracted wires at the slow corner, every
  leaf whose registers are early by more than 0.08 ns against the 75th
  percentile of its clock's leaves gets as many pads ahead of it as its lag
  takes at the pads' measured delay (at most three), and every leaf later
  than that percentile by more than 0.15 ns, or whose registers see more
  than 0.20 ns of slew, takes an sg13g2_buf_8. The new
  cells are placed with every other cell held, and the touched nets are
  routed incrementally. Repair on extracted wires then follows.

A leaf is late where its registers lie far apart, so the leaves are also
kept within 150 um where 8 leaves allow it, and a part that is too wide
splits at its widest gap.

The groups and their taps follow the register placement. From release 1.0's
placement (14,053 flops):

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Centre (um)
     - Taps
   * - Lane 0 (``g_lane[0]``)
     - 5,155
     - 750, 838
     - 8
   * - Lane 1 (``g_lane[1]``)
     - 5,155
     - 1,927, 870
     - 8
   * - Network (``u_slots``, ``u_frame``)
     - 914
     - 1,410, 380
     - 1
   * - Capture (``u_capture``)
     - 768
     - 1,341, 54 (804 to 1,921 wide)
     - 2
   * - Actuator (``u_act``)
     - 192
     - 1,380, 832
     - 1
   * - BIST port (``u_bist``)
     - 223
     - 412, 1,131
     - 1
   * - Ring lanes (ring_clk: ``g_ring_lane[*]``)
     - 1,268
     - lane 0 682, 529; lane 1 1,960, 608
     - 2 each
   * - Ring map (ring_clk: ``u_ring_map``)
     - 202
     - 1,191, 1,287
     - 1

The script splits each group into its taps by k-means on the new
placement, and every register then joins its nearest tap of its clock
domain, so that small blocks such as the reset synchronizers and the ring
control are served by the tap beside them. A tap holds at most 64 gates
and free branches under its 8 distributors; where the split of a group
would give a tap more, the group takes one tap more and the split is made
again. The counts above are the starting ones, and a placement seed may
add a tap to a group. With 21 core taps, each quarter's branch drives 4 to
7 of them.

The ring domain has the same structure below the ring clock mux
(``u_ring_clock_mux``), which stands by the pins. The mux is a small cell,
so a buf_16 beside it drives the wire to the ring root at the centre of the
ring taps. In shift mode, scan_mode selects core_clk from the pin's net, so
both domains pass four cells on their way to the taps (pin buffer, root,
branch, tap against mux, mux buffer, ring root, tap). Cell counts do not
make equal delays, so the script then compares the mean arrival of the ring
registers with that of core_clk's, both counted from their pins, and pads
the ring root until the ring is within 0.08 ns. Chains that pass between
the domains, and the functional paths that shift timing checks between
them, then see the skew of two balanced trees, and hold repair in shift
mode covers the rest. No lockup latch is added.

The nets of the upper tree (pin buffer to taps, the mux buffer, the ring
root and the SRAM feeds) carry a rule of twice the width and spacing and
route on Metal4 and Metal5. Every other clock net routes on Metal2 to
Metal5. Clock wires are estimated as Metal4 before routing.

The SRAM clock pins hang on the register tree through one sg13g2_buf_4 an
SRAM at its pins, fed from the tree net whose arrival puts A_CLK 0.05 to
0.5 ns ahead of the registers' mean (target 0.42 ns), as in release 1.0.
Their read path binds, which is why they are clocked early. The tap hangs
on a net driven by a buf_16 of the ungated core_clk tree (a tap, a branch
or the root), never behind a gate or the ring clock mux, through a feed
buffer (sg13g2_buf_4) beside that net's driver. Hung straight on a
distributor, the SRAM's few hundred microns of wire made every register
behind that distributor up to 0.3 ns late.

Every clock gate takes scan_en as its test enable, so every gate is open
while shifting. The copies of a gate share its enable and test enable
nets.

Size
----

The specification estimates the block at about 32,000 placed cells. The
planned size is corrected to 82,000 synthesized cells at LANES = 2, the
smallest lane count the specification accepts, and sign-off accepts a
synthesized netlist of up to 1.5 times that without buffers and ties. The
first synthesis gave 78,306 cells (74,235 without buffers and ties) and
12,757 flops (run synth-1, runs/synth_first.rst). The lane was then
pipelined for timing, and the netlist has 82,082 cells and 14,053 flops
(run release-5, commit 578c80b). Half of the standard-cell area is flops,
because every flop of the kit has a reset pin and the per-slot and per-pair
state of the lanes is wide. LANES stays at 2. No logic was added or cut to
meet a count.

Scan
----

Full scan in 8 chains balanced within 10%, shift at 20 MHz. With 14,053
flops a chain holds 1,756 or 1,757 flops, so one load takes 1,757 shift
cycles, 87.9 us at 50 ns. Flops are
swapped to scan flops after the floorplan and stitched by location after the
first global placement, each clock domain's flops in contiguous segments. In
``scan_mode`` the reset ports drive the resets directly. No chain ends on a
synchronizer's first stage.

Spare cells and ID
------------------

From release 1.3 the block carries groups of spare cells and an ID word
built from tie cells, so that a later function change can keep the base
layers and change only metal and vias. Release 1.1's change added 60 cells
and so needed every mask again.

Mix
~~~

The 60 cells that release 1.1 added, by kind:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Share
   * - Inverters (sg13g2_inv_1, inv_2)
     - 14
     - 23 %
   * - Two-input gates (nor2, and2, nand2, nor2b, nand2b, or2)
     - 20
     - 33 %
   * - Three- and four-input gates (nor4, and4, nand3, and3, or3, or4, nor3)
     - 15
     - 25 %
   * - AND-OR and OR-AND gates (a22oi, a21o, o21ai)
     - 7
     - 12 %
   * - Registers (sg13g2_sdfrbpq_1)
     - 4
     - 7 %

A status or control bit takes a register with reset, a few gates of
next-state logic (set, clear, hold) and one bit of the read-back mux. Each
group therefore holds ten cells that cover one such bit, in the proportions
above:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Serves as
   * - sg13g2_sdfrbpq_1
     - 1
     - register with reset; a scan flop, so that a change can also stitch it
   * - sg13g2_mux2_1, sg13g2_a22oi_1
     - 1 each
     - read-back mux bit
   * - sg13g2_o21ai_1
     - 1
     - set and clear term of the next state
   * - sg13g2_and4_1
     - 1
     - address or condition decode
   * - sg13g2_and2_1, sg13g2_nand2_1, sg13g2_nor2_1
     - 1 each
     - two-input logic
   * - sg13g2_inv_1
     - 2
     - inversion

The 27 inputs are tied through the group's own ties, at most 8 pins a tie:
the AND and NAND gates' 8 inputs to one sg13g2_tiehi, the other 19 to three
sg13g2_tielo. So every group also holds a tie of each value for the change
that uses it. A group stands on two rows, 27.84 um by 7.56 um.

Count and pitch
~~~~~~~~~~~~~~~

The count must be at least 1.5 % of the block's logic cells, 1,164 cells
against the 77,542 of sign-off's size check, or 117 groups. The reach sets
more: every cell must have a complete group within 150 um, Manhattan,
centre to centre. On a grid of steps a across and b up, the point farthest
from the grid points is the centre of a grid square, a/2 + b/2 from its
corners. Groups on every other point, as on the dark squares of a
chessboard, leave that distance as it is: the centre of a square still has
groups at two of its corners, and a point without a group lies a or b from
four that have one. So the chessboard covers the reach with half the groups
of the full grid. We take steps of at most 125 um: 23 columns 119.3 um
apart from the core's west edge to its east edge, and 8 rows on each side
of the actuator channel, 107.3 um apart from the channel's edge to the
core's. The farthest point in the open is then 113 um from a group, and
along the core's edges, where the outer row's groups stand two steps
apart, 119 um.

The spares add to the utilization at the first placement, which the
floorplan holds at 46 % +- 1 within the fixed outline. The full grid (286
groups, run spare-5) added 1.18 % and brought it to 47.36 %; the chessboard
adds about 0.7 %.

Placement
~~~~~~~~~

The stage after the power grid (``flow/spare_cells.tcl``) reads the free
rows, the blockages and the SRAMs from the database. A grid point that
falls on an SRAM, its halo, a map channel (from SRAM to SRAM, read
register rows included) or the actuator channel, or within 40 um of a
channel's mouth or exit, moves to the nearest free place within one pitch,
or is dropped when there is none. The wires of each map channel leave
through its mouth and its exit, and placement seeds overflowed the global
route by a track there where a group stood at their edge. The groups are
fixed before global placement, so that placement and the clock tree work
around them.

The legalizer keeps cells out of every partial blockage, so the channels'
own cells are the read registers in the rows along each SRAM's pin edge.
Those away from a channel's ends lie beyond the reach of every grid group,
up to 482 um at the inner end of the lane 0 grating. The stage samples
every third free row every 15 um, outside all blockages, finds the
farthest point from a group centre, and adds a group at the nearest free
place, on the channel's middle rows where the point lies in a channel,
until no sample lies farther than 135 um (the reach less 15 um for the
sampling). A partial blockage that holds an added group is cut into pieces
around it at the same density, since the legalizer takes a fixed cell
under a blockage as misplaced. Added groups are numbered from row 16 on.

The layout of run spare-6 (commit 56ec900) has 158 grid groups of the
chessboard's 184 points, 18 of them moved off their point and 26 dropped,
and 17 added groups, 10 of them inside the map channels and 7 at the edges
of the cleared zones beside the exits and mouths: 175 groups, 1,750 spare
cells (2.2 % of the final layout's 79,751 logic cells) and 700 ties, 0.72 %
of the core. The farthest cell is 141.4 um from a complete group.

Connection
~~~~~~~~~~

Every spare input is tied, outputs are left open, and no spare shares a
net with the logic. The register's D, SCD, SCE, CLK and RESET_B are tied
low, so it sits in reset with Q at 0, also in a four-state simulation, and
stands outside the scan chains, which the stitch builds without cells
named ``spare_*``. Spare logic cells, ties and tie nets are dont_touch, so
repair leaves them as they are. The register is not, since the clock tree
step refuses a dont_touch register.

A change clocks a spare register from a leaf buffer of its own domain that
drives seven loads or fewer, so the fanout limit of 8 holds and the new
register sees the arrival of the leaf's other registers, within the spread
target. A register of a gated unit takes a leaf behind that unit's gate;
any other takes an ungated leaf of its clock and builds its enable from the
group's mux2 as a hold mux. A register change therefore uses only a group
with such a leaf within 150 um. ``make spare-leaves`` counts them for each
kind of leaf. In spare-6:

.. list-table::
   :header-rows: 1

   * - Leaves
     - Free (of all)
     - Groups within 150 um (of 175)
     - Median distance
   * - core_clk, ungated
     - 217 of 245
     - 103
     - 121 um
   * - core_clk, behind any gate
     - 1,710 of 1,993
     - 139
     - 40 um
   * - ring_clk, ungated
     - 39 of 58
     - 33
     - 337 um
   * - ring_clk, behind any gate
     - 222 of 255
     - 27
     - 394 um

Logic alone can use any group. The tree keeps no free load near every
group by design, so a change that needs a register far from such a leaf
pays for it in skew or takes a group farther away.

ID
~~

The ID read by the ring (0x5F10 + LANES) comes from ``sfu_id_tie``, one kit
tie cell a bit, behind a wrapper as the SRAMs, clock gates and
synchronizers are. Synthesis keeps the sixteen cells with dont_touch, the
floorplan sets dont_touch on them and their nets before any repair (which
otherwise merges and adds tie cells), and after global placement each gets
a tie of the other value beside it (``spare_id_N``, output open), both
locked. Any bit can then be changed by moving its read net from one tie to
the other, in Via1 and Metal2, where the read net lands on the tie.

Metal-only change
~~~~~~~~~~~~~~~~~

The base layers, everything drawn inside the cells and the fill (active,
poly, implants, contacts and the cells' own Metal1), stay frozen, as do the
pins, the outline and the grid on Metal5 over the SRAMs and on TopMetal1.
A change is made on the routed database of the release, rebuilt from the
release's commit and held to the manifest of its final layout
(``views/X.Y/manifest.txt``: cells and places, nets and wires, GDS shapes
by layer):

#. Synthesize the new RTL and take the changed registers' fan-in cones
   (``make eco-cones``).
#. Write the change in terms of the start's own nets (``eco/NAME.change``):
   each new cell with its kind and its inputs taken from named pins of the
   start, and each existing gate input that moves. A gate whose output also
   feeds unchanged logic keeps its connections, and the new term gets a gate
   of its own.
#. Map it with ``eco/spare_map.py``. A register takes the group nearest its
   anchor that has a free leaf of its clock within 150 um. A gate takes a
   spare of a group that the change already uses, within 150 um of the gate
   it serves, so that other groups stay complete, else the nearest group
   with its kind. The connection list is committed and the release
   rebuilds and compares it.
#. ``eco/spare_eco.tcl`` lifts dont_touch from the cells and nets it edits,
   connects the list's pins, routes the changed nets incrementally on
   Metal1 to Metal5 against the full tracks, and stops if any cell was added
   or removed. No repair runs, since it would add or resize cells: the
   change must meet timing on the wires alone.
#. Extract, time and sign off as usual, with the project's checks on the
   change's layout and the mask comparison against the start.

The change's own sign-off configuration has a ``[frozen]`` table whose
``start`` is the release's final layout and whose ``keep`` holds
``base_layers``, ``placement``, ``pins``, ``pin_order``, ``outline``,
``ports`` and ``netlist``. Only the cells whose connections change are
listed under ``except``: the spares used, the gates whose inputs move, the
ID ties and their partners, and the gates that read the moved ID bits.

Two points of release 1.4's run correct the first plan. Synthesis of the
new RTL maps unchanged logic anew, and sign-off's equiv left 50 lane filter
registers undecided against it, so its ``files.synth`` is the release's
synthesis with the changed cones copied in, as for release 1.1, and the
project's own run compares the final netlist with the fresh synthesis.
Sign-off counts cells in a netlist that holds no cell without a
connection, so an ID bit's move counts its partner tie as added and the
former ID tie as removed, although both stay where they were placed; the
project's cell check (``make eco-cells``) and mask comparison show that no
cell changed.

Release 1.4 on the spares
-------------------------

Release 1.4 adds CONTROL bit 2, saturated_clear, on release 1.3's base
layers (interface, sections Settings and Commit). The change is small, so
we wrote it against the start's nets by hand and let synthesis and the
equivalence checks confirm it.

Derivation
~~~~~~~~~~

The new RTL's synthesis differs from release 1.3's in one new register and
four changed ones (``make eco-cones``: simulation finds one, the
equivalence checker refutes three more):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Register
     - Change
   * - u_ring_ctrl.shadow_saturated_clear
     - new, ring_clk, no reset, loads ring_in_data[2] with the other
       CONTROL bits
   * - u_ring_ctrl.ring_data_out[2]
     - a CONTROL read returns the new bit
   * - u_ring_ctrl.ring_data_out[4], [5]
     - the ID constant, 0x5F12 to 0x5F22
   * - u_frame.saturated_clear_q
     - loads overrun_clear or saturated_clear as the token enters

Synthesis builds the new register's hold logic as an a22oi and an inverter
on the decoded write enable, and saturated_clear_q's load term as an o21ai
of both clears and token_enter. Copied whole, the cones hold 60 gates,
since the copy re-creates the address decode that the start already has.
The change needs only the terms that are new, on nets that the start
holds:

* the hold mux: ``u_ring_ctrl._128_`` (the CONTROL write enable, B2 of
  shadow_overrun_clear's a22oi) selects ``net359`` (ring_in_data[2] behind
  its port buffer) or the register's own output;
* the read-back: a nand2 of ``u_ring_ctrl._121_`` (the CONTROL read term,
  A1 of ring_data_out[1]'s a22oi) and the new bit, and an and2 that joins it
  to B1 of ring_data_out[2]'s o21ai (``u_ring_ctrl._277_``);
* the load term: an o21ai of shadow_overrun_clear, the new bit and
  token_enter (``net6374``), in place of the nand2 ``u_frame._164_`` at B1
  of saturated_clear_q's o21ai (``u_frame._168_``). ``u_frame._164_`` also
  drives the overrun flag's clear, so it stays as it is. The first trial
  (run meco-1) moved its input instead, and its timing report showed a path
  from the new register to ``u_frame.overrun``: saturated_clear would have
  cleared the overrun flag too;
* ID bits 4 and 5 move to their partner ties.

Mapping
~~~~~~~

``eco/spare_map.py`` on release 1.3's final DEF (``eco/saturated_clear.change``
to ``eco/saturated_clear.connections``):

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 12 24 18

   * - Function
     - Kind
     - Spare
     - Group
     - Place
     - Clock leaf
   * - register
     - sdfrbpq_1
     - spare_09_07_0
     - spare_09_07
     - 100.7 um from shadow_overrun_clear
     - clock_leaf_679_2, 7 loads + 1, 103.1 um
   * - hold mux
     - mux2_1
     - spare_09_07_3
     - spare_09_07
     - with the register
     - \-
   * - read term
     - nand2_1
     - spare_09_07_8
     - spare_09_07
     - 66.7 um from u_ring_ctrl._277_
     - \-
   * - read join
     - and2_1
     - spare_09_07_7
     - spare_09_07
     - 66.7 um from u_ring_ctrl._277_
     - \-
   * - load term
     - o21ai_1
     - spare_10_08_6
     - spare_10_08
     - 66.5 um from u_frame._168_
     - \-
   * - ID bit 4 (1 to 0)
     - tielo
     - spare_id_4
     - \-
     - 1.9 um from its ID tie
     - \-
   * - ID bit 5 (0 to 1)
     - tiehi
     - spare_id_5
     - \-
     - 1.9 um from its ID tie
     - \-

The register's RESET_B moves from the group's tielo to its tiehi, since the
setting has no reset. Its CLK goes to ``clock_leaf_679_2``, an ungated
ring_clk leaf of seven loads, 103.1 um away. Of the 33 groups with a free
ring_clk leaf within 150 um, three lie within 140 um of shadow_overrun_clear:
spare_09_07 (100.7 um, leaf 103.1 um), spare_08_06 (115 um) and
spare_07_07 (136 um, leaf 36 um). The rule takes the nearest group, and
the leaf's distance is paid in the register's clock wire. The load term's
o21ai is 199 um from spare_09_07 and takes group spare_10_08. Two groups
are used and 173 stay complete. The change connects 24 pins on 20 nets.

The new register stays off the scan chains, with SCD and SCE on the group's
tielo. Stitching it would cut a chain in shift mode across ring_clk's
leaf, with no cell to mend a hold miss, and the block's worst shift hold
slack is 17 ps at the fast corner. Left off, the register captures its hold mux in shift mode and
is clocked from the ring clock mux like the other ring registers. The
stuck-at faults that need it as a scan cell (its own pins, the hold mux,
and the branches of its output into the read term and the load term, about
20) are lost to a full-scan pattern set, against about 720,000 at the pins
of the 98,085 connected logic cells: under 0.01 % of fault coverage. The
chip's patterns must treat it as a non-scan cell. The scan check lists it
by name and fails if it appears on a chain or its SCE is not tied.

Next base release
~~~~~~~~~~~~~~~~~

Three findings of releases 1.3 and 1.4 bear on the next base-layer release.

* Placement seeds 2 and 6 overflow where the lane 0 map channel's wires
  leave through its exit, at the horizontal gcell edges on x = 864 um
  between y = 1375 and 1455 um. Each of these edges holds 27 tracks (29
  in two rows) on Metal3 and Metal5, after the TopMetal1 strap at
  x = 865.36 um has dropped a via stack in every row there, which takes
  1 Metal3 and 3 Metal5 tracks. Every seed fills at least two of the 11
  rows to the last track, and seeds 2 and 6 need one more (28 of 27) in
  three and two rows. On seed 2, 302 nets cross these rows: 63 carry read
  data out of the channel, 99 go into it, and 126 pass through with
  neither end in it, 77 of them BIST write-data and bit-mask chains from
  ``u_bist`` to lane 1's SRAMs whose repeaters the repair placed in lane
  0's channel. The next base release should keep the exit clear of the
  strap's via stacks, which gives back 4 tracks a row (31 against the
  highest use of 30 on any seed), and keep the BIST write-data chains to
  lane 1 out of lane 0's channel. The figures are from the global routes
  of seeds 2 to 6 on release 1.3's sources (runs spseeds-11 and exit-1,
  record ``runs/saturated_clear.rst``, section Exit of the lane 0 channel).
* Only 33 of the 175 groups have a free ungated ring_clk leaf within
  150 um, and release 1.4's register hangs 103 um from its leaf, which
  moved the leaf's eight sinks 36 ps later and their slew from 0.148 to
  0.191 ns at the slow corner (make eco-register-clock). The next base
  release should leave a free load on each ring_clk leaf near the ring
  units, or give each spare group near them a leaf of its own.
* Sign-off counts the ID partner ties, whose outputs release 1.3 left
  open, as cells added once they drive, and the ties they replace as
  removed. The next base release should give every partner tie's output a
  net of its own, so that a bit's move changes only connections.

Release 1.5
-----------

Release 1.5 is a full-layer revision with release 1.4's function, built
from RTL that now carries CONTROL bit 2 itself. The ID is 0x5F30 + LANES
(0x5F32). The outline, pins and pin order are release 1.4's, and the
layout answers the three findings above together with the margins that
release 1.3 lost.

Function and scan
~~~~~~~~~~~~~~~~~

The RTL holds ``shadow_saturated_clear`` in the ring control node and the
wider clear term of ``saturated_clear_q`` in frame control, as release
1.4's patch wrote them. The new register is swapped and stitched like any
other, so 14,058 flops fill the 8 chains with 1,757 or 1,758 each, and no
register of the design is left off a chain.

Lane 0 channel exit
~~~~~~~~~~~~~~~~~~~

Both causes of the exit's crowding are removed at the floorplan and at
the first repair.

* The TopMetal1 strap at x = 865.36 um keeps its wire over the exit, but
  its via stacks, with pdngen's Metal5 patches under them, are taken out
  within 15 um of each grating SRAM's inner edge, between that lane's two
  SRAMs. The window is found from the SRAM instances. On lane 0 that
  removes 12 stacks, and each exit row goes from 27 to 31 tracks (29 to 33
  in two rows). Removing only the vias left the patches blocking 3 Metal5
  tracks a row. The strap stays joined to the rails by its stacks above
  and below the window, and lane 1's window holds none.
* The BIST registers stand at the west edge beside the BIST pins, and each
  write-data, bit-mask, address and enable register drives the BIST pins of
  two or four SRAMs directly. The first repair built one buffer tree per
  bit along lane 0's SRAM pins, through the channel and out of its exit to
  lane 1, which put 93 repeaters into the channel in release 1.3. Ahead of
  that repair, each of the 139 BIST nets that reach both lanes now gets a
  branch for lane 1: a buf_4 beside the register drives a second buf_4
  south of lane 0's SRAMs and midway between the two lanes, which drives
  lane 1's pins. Both are dont_touch, so the repair keeps the branch point
  and buffers the two halves apart. With the far buffers just past lane
  0's exit, their trunks turned north in the column beside lane 0's SRAMs,
  where a strap's via stacks and lane 0's own nets already fill Metal4,
  and two seeds overflowed there by a track.

``make exit-edges`` gives each placement seed's use of the exit rows
against their capacity, layer by layer, and fails on overflow.

Spare cells
~~~~~~~~~~~

The mix, count, pitch and reach stay as in release 1.3. Two things
change.

* Each partner tie drives a net of its own (``spare_id_N_net``), with no
  other pin on it. The netlist then holds the partner from the start, and
  a later move of an ID bit connects the read net to the other tie and
  changes no cell count. The rehearsal (``make id-rehearsal``) moves ID bit
  4 on a copy of the final layout and runs sign-off's frozen and goals
  checks on it, against the release as the start.
* The 66 spare groups nearest the ring units, leaving out those in the
  map channels, get a ring_clk leaf within 120 um. One leaf serves up to
  four groups and clocks the register of one of them, so it carries one
  load and has seven free. A change that needs a ring register there
  takes that register, or another on the same leaf, and the leaf's
  arrival hardly moves, where release 1.4's register hung 103 um from its
  leaf and moved that leaf's sinks 36 ps later. Up to eight leaves share
  a local buffer, which hangs on a buf_4 root beside a ring distributor.
  The leaves are built after the core_clk tree is padded and are
  legalized alone, since built earlier they moved core_clk cells and
  changed which local trees got pads (spread 0.341 ns against 0.200 ns).
  The clocked spare registers stay in reset with their data and scan
  inputs tied, so their outputs do not switch. The leaves' cost in power
  and insertion is given in the run record of release 1.5.

Margins
~~~~~~~

The routed repairs extract the wires with less resistance than sign-off
does. Sign-off counts each via at the technology LEF's 20 ohm and the
double-width clock trunks at the single-width sheet resistance, and on
release 1.3 read the trunk branch into the west lane at 2,093 ohm where
the repair read 587 ohm. Release 1.3's worst setup path therefore read
0.10 ns better in the flow than at sign-off, and its worst shift-mode hold
path 0.10 ns better. The repair saw release 1.3's worst setup path
(``u_frame.route_q[7]`` to ``u_slots.g_slot[13].word_q[28]``) as met and
left its last o21ai driving 174 um of wire.

* The gap was measured endpoint by endpoint, flow against sign-off
  (``scripts/margin_gaps.py``, record ``runs/margins.rst``). Among the
  endpoints that the repair leaves near its target, the largest setup gap
  was 0.125 ns, so setup after routing is repaired to 0.53 ns, the target
  of 0.40 ns plus that gap. The placement-stage repair keeps 0.35 ns.
* In shift mode, core_clk also clocks the ring registers, through the ring
  clock mux and the short ring tree, and the paths from ring registers into
  core registers become same-clock paths whose capture runs down the long
  core trunks. Their hold gap reached 0.105 ns, against 0.057 ns on every
  other path. The shift-mode repair therefore asks these paths alone for
  a minimum delay of 0.11 ns more, and the ECO stage, which routes every
  net again, checks and repairs shift-mode hold once more after it.

Power report
~~~~~~~~~~~~

The flow's power report reads 23.66 mW on release 1.3's layout against
sign-off's 29.19 mW, 18.9 % low, with the registers' internal power at
60 % of sign-off's. Activity, corner and parasitics are the same in both,
and every group but the registers agrees within 1 %. The scan register's
clock pin has seven internal power groups with a condition and one
without. The place-and-route tool's timer uses the one without a condition
only for the states that no condition covers, which is the usual reading
of the library, and sign-off's timer adds it in full on top of the
others, which doubles each register's clock pin power. The tool has no
setting for this, and running the report in sign-off's own timer on
sign-off's activity and parasitics would copy sign-off's power check, so
the target of agreeing within 10 % is not met. The report keeps the
tool's total and groups sign-off's own per-instance figures beside it.
Sign-off's reading is the higher, so the power limit is judged on the safe
side.

Speed grade
-----------

Release 1.6 adds a 140 MHz grade of release 1.5's function for the faster
stage controller. core_clk runs at 7.14 ns, one frame still takes 8 cycles
(17.5 M frames/s), and latency in cycles, the outline, the pins and their
order, the function and the ID (0x5F32) stay as in release 1.5. One layout
is built under the 140 MHz constraints and is signed off at both grades.

Budgets
~~~~~~~

The neighbours keep their share of each cycle, so every port budget scales
with the period. The setup uncertainty stays at 3 % of the period, and the
ring and scan ports keep their own clocks.

.. list-table::
   :header-rows: 1

   * - Interface
     - Share
     - 117.5 MHz
     - 140 MHz
     - Inside the block at 140 MHz
   * - sns_data, sns_strobe
     - 45 % in
     - 3.83 ns
     - 3.22 ns
     - 3.706 ns
   * - fus_*
     - 40 % out
     - 3.40 ns
     - 2.86 ns
     - 4.066 ns
   * - act_in, act_out
     - 50 % in and out
     - 4.26 ns
     - 3.58 ns
     - 3.346 ns
   * - bist_*
     - 50 % in and out
     - 4.26 ns
     - 3.58 ns
     - 3.346 ns
   * - setup uncertainty
     - 3 %
     - 0.2553 ns
     - 0.2142 ns
     -

Each share is rounded to the harder side (3.213 to 3.22 ns of outside
delay). The crossing and reset bounds of one core period become 7.14 ns.
A single table in the constraints holds both grades, and the variable
``SFU_GRADE`` selects one. The flow builds with 140, and each sign-off
configuration names its grade in its modes, so a grade left in the
environment cannot reach the other configuration.

Every core path gains 8.51 - 7.14 - (0.2553 - 0.2142) = 1.33 ns at 117.5
MHz, every port path on core_clk at least 0.64 ns (the actuator and BIST
ports), and the ring ports are timed alike at both grades against their
own 50 ns clock. A layout with 0.10 ns of setup
slack at 140 MHz therefore has more than the 0.40 ns that the 117.5 MHz
goal asks for. Hold checks do not depend on the period, since the hold
uncertainty and the minimum port delays are the same at both grades, with
one exception: scan_in's minimum delay in functional mode is 0.2 % of the
period (0.014 ns at 140 MHz, 0.017 ns at 117.5 MHz).

SRAM read path
~~~~~~~~~~~~~~

The read path sets the cycle at this grade too. Clock to A_DOUT is 6.89 ns
with the late derate, which leaves

    7.14 - 0.214 - 6.89 = 0.04 ns

for the wire to the read register and its setup (0.38 to 0.43 ns for the
scan flop at the slow corner). Release 1.5 clocked the SRAMs 0.395 to
0.440 ns ahead of the registers, and its layout read +0.095 ns on this path
at 7.14 ns. The SRAM clock taps now aim at 0.70 ns early, within 0.50 to
1.40 ns, and the feed buffer that carries each tap's wire from the tree
net is a buf_16. The inputs pay for it: on release 1.5's layout at 7.14 ns
the SRAM data inputs had 4.1 ns of setup slack and the BIST enables 2.79
ns, so about 1.8 ns stays at 1.40 ns early, and an earlier SRAM clock only
widens their hold slack. The lead is judged at the clock-tree stage
against the mean of all registers, and sign-off read it 0.31 to 0.37 ns
smaller on the routed layouts, so the window's floor of 0.50 ns still
meets the 0.10 ns goal on the read path but not the routed repair's aim.

Logic depth
~~~~~~~~~~~

Release 1.5's layout timed at 7.14 ns failed 337 endpoints, worst -0.70 ns,
in four classes: the route register into the network and the slot
register, each lane's pipeline (interpolation, filter, handover), and the
core reset. Most of the lane paths were sized for 8.51 ns only, since that
repair stopped at its +0.53 ns aim, and a repair at 7.14 ns meets them on
release 1.5's RTL with the interpolation at +0.55 ns.

* Each route bit of ``u_frame`` selects one exchange cell of the Benes
  network, 104 mux selects across 52-bit words, and that load and its
  wire set the worst path (``route_q[7]`` to ``u_slots.g_slot[10]``,
  -0.70 ns). After a repair at 7.14 ns it is still the worst class, at
  +0.16 ns. Four equal copies of the route register, each selecting 13
  bits of every cell, gained only 0.02 ns in layout, for 168 flops, and
  that layout's power at 117.5 MHz read 30.17 mW against the 30.0 mW goal,
  so the release keeps one route register.
* The first interpolation (B0 to B1) and the second (B1 to B2) each hold a
  16 x 9 signed product pair, its sum and the rounding, while C1 (a
  three-term add) and C2 (the magnitude) are shallow. Ending both
  interpolations in carry-save form and moving the sums one stage down
  keeps the latency and the results, but balanced alone the longest stage
  came down only from 4.15 to 3.99 ns in synthesis estimates, for 144 more
  flops, and the layout overflowed at lane 0's channel exit. The release
  keeps release 1.5's interpolation stages, so release 1.6 has release
  1.5's RTL, and the repair at 7.14 ns sizes its deep paths.

Reset distribution
~~~~~~~~~~~~~~~~~~

The core reset clears about 3,400 registers across the die. Left to the
repair, the net behind the synchronizer's bypass mux became a string of
16 slew buffers, and lane 0's SRAM wrapper registers saw the release 7.0 ns
after the edge, -0.63 ns of recovery at 7.14 ns. The flow now builds a
tree before the first repair. The clears are halved along the wider side
of their box until each group holds at most 8 (the library's fanout
limit), each group gets a buf_4 at its centre, the buffers are grouped the
same way, and a buf_16 root at the centre of the top level is driven by
the mux. That gives 4 levels of buffers and 585 buffers in all for 3,429
clears. The tree's cells are kept from the repairs, which otherwise sized
the root and leaves down and strung their own buffers behind it; the
repairs still buffer the tree's long nets.

Repair aims
~~~~~~~~~~~

The routed setup repair aims at the 140 MHz goal of 0.10 ns plus the flow's
largest setup gap against sign-off among the endpoints near the aim. That
gap was 0.125 ns on release 1.3's layout and 0.108 ns on the first 140 MHz
layout with the reset tree and the early SRAM clocks
(``scripts/margin_gaps.py``), so the aim is 0.23 ns. The placement-stage
aim stays at 0.35 ns. Hold margins do not change with the period; the
shift-mode crossing margin of 0.11 ns still covers the ring-to-core gap
(0.086 ns on that layout).

Shift-mode crossings
~~~~~~~~~~~~~~~~~~~~

In shift mode the ring registers run on core_clk through the ring tree.
About 1,300 paths go from a ring register straight into a core register
(the active configuration) and about 70 the other way, and with the ring
tree balanced to core_clk's mean the routed hold repair put 1.7 buffers on
each of the first kind. The ring tree is now padded until its mean runs at
least 0.12 ns behind core_clk's, which moves that hold onto the 70 paths
the other way. The ring clock's latency does not reach any functional
check, since its ports count from its own mean and every crossing bound
ignores latency.

Power
~~~~~

Sign-off takes power, and the static IR drop at that power, over the
workload's sustained full-rate traffic, the first 150 frames, which the
testbench marks with the FIGURE lines ``sustained_start_ns`` and
``sustained_end_ns``. The whole workload run is mostly set-up (reset, 192
map writes, the configuration and the first commit), in which only the
clocks and the ring move, so its average is not the figure to plan supply
for.

The goals were first set over the whole run: 30.0 mW at 117.5 MHz, from
the clock-tree and register power that release 1.2 recovered, and 35.7 mW
at 140 MHz. Dynamic power scales with the clock and leakage does not, so
with P = L + D at 117.5 MHz, P = L + 1.19 D at 140 MHz, which is at most
1.19 P; 35.7 mW is 30.0 mW times 140/117.5 (35.745 mW), rounded down. We
carry each goal over to the window at release 1.6's own ratio of window to
whole-run power on the same layout and workload (run pw-x2w against
release-1.6):

.. list-table::
   :header-rows: 1

   * - Grade
     - Whole run (mW)
     - Window (mW)
     - Ratio
     - Whole-run goal (mW)
     - Window goal (mW)
   * - 117.5 MHz
     - 29.49
     - 131.94
     - 4.474
     - 30.0
     - 134.2
   * - 140 MHz
     - 33.95
     - 157.17
     - 4.630
     - 35.7
     - 165.2

The window goals are rounded down and keep release 1.6's margin against
the whole-run goals (1.7 % and 5.2 %). Each grade's power is measured by
sign-off against its own goal.

The static IR-drop limit of 3 % per rail is shared with the chip grid,
since the two drops add. We give the block's grid 1 % at the window's
power, in both blocks, and the chip grid the other 2 % at the block's
TopMetal1 straps. Sign-off measures the block's share with ideal supplies
on those straps.

Four-lane derivative
--------------------

``leucite_sfu_x4`` is the unit at LANES = 4, the other lane count that the
specification accepts, for a stage controller that wants frames twice as
often. It takes a 16-channel frame every 4 cycles (29.4 M frames/s at 117.5
MHz) in four lanes of four slots, with eight SRAMs. It is a block of its own
beside the two-lane block, which stays as released in 1.6. Clocks, resets,
modes, port budgets, scan and layer rules are the two-lane block's. Its
ports, ID, slot assignment and BIST read latency are in the interface and
behaviour document.

The derivative's top contains ``leucite_sfu`` at LANES = 4 as ``u_sfu`` and
no logic of its own, so the RTL stays one set of modules. A change that the
derivative needs inside a shared module is generated on LANES, and the
two-lane block's synthesized netlist must stay exactly as released.

The derivative has its own sign-off configuration and limits. It uses the
two-lane block's constraint files, where the variable ``SFU_LANES``, 4 in
the derivative's modes, selects what depends on the lane count, next to
``SFU_GRADE`` at 117.5. It builds into ``build/x4``, so the two blocks'
databases stand side by side. The testbench is the two-lane block's,
with the define ``SFU_LANES=4`` in the derivative's design file.

Four-cycle loops
~~~~~~~~~~~~~~~~

A slot comes back to the same stage every FRAME cycles. Every per-slot and
per-pair state must therefore be written before the same slot reads it one
frame later, and the drift ratio before it is read two frames later. The
released lane was staged for 8-cycle frames, so we took each state's read
and write stage from the lane RTL.

Cycles count from the cycle in which the slot is in stage E, with the stage
numbers of ``sfu_lane`` (E 0, D1 1, D2 2, X 3, A 4, M1 5, M2 6, B0 to B2 7
to 9, C1 10, C2 11, R1 12, R2 and F1 13, F2 14, F3 15, F4 16, F5 17, H1 18, H2 19,
H3 20, O 21). A pair's state counts from its even slot, and the odd slot
is one cycle behind. A state read in cycle r and written at the clock edge
that ends cycle w is seen by the next frame's read when the frame period is
at least w - r + 1 cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 8 18 18 13 13

   * - State
     - Per
     - Read (cycle)
     - Written (cycle)
     - Shortest period
     - At 4 cycles
   * - previous position, last tag, history bit
     - slot
     - E (0)
     - E (0)
     - 1
     - closed
   * - partner's tag and history, for the pair flags
     - pair
     - E of the even slot (0)
     - E of the odd slot (1)
     - 2
     - closed
   * - filter state s
     - pair
     - F2 of the odd slot (15)
     - F4 of the odd slot (17)
     - 3
     - closed
   * - handover offset, ramp length and weight
     - slot
     - F5 (17)
     - H1 (18)
     - 2
     - closed
   * - last fused output
     - slot
     - F4 (16)
     - O (21)
     - 6
     - open
   * - drift ratio q, applied two frames later
     - pair
     - C2 of the even slot (11)
     - H1 of the odd slot (19)
     - 5 (9 over two frames)
     - open
   * - reseed of the pair's last frame, for the ratio
     - pair
     - C2 of the even slot (11)
     - H1 of the odd slot (19)
     - 9
     - open

Four states close within 4 cycles as they are. The other three need a
change at LANES = 4, and none of the changes adds a stage.

Drift ratio. Frame n's even slot reads the ratio in C2, and frame n-2's odd
slot writes its ratio step in H1. At 4-cycle frames both happen in the same
cycle. The read takes the last register when a write is under way and the
second-last register otherwise, which is right for frames 8 or more cycles
apart. At 4 cycles it returns q from frame n-3 where the model uses q from
frame n-2, and at 5 to 7 cycles it takes the second-last register, also q
from frame n-3. A reseed in frame n-1 reaches the ratio registers only with
that frame's ratio step, after frame n's read, so frame n applies a ratio
from before the reseed. At LANES = 4 we close it as follows.

* A per-pair count of the frames that have passed C2 without their ratio
  step written selects the source. With two outstanding, frame n-2's step
  is being written in the read cycle, and the read takes the value being
  written. With one it takes the last register, and with none the
  second-last.
* A per-pair flag, written as the even slot leaves C2, records whether that
  frame was a reseed frame. Frame n applies 0 when the flag is set, at any
  strobe spacing.

At two lanes the count never reaches two and the flag repeats what the
registers already hold, so the logic is generated only at four lanes.

Last fused output. A handover takes its offset against the slot's last
output, read in F4, and the slot's output is written in O, 6 cycles later.
With frames 4 or 5 cycles apart, frame n reads the output of frame n-2,
and a slot whose source changes in two consecutive frames takes its second
offset against an older output. At LANES = 4 the read moves to H1, where
the offset is captured. Frame n-1's output is then in its register when
frame n reaches H1, at any spacing of 4 cycles or more. F5 still forms
the new position from the filter's operands, and H1 subtracts it from the
selected last output. H1 holds only selects today, so the 45-bit
subtraction fits there. At two lanes the read stays in F4.

The model at LANES = 4 decides what is right. The testbench has a case at
full rate for every loop in which the same slot's, or pair's, source
changes in consecutive frames, and the drift ratio cases run at strobe
spacings of 4 to 9 cycles with a reseed in the frame before.

Latency
~~~~~~~

Slot i of a lane enters stage E in cycle 2 + i, so the last of four slots
enters in cycle 5. With the lane's 22 stages the last output is in cycle
27, against the limit of 32. The testbench measures it at four lanes.

Size
~~~~

The estimate starts from the two-lane block's first synthesis by unit (run
synth-1). About half of a lane's 4,206 flops hold per-slot and per-pair
state and its active settings. They go with the slots and halve at four
slots a lane, together with the selects that read them, while the datapath
(the multipliers and interpolations) stays per lane. That takes about
2,300 cells out of a lane. The ring lane node is mostly per-slot shadow
registers and halves too, while the SRAM wrappers and the map access stay.
The lane pipelining added after synth-1 comes on top for each lane.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Cells
     - Two-lane block
     - Four-lane plan
   * - Lane (``sfu_lane``), each
     - 29,282
     - 27,000
   * - SRAM wrappers, map access and ring lane node, each lane
     - 2,225
     - 1,600
   * - Lane pipelining after synth-1, each lane
     - 1,888
     - 1,900
   * - Shared units (network, slot and capture registers, ring control,
       route and map nodes, BIST port, actuator, frame control, top)
     - 15,243
     - 15,300
   * - Total
     - 82,033
     - 137,300

The two-lane column adds up to the release netlist's 82,082 cells within
0.1 %. The shared units gain the wider BIST select and the bist_dout
register. The loop fixes add a few hundred cells a lane, and we plan
140,000 synthesized cells, the figure that the derivative's limits carry.
The derivative's first synthesis by unit replaces the four-lane column, and
the planned size, the outline and the actuator half-length follow it.

The first synthesis (run synth-x4-1, the RTL before the loop fixes) gave
138,836 cells, and the RTL with the loop fixes and the bist_dout register
(synth-x4-2) 139,653. Cells by unit are in ``runs/x4_first_pass.rst``.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Cells
     - Plan
     - synth-x4-1
     - synth-x4-2
   * - Lane (``sfu_lane``) with its pipelining, each
     - 28,900
     - 28,912
     - 29,128
   * - SRAM wrappers, map access and ring lane node, each lane
     - 1,600
     - 1,569
     - 1,578
   * - Shared units and top
     - 15,300
     - 16,913
     - 16,832
   * - Total
     - 140,000
     - 138,836
     - 139,653

The lanes and their wrappers came within 0.1 % of the plan. The shared
units are 1,600 cells over it, most of them port and fanout buffers at the
top level (2,140 cells in synth-x4-1). The planned size is now 139,653 cells. The derivative's limits
keep the estimate of 140,000, 0.2 % above it.

Outline
~~~~~~~

The outline follows the two-lane block's rule (section Floorplan): a die of
1.6:1 with the long edges north and south, the core 20 um inside it, and
46 % utilization at the first placement with scan flops in. The eight SRAMs
cover 919,290 um2.

For the cell area we take the two-lane release netlist with every flop
counted as its scan twin. Its shared units cover 278,600 um2 and each lane
with its wrappers, ring node and pipelining 634,400 um2. A four-lane lane
has 0.913 of those cells, so about 579,400 um2, and the loop fixes and the
BIST register add about 26,000 um2:

    cell area = 4 x 579,400 + 278,600 + 26,000 = 2,622,200 um2

    core area = (2,622,200 + 919,290) / 0.46 = 7,698,900 um2

With the die width W, (W - 40) x (W / 1.6 - 40) is the core area, so W is
3,562 um. The die is about 3,560 x 2,225 um (7.93 mm2) and the core about
3,520 x 2,185 um.

The flops that the smaller slot state saves are larger than the average
cell, so scaling by cell count is on the safe side. Counted at their own
area they would leave 2.43 mm2 of cells and a die of about 3,470 x 2,170 um.

The first synthesis has 2,407,713 um2 of cells with every flop counted as
its scan twin, so the core needs (2,407,713 + 919,290) / 0.46 = 7,232,615
um2 and W is 3,453.8 um. The derivative's outline is therefore a die of
3,453.60 x 2,158.38 um (7.454 mm2, on the placement grid) with a core of
3,413.28 x 2,113.02 um. The RTL with the loop fixes has 2,400,943 um2 of
cells, which would give 3,450.4 um, and the outline stays at the first
synthesis's. The outline is fixed at the RTL freeze (below) and then joins
the derivative's limits as a die-area ceiling. The actuator halves are
about 1,700 um.

Floorplan
~~~~~~~~~

::

                        north: fus_* pins, centre
    +-------------------+--------------------------------+-------------------+
    | L0 grating (R0)   |  output registers of lanes     |   L1 grating (MY) |
    | L0 mirror (MX)    |  0 to 3                        |   L1 mirror (MXY) |
    | lane 0            |  lane 0              lane 1    |            lane 1 |
    |==== actuator channel: act_in -> register bank (centre) -> act_out =====|
    | ring, BIST,       |  lane 2              lane 3    |                   |
    | lane 2            |         slot register          |            lane 3 |
    | L2 mirror (R0)    |         Benes network          |   L3 mirror (MY)  |
    | L2 grating (MX)   |         capture band           |   L3 grating (MXY)|
    +-------------------+--------------------------------+-------------------+
              south: sns_* pins in channel order, between the south pairs

* Each corner holds one lane's SRAM pair, built as in the two-lane block.
  The grating map lies against the north or south edge and the mirror map
  inside it, with both pin edges facing one map channel of about 100 um. The
  north pairs keep the two-lane orientations, and the south pairs are their
  mirror images about the horizontal centre line. A pair with its halos is
  about 815 x 512 um.
* Each lane takes the quadrant beside its pair. A quadrant's core outside
  the actuator channel is about 1,760 x 1,030 um, and without its SRAM pair
  about 1.40 mm2. A lane needs about 0.89 mm2 at 65 % density, and each
  south quadrant also holds half the centre column (about 0.16 mm2).
* All four lanes' output registers stand against the north edge in the
  centre gap. Lanes 2 and 3 send their H3 results north across the
  actuator channel on Metal2 and Metal4, a register-to-register path of a
  full cycle.
* The actuator channel crosses the middle as in the two-lane block, about
  120 um high, with its register bank at the centre.
* The 769 sensor pins are centred on the south edge. At 1.92 um they take
  1,476 um of the 1,921 um between the south pairs' halos, with the capture
  band, the network column and the slot register above them.
* The 196 fus_* pins take 376 um at the north centre.
* The ring and BIST pins stay on the west edge beside the actuator pins.
  BIST now reaches eight macros, the east ones about 4,300 um of wire from
  the BIST pins. The two-lane block takes bist_dout from the read registers
  at the macros through the select, which met its budget with about 0.1 ns
  to spare over about 3,050 um. Over 4,300 um and an 8:1 select it would
  take about 5.2 to 5.5 ns against 4.00 ns (leucite-SFU design review, row
  X3), so at four lanes the selected word is registered at the west edge,
  one cycle later.

Actuator buffering
~~~~~~~~~~~~~~~~~~

Each actuator half is about 1,780 um (1,190 um in the two-lane block) and
has 4.00 ns inside the block (section Port budgets). From the kit figures
(section Clock tree), a sg13g2_buf_4 drives about 1.24 kOhm, a quarter of
the buf_16's 0.31 kOhm, with about 0.15 ns of its own delay, and its input
is 3.5 fF. A stage of one buffer and a wire of length s on a layer with r
and c per um takes

    t = 0.15 ns + 1.24 kOhm x (c s + 3.5 fF) + 0.38 r c s^2 + 0.69 r s x 3.5 fF

and its far end sees a slew of about 2.2 x 1.24 kOhm x (c s + 3.5 fF) + r c
s^2. We keep that slew under 0.3 ns at the slow corner, which sets the
spacing. Metal3 (1.54 Ohm/um and 0.18 fF/um in the platform's wire RC) then
takes a buffer every 445 um, and Metal5 every 890 um.

.. list-table::
   :header-rows: 1

   * - Half of 1,780 um
     - Drivers
     - Stage
     - Wire delay
   * - Metal3
     - port buffer and 3 repeaters, 445 um apart
     - 0.28 ns
     - 1.13 ns
   * - Metal5
     - port buffer and 1 repeater, 890 um apart
     - 0.27 ns
     - 0.54 ns

The two-lane block's worst actuator path took 2.89 ns of its 4.00 ns (run
release-1.6 at 117.5 MHz, ``act_in[78]`` to ``u_act``, +1.110 ns), where the
same sum over three Metal3 stages of 397 um gives 0.80 ns and the register
adds 0.43 ns of setup. The rest went to the chains that the repair built in
the partly blocked channel, the pin wire and the bank's clock arrival. If
all of it but the setup grew with length, the derivative's path would take
(2.89 - 0.43) x 1,780 / 1,190 + 0.43 = 4.11 ns, over the budget.

We therefore do not leave the bus to the repair. The floorplan places a
chain of buf_4 along every bit's track at the spacing above, before the
first repair, and keeps it from the repair as the BIST branch buffers are.
With the bits split evenly between Metal3 and Metal5 that is 96 x 3 + 96 x 1
= 384 repeaters a half. The Metal3 half then takes 1.13 ns, 1.19 ns with the
5 % derate and 1.62 ns with the setup, which leaves about 2.4 ns for the
pin wire, the bank's clock arrival and detours. The east half is the same
with the register's clock to output in place of the setup.

The first layouts left the bus to the repair, with the bank fixed at the
die centre. In x4-pass-1 (``runs/x4_first_pass.rst``) sign-off's worst
output path is act_out[26] at +1.137 ns, and no input path is below the
block's worst setup slack of +0.410 ns. The fixed repeater chains are
therefore not built, and stay the remedy should a later layout lose that
margin.

Flow
~~~~

``make SFU_LANES=4`` builds every target of the derivative from its design
file into ``build/x4``, and ``make x4-signoff`` builds it from the RTL to
GDS and runs sign-off. The layout scripts loop over LANES: the south pairs
are mirror images of the north ones, and each pair's map channel, mouth,
exit and spare keep-out are taken from the side its pins face. Instance
names carry the prefix ``u_sfu.`` of the derivative's top, and the BIST
inputs get a kept branch to each east lane, as lane 1 has in the two-lane
block. Each of these was checked on the derivative's floorplan with the
floorplan check of four lanes.

The ECO stage lifts the partial blockages of the channels, mouths and
exits before its routed repair, and the repair's buffers are legalized
into them. In the derivative the spare plan therefore takes a second pass
after the two-lane plan's groups are placed, which samples the reach over
those areas too and gives a spot inside a mouth or exit a group of its
own inside it (``SPARE_SPARSE_AREAS``). A mouth beside a mirror SRAM is
about 353 x 221 um and takes three or four groups to bring every point
within the plan's 135 um, and the strip under the mirror's inner corner
one or two. ``make SFU_LANES=4 check-spare-sites`` holds every site of
the rows outside the SRAMs and their halos to the reach in the spares DEF,
whatever the placement later puts there.

For the global placement each lane, with its SRAM wrappers, map access and
ring lane node, is fenced into the quadrant of its SRAM pair, and the
fences are lifted before legalization. The lanes' delay stages (E, D1 and
D2) stay out of the fences. Each lane's delay stages read 688 of the 832
slot-word bits and send 89 bits on, so they belong by the slot register in
the centre column, as in the two-lane block. Fenced with their lanes, they
stood up to 1,000 um from it, and every one of the worst routed paths ran
into stage E.

The centre column then carries the slot words of all four lanes upward
from the slot register. With the two-lane block's routing reserve, its
overflow lay on the TopMetal1 strap columns, where each rail's via stack
is as wide as the strap (2.2 um) and closes about five vertical tracks of
Metal2 and Metal4 in every other row. We made two changes to the
derivative's grid (run x4-place-2).

* The rail via stacks have two columns of cuts instead of five, which gave
  the global router 2.6 % more Metal2 and 3.5 % more Metal4. A stack then
  has 42 Ohm in place of 18 Ohm (20 Ohm a Via1 to Via4 cut, 4 Ohm a TopVia1
  cut).
* Between the slot register and the actuator channel (x 1,540 to 2,010 um,
  y 690 to 1,015 um), where the delay stages stand, the 559 stacks are
  left out. The rails there are fed along Metal1 from the nearest straps
  of their net outside the box, 529 um apart for VDD and 605 um for VSS.

At x4-pass-1's 35.27 mW the rails carry about 31 nA per um on average.
With twice that in the box, a rail of 0.307 Ohm per um sagging over 605 um
drops 60 nA/um x 0.307 Ohm/um x (605 um)^2 / 8 = 0.84 mV, and the extra
24 Ohm of a stack adds under 0.1 mV at its average 2.7 uA. Both are small
against the 3 % (36 mV) limit and x4-pass-1's 3.72 mV, but sign-off's IR
check has not been run on this grid.

Power
~~~~~

The specification gives the derivative no power target, so we budget it
from the two-lane block's sign-off power on the testbench workload. Both
are judged over the workload's sustained full-rate traffic, which the
testbench marks with the FIGURE lines ``sustained_start_ns`` and
``sustained_end_ns``: the first 150 frames, from the first output to one
frame after the last strobe. The workload run spends most of its time on
set-up before the first frame (reset, 384 map writes at four lanes and 192
at two, the configuration and the first commit), with only the clocks and
the ring moving. The window covers 3.8 % of the two-lane run and 0.8 % of
the four-lane run.

The first budget (53.1 mW) scaled release 1.6's 29.49 mW, which sign-off
averages over the whole run, and so mostly over set-up. Over the window,
release 1.6's layout reads 131.94 mW at 117.5 MHz and 157.17 mW at 140 MHz
(run pw-x2w at 1ae900b). Every group is switching power
(leakage is 0.02 mW), and each is scaled whole by how much more it
switches at four lanes:

* Registers: the lane pipelines, each busy every cycle, go from two to
  four, and the capture and slot registers and the slot state load twice
  as often. The actuator, frame control and the ring, BIST and
  configuration registers stay. The registers clocked in a cycle go from
  about 6,600 to 13,000, a scale of 1.95.
* Clock-tree buffers: the local trees and leaves (4.33 of the 7.65 mW of
  the clock group at release 1.6) switch with the registers clocked in a
  cycle, 1.95, and the upper tree with the register count, 1.44, so the
  group scales by 1.73.
* Data buffers and logic switch with the lane count and the frame rate,
  2.0. The longer actuator halves and the wires from the slot register to
  the lanes add buffers, which this scale does not count.
* Clock gates follow the register count, 1.44.
* The eight SRAMs are each read once a cycle, as the four are at two lanes,
  so the accesses a second double.

.. list-table::
   :header-rows: 1
   :widths: 28 18 12 18 24

   * - Group (sign-off's instances)
     - Release 1.6, window (mW)
     - Scale
     - Budget (mW)
     - Derivative, window (mW)
   * - Registers
     - 55.29
     - 1.95
     - 107.8
     - 101.36
   * - Clock-tree buffers
     - 17.41
     - 1.73
     - 30.1
     - 31.74
   * - Data buffers
     - 9.88
     - 2.0
     - 19.8
     - 22.11
   * - Logic
     - 22.68
     - 2.0
     - 45.4
     - 44.36
   * - Clock gates
     - 1.94
     - 1.44
     - 2.8
     - 2.90
   * - SRAMs
     - 24.71
     - 2.0
     - 49.4
     - 49.42
   * - Spare cells
     - 0.02
     - 2.0
     - 0.05
     - 0.06
   * - Total
     - 131.94
     -
     - 255.3
     - 251.95

The last column is the derivative's fenced layout before the clock-tree
changes of the closure (run pw-x4w, ``signoff --only power`` and ``make
SFU_LANES=4 power-report`` at 1ae900b), grouped by
``scripts/power_groups.py``. The registers come out 6 % under their scale,
because a four-lane lane has 4,007 registers against 5,155. The data
buffers come out 12 % over it, for the buffers that the scale leaves out.
Every other group is within 5 %. The derivative's configuration holds the
sign-off power over the window to the budget of 255.3 mW, and release
x4-1.0 reads 250.62 mW (run rel-x4-1).

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen at the RTL of 29b435e, which x4-pass-1
built and ran through sign-off. Its outline is fixed with it: a die of
3,453.60 x 2,158.38 um (7,454,181 um2) with a core of 3,413.28 x 2,113.02
um. The two-lane block's RTL and netlist are release 1.6's.
