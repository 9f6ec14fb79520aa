leucite-SFU interface and behaviour
===================================

The unit latches 16 sensor channels on a frame strobe, routes them through a
16x16 Benes network to 16 fusion slots, and runs the slots through LANES
fusion lanes. Each lane corrects and fuses one slot per cycle and presents
the fused position at the north edge. A ring on its own clock programs the
routing table, the coefficients and the maps. The actuator command bus passes
through one register stage. This document gives every port, register and
arithmetic step that verification needs. The leucite-SFU plan derives the
sizes, floorplan and clocking.

The unit is built at two lane counts from one RTL. ``leucite_sfu`` has two
lanes. The four-lane derivative ``leucite_sfu_x4`` contains the same unit at
LANES = 4 as instance ``u_sfu`` and adds no logic, so every hierarchical name
in its netlist starts with ``u_sfu.``. The frame period is
``FRAME = 16 / LANES`` core_clk cycles, and each lane serves
``SLOTS = 16 / LANES`` slots. Rules below are written in LANES, FRAME and
SLOTS and hold for both builds. The figures that differ are:

.. list-table:: Lane count
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - leucite_sfu
     - leucite_sfu_x4
   * - LANES
     - 2
     - 4
   * - FRAME (cycles) and SLOTS
     - 8
     - 4
   * - Pairs per lane
     - 4
     - 2
   * - Frames per second at 117.5 MHz
     - 14.7 M
     - 29.4 M
   * - SRAMs (a grating and a mirror map per lane)
     - 4
     - 8
   * - Latency, strobe cycle to the last slot's output
     - 31 cycles
     - 27 cycles, planned, measured by the testbench
   * - BIST read latency, access cycle to bist_dout
     - 3 cycles
     - 4 cycles

Ports
-----

All functional ports except the ring port are on core_clk.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Description
   * - core_clk
     - in
     - 1
     - Main clock, 117.5 MHz (8.51 ns). Scan shift uses it at 20 MHz.
   * - ring_clk
     - in
     - 1
     - Ring clock, 20 MHz, asynchronous to core_clk.
   * - core_rst_n
     - in
     - 1
     - Core domain reset, active low, asynchronous (see Resets).
   * - ring_rst_n
     - in
     - 1
     - Ring domain reset, active low, asynchronous.
   * - sns_data
     - in
     - 768
     - Sensor capture bus. Channel c occupies bits [48c+47:48c]: position in
       [48c+39:48c], sample-time fraction in [48c+47:48c+40].
   * - sns_strobe
     - in
     - 1
     - Frame strobe. Every cycle in which it is 1 is one strobe.
   * - fus_pos
     - out
     - 40 x LANES
     - Fused position of lane l in [40l+39:40l], two's complement, LSB 2^-6 nm.
   * - fus_slot
     - out
     - 4 x LANES
     - Slot number of lane l's output in [4l+3:4l].
   * - fus_valid
     - out
     - LANES
     - Bit l is 1 in each cycle in which lane l presents an output.
   * - fus_handover
     - out
     - 16
     - Bit s is the handover flag of slot s. It changes in the cycle in which
       slot s is output and holds until that slot's next output.
   * - act_in
     - in
     - 192
     - Actuator command bus from the motion-profile generator.
   * - act_out
     - out
     - 192
     - act_in delayed by exactly one core_clk cycle.
   * - ring_in_data
     - in
     - 48
     - Ring word, on ring_clk.
   * - ring_in_valid
     - in
     - 1
     - ring_in_data holds a word in this ring_clk cycle.
   * - ring_out_data
     - out
     - 48
     - Ring word leaving the last node.
   * - ring_out_valid
     - out
     - 1
     - ring_out_data holds a word.
   * - bist_en
     - in
     - 1
     - BIST mode request.
   * - bist_sel
     - in
     - clog2(2 x LANES)
     - SRAM selected for the access and for bist_dout: 2l for lane l's
       grating map, 2l+1 for its mirror map.
   * - bist_men, bist_wen, bist_ren
     - in
     - 1 each
     - Macro enable, write enable and read enable of the BIST access.
   * - bist_addr
     - in
     - 9
     - Word address.
   * - bist_din, bist_bm
     - in
     - 64 each
     - Write data and bit mask (1 writes the bit). A mirror map uses bits 31:0.
   * - bist_dout
     - out
     - 64
     - Read data of the last BIST read (bits 63:32 are 0 for a mirror map).
   * - bist_ready
     - out
     - 1
     - BIST mode is active and accesses are taken.
   * - scan_mode
     - in
     - 1
     - Test mode: one clock for both domains, reset synchronizers bypassed.
   * - scan_en
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate.
   * - scan_in
     - in
     - 8
     - Scan chain inputs.
   * - scan_out
     - out
     - 8
     - Scan chain outputs. Tied low in the RTL, driven once chains are
       stitched.

The ports whose width depends on LANES, and the pin counts of the north
edge and the BIST port:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Port
     - leucite_sfu
     - leucite_sfu_x4
   * - fus_pos
     - [79:0]
     - [159:0]
   * - fus_slot
     - [7:0]
     - [15:0]
   * - fus_valid
     - [1:0]
     - [3:0]
   * - fus_handover
     - [15:0]
     - [15:0]
   * - bist_sel
     - [1:0]
     - [2:0]
   * - North edge (fus_*), pins
     - 106
     - 196
   * - BIST port, pins
     - 208
     - 209

Every other port has the same name and width in both builds.

Notation
--------

All values are two's complement unless called unsigned. ``a >>> n`` is an
arithmetic right shift (floor division by 2^n). Rounding is half up:

* ``rnd(v, n) = (v + 2^(n-1)) >>> n`` for n >= 1, and ``rnd(v, 0) = v``.
* ``sat(v, w)`` clamps v to [-2^(w-1), 2^(w-1) - 1].
* ``lerp(p, q, f) = p + rnd((q - p) * f, 8)`` with f unsigned 8 bits. The
  result always lies between p and q, so it keeps the width of p and q.

Frame acceptance and capture
----------------------------

A strobe in cycle t is accepted when the unit is out of reset, the active
``run`` bit is 1, BIST mode is not active, and no strobe was accepted in
cycles t - FRAME + 1 to t. A strobe that meets the first three conditions but
not the last is dropped and sets the sticky overrun flag. Strobes while run is
0 or BIST mode is active are ignored and are not overruns. The first strobe
after reset or after run is switched on is accepted. An empty frame (see
Configuration) never starts or restarts the overrun interval.

On an accepted strobe the capture register takes sns_data at the same clock
edge. In the next cycle the network routes the captured words with the active
routing table, and the slot register loads them. Counting the strobe cycle as
cycle 0, the capture register holds the frame in cycle 1 and the slot register
from cycle 2 until the next frame loads. Lane l takes its slots
``l*SLOTS + i`` for i = 0 to SLOTS-1 in ascending order, one a cycle, from
cycle 2. Both slots of a pair (see Lane arithmetic) are in the same lane:

.. list-table::
   :header-rows: 1

   * - Lane
     - leucite_sfu slots (pairs)
     - leucite_sfu_x4 slots (pairs)
   * - 0
     - 0 to 7 (0 to 3)
     - 0 to 3 (0, 1)
   * - 1
     - 8 to 15 (4 to 7)
     - 4 to 7 (2, 3)
   * - 2
     -
     - 8 to 11 (4, 5)
   * - 3
     -
     - 12 to 15 (6, 7)

Each lane outputs its SLOTS results in SLOTS consecutive cycles, in ascending
slot order, at a fixed latency. The last slot's latency from the strobe cycle
is given in the lane count table. It must not exceed 32 cycles (the
specification's latency target), and the testbench measures it. Outputs of
all lanes for the same frame appear in the same cycles.

Channel and slot words
~~~~~~~~~~~~~~~~~~~~~~

The capture register widens each channel to a 52-bit word
``{tag[3:0], frac[7:0], pos[39:0]}`` where tag is the channel number c. The
network carries these words, so each slot knows its source channel by its tag.

Permutation network
~~~~~~~~~~~~~~~~~~~

The network is a 16x16 Benes network of 2x2 exchange cells in 7 columns of 8
cells, 56 setting bits. Cell (column c, row r) uses setting bit ``8c + r`` of
the routing table. A cell with inputs (a, b) outputs (a, b) when its bit is 0
and (b, a) when it is 1. The network is defined recursively on n words, first
column cf, last column cl and first row rb::

    benes(w[0..n-1], cf, cl, rb):
      if n == 2: return cell(cf, rb, w[0], w[1])
      for i in 0 .. n/2-1:
        (up[i], lo[i]) = cell(cf, rb + i, w[2i], w[2i+1])
      up = benes(up, cf + 1, cl - 1, rb)
      lo = benes(lo, cf + 1, cl - 1, rb + n/4)
      for i in 0 .. n/2-1:
        (out[2i], out[2i+1]) = cell(cl, rb + i, up[i], lo[i])
      return out

    slot[0..15] = benes(channel[0..15], 0, 6, 0)

Any 56-bit table gives a permutation, and every permutation has a table.

Lane arithmetic
---------------

Each slot s, in lane l, belongs to pair ``p = s >> 1``. The even slot of a
pair is its interferometer axis and the odd slot its encoder head. The steps
below are the function of one frame. The configuration fields are those of the
frame (see Configuration), per slot unless marked per pair.

Delay
~~~~~

``cur`` is the slot word's pos (40 bits) and ``tau`` its frac (unsigned).
``same`` is 1 when the slot's history bit is set and its tag equals the tag
it had in its previous frame. ``prev`` is the slot's pos of its previous
frame when ``same`` is 1, and ``cur`` otherwise::

    x = cur + rnd((cur - prev) * tau, 8)                 42 bits

The slot then stores cur as its next prev.

Map addresses
~~~~~~~~~~~~~

``v`` is the pos of slot ``cross`` in the same frame (40 bits, any of the 16
slots). Each coordinate is reduced to a clamped index and an 8-bit fraction::

    index(z, shift, lg):            (lg = min(field, 9), N = 2^lg)
      t = z >>> shift
      i = (t >>> 8) + (N >> 1)
      f = t & 255
      if i < 0:       i = 0,     f = 0
      if i > N - 1:   i = N - 1, f = 255
      return (i, f)

    (iu, fu) = index(x, g_ushift, g_ulog)
    (iv, fv) = index(v, g_vshift, g_vlog)
    (im, fm) = index(v, m_shift,  m_log)
    grating_address = (g_base | (iv << min(g_ulog, 9)) | iu) & 511
    mirror_address  = (m_base | im) & 511

Grid sizes are powers of two and bases are aligned to them, so the address
is a concatenation. A base that is not aligned is ORed, as written.

Map read and corrections
~~~~~~~~~~~~~~~~~~~~~~~~

The grating word holds four 16-bit corrections, ``c00`` in bits 15:0 (at iu,
iv), ``c10`` in 31:16 (iu+1, iv), ``c01`` in 47:32 (iu, iv+1) and ``c11`` in
63:48 (iu+1, iv+1). The mirror word holds ``p0`` in 15:0 (at im) and ``p1`` in
31:16 (im+1)::

    a  = lerp(c00, c10, fu)
    b  = lerp(c01, c11, fu)
    gc = lerp(a, b, fv)                                  16 bits
    mc = lerp(p0, p1, fm)                                16 bits
    xc = x + (g_en ? gc : 0) + (m_en ? mc : 0)           43 bits

Refractive drift (even slot)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``r`` is the pair's applied drift ratio (18 bits, LSB 2^-30)::

    xd = xc + rnd(|xc| * r, 30)                          44 bits

The correction uses the magnitude of xc, so it opposes the filter state on
both sides of zero. The loop gain is ``-gain * |xc| * 2^-42``. With the
two-frame delay of the ratio the loop is stable for any alpha while the loop
gain lies between 0 and 1, so gain must be 0 or negative and small enough for
the largest position. A positive gain is positive feedback. The even slot's result is ``y = xd``, and
xd is forwarded to its odd slot.

Complementary filter (odd slot)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``s`` is the pair's filter state, 42 bits with 18 fraction bits, and alpha is
unsigned 18 bits (LSB 2^-18)::

    d = sat(xd_even - xc, 24)
    if reseed:  s = d << 18
    else:       s = s + rnd(alpha * ((d << 18) - s), 18)
    y = xc + rnd(s, 18)                                  44 bits

The state never leaves the range between its old value and d << 18, so it
needs no saturation.

Drift ratio (per pair)
~~~~~~~~~~~~~~~~~~~~~~

After the filter step of frame n the pair computes::

    q = sat(rnd(gain * rnd(s, 18), 12), 18)

The ratio applied in frame n is q from frame n-2, counting the frames the
pair has processed. This holds at every spacing of accepted strobes, down to
FRAME cycles. In a reseed frame the applied ratio is 0, and the frame
after a reseed applies 0 too, so a ratio from before a reseed is never used.
In the RTL two registers hold q from the last and the second-last frame.
Core reset clears both.

History, source changes and reseed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot keeps a history bit, the tag and output of its last frame, its
previous pos, and its handover state (offset, k and weight w). The history
bits and the weights are cleared by a core reset and when run is switched on.

* ``change(s)`` is 1 when the slot's history bit is set and its tag differs
  from its last tag.
* ``pair_change`` is change(2p) or change(2p+1).
* ``reseed`` is pair_change, or either slot of the pair having a clear history
  bit.

Both slots of a pair see the same pair_change and reseed in a frame, because
the even slot's stages read the odd slot's tag and history too.

Handover (every slot)
~~~~~~~~~~~~~~~~~~~~~

When pair_change is 1, each slot of the pair captures its own offset and the
ramp length ``k`` (0 to 15) from its configuration, and sets ``w = 2^k``::

    offset = last_out - y                                45 bits

``last_out`` is the slot's output of its last frame. The offset is taken
against this frame's corrected value, so the first output after the change
equals the last output, and the map and drift corrections are not applied
twice. Then in every frame::

    out  = sat(y + rnd(offset * w, k), 40)
    flag = (w != 0)
    w    = w - 1 if w > 0                                (after the output)

The weight counts down from 2^k to 0 in k+1 bits, one step a frame, and the
flag falls with it. A new change during a ramp restarts it from the current
output. A change of the configured k does not touch a ramp in progress. While
the history bit is clear (first frame after reset or run on) no handover
starts, and the frame sets last tag and last output.

The slot then stores ``last_out = out``, its tag, and sets its history bit.
The lane presents ``out`` on fus_pos, the slot number on fus_slot, and
``flag`` on fus_handover[s]. Only the output saturates, besides the 24-bit
difference and the 18-bit ratio above.

An output whose sum ``y + rnd(offset * w, k)`` lies outside the 40-bit range,
so that ``sat`` changed it, sets the core's sticky saturation flag in the
cycle in which fus_valid presents it. STATUS shows the flag as SATURATED
after the synchronizer's lag. A sum that equals the largest or the
smallest 40-bit value is not clipped and does not set the bit. Core reset
clears SATURATED, and so does a commit with overrun_clear or saturated_clear
(see Commit).

Configuration
-------------

The ring holds a shadow copy of every setting. The core works from an active
copy that loads from the shadow copy on a commit. Core reset sets the active
copy to its defaults: every field 0, so run is off. The shadow copy has no
reset, so software writes every register before the first commit.

.. list-table:: Settings
   :header-rows: 1
   :widths: 18 10 72

   * - Field
     - Width
     - Use
   * - run
     - 1
     - Strobes are accepted.
   * - overrun_clear
     - 1
     - A commit with this bit set clears the overrun flag and SATURATED.
   * - saturated_clear
     - 1
     - A commit with this bit set clears SATURATED and leaves the overrun
       flag as it is.
   * - route
     - 56
     - Network setting bits.
   * - g_en, m_en
     - 1 each
     - Per slot: apply the grating and mirror corrections.
   * - g_base, m_base
     - 9 each
     - Per slot: map base word addresses.
   * - g_ulog, g_vlog, m_log
     - 4 each
     - Per slot: log2 of grid sizes (values above 9 act as 9).
   * - g_ushift, g_vshift, m_shift
     - 5 each
     - Per slot: coordinate shifts ahead of the 8 fraction bits.
   * - cross
     - 4
     - Per slot: slot whose pos gives the cross coordinate v.
   * - k
     - 4
     - Per slot: handover ramp length 2^k frames.
   * - alpha
     - 18
     - Per pair: filter coefficient, unsigned.
   * - gain
     - 18
     - Per pair: drift gain, signed.

Commit
~~~~~~

A commit is a four-phase request from the ring to the core. Every setting
takes effect at a frame boundary as each stage sees it, so no frame is
processed with a mix of old and new settings:

* When the core sees the request, it waits for the next accepted strobe for
  at most FRAME cycles. The commit token enters with the first strobe accepted
  in that time, including the FRAME-th cycle. Otherwise it enters alone, as an
  empty frame, in the FRAME-th cycle. An empty frame carries no slot data,
  takes one cycle at each stage, and does not count as a frame for overruns,
  ramps or the drift ratio. It reaches the lanes two cycles after it enters,
  where a real frame's first slot would be.
* run, overrun_clear, saturated_clear and the routing table load as the token
  enters. A strobe that carries the token is accepted under the old run bit
  and routed with the new table.
* With overrun_clear set, the overrun flag clears as the token enters.
* With overrun_clear or saturated_clear set, or both, SATURATED clears as the
  token reaches stage O. Outputs of frames ahead of the token can still set
  SATURATED, and so can the token's own frame and every later one.
* saturated_clear alone leaves the overrun flag as it is, so software can
  acknowledge a saturation and keep the overrun history. Software written
  for release 1.3 sets only overrun_clear, which still clears both flags.
* Each lane stage loads its own settings as the token passes it, so the frame
  that carries the token, and every later frame, use the new settings.
* When run changes from 0 to 1, the history bits and ramps of all slots clear.
* The acknowledge rises when the token has left the last stage of every lane.

Timing for verification: a commit whose COMMIT write is taken at a ring_clk
edge is never carried by a strobe accepted before that edge. Cycle 0 is the
core_clk cycle in which the ring_clk edge falls. The first
strobe accepted 6 to FRAME + 2 core_clk cycles after the edge carries it
(cycles 6 to 10 at two lanes, cycle 6 alone at four lanes). From cycle
FRAME + 4 on, the token has already entered alone. In the 5 cycles after
the edge and in cycle FRAME + 3 the order is free, because the request's
synchronizer may take either of two cycles.

Ring
----

The ring is a chain of nodes on ring_clk. A word entering at ring_in passes
each node in one cycle and leaves at ring_out. The nodes, in ring order:

.. list-table::
   :header-rows: 1

   * - Node
     - Module
     - Holds
   * - 0
     - sfu_ring_ctrl
     - control, commit and status
   * - 1
     - sfu_ring_route
     - routing-table shadow
   * - 2 + l
     - sfu_ring_lane
     - lane l's per-slot and per-pair shadow
   * - 2 + LANES
     - sfu_ring_map
     - map access

Each lane has its own sfu_ring_lane node, so the ring has 3 + LANES nodes,
five in leucite_sfu and seven in leucite_sfu_x4 (nodes 2 to 5 are the lane
nodes there). A word on ring_in in ring_clk cycle j is on ring_out in cycle
j + 3 + LANES.

.. list-table:: Ring word
   :header-rows: 1

   * - Bits
     - Field
   * - 47
     - served: set by the node that took the word
   * - 46:44
     - node
   * - 43
     - write (1) or read (0)
   * - 42:32
     - register address
   * - 31:0
     - data

A node acts on a valid word whose served bit is 0 and whose node field is its
own number. It sets served, performs a write, or replaces the data with the
register's value on a read. A refused write is marked served too. Reads of unused addresses return 0 and writes to
them are ignored. Other words pass unchanged. Register bits not listed read
as 0.

Outstanding requests and refusal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A COMMIT and a MAP_CMD taken at the same ring_clk edge are both taken; the
map access is performed or declined, as the core finds the unit when it sees
the request. While either is outstanding (its request is up, or its acknowledge has not yet been seen
low), every node refuses writes to shadow registers, map address and data
registers, COMMIT and MAP_CMD. A refused write changes nothing and sets the
sticky REFUSED bit. Reads and STATUS writes are never refused. After a ring
reset the nodes treat both handshakes as outstanding until the core reports
them idle through the synchronizers, whose reset value reads busy. Writes at
the fourth and fifth rising edges after ring_rst_n rises are refused, and
STATUS reads there show COMMIT_PENDING and MAP_PENDING as 1. Any MAP_CMD write while a
request is outstanding is refused, whatever its value. A write that enters
the ring ahead of a COMMIT but reaches its node after node 0 has taken the
COMMIT is refused.

.. list-table:: Registers
   :header-rows: 1
   :widths: 8 10 14 10 58

   * - Node
     - Address
     - Name
     - Access
     - Bits
   * - 0
     - 0x000
     - CONTROL
     - rw
     - 0 run, 1 overrun_clear, 2 saturated_clear
   * - 0
     - 0x001
     - COMMIT
     - w
     - any write starts a commit
   * - 0
     - 0x002
     - STATUS
     - r, w1c
     - 0 IDLE, 1 OVERRUN, 2 COMMIT_PENDING, 3 MAP_PENDING, 4 REFUSED (w1c),
       5 MAP_REFUSED (w1c), 6 BIST_ACTIVE, 7 SATURATED
   * - 0
     - 0x003
     - ID
     - r
     - 0x5F30 + LANES: 0x5F32 in leucite_sfu and 0x5F34 in
       leucite_sfu_x4 (0x5F20 + LANES in release 1.4, 0x5F10 + LANES in
       releases 1.1 to 1.3, 0x5F00 + LANES in release 1.0)
   * - 1
     - 0x000
     - ROUTE_LO
     - rw
     - route bits 31:0
   * - 1
     - 0x001
     - ROUTE_HI
     - rw
     - route bits 55:32 in 23:0
   * - 2+l
     - 0x000 + 2i
     - SLOT_GRATING
     - rw
     - slot l*SLOTS+i: 27 g_en, 26:18 g_base, 17:14 g_ulog, 13:10 g_vlog,
       9:5 g_ushift, 4:0 g_vshift
   * - 2+l
     - 0x001 + 2i
     - SLOT_MIRROR
     - rw
     - 26 m_en, 25:17 m_base, 16:13 m_log, 12:8 m_shift, 7:4 cross, 3:0 k
   * - 2+l
     - 0x010 + 2j
     - PAIR_ALPHA
     - rw
     - pair l*SLOTS/2+j: 17:0 alpha
   * - 2+l
     - 0x011 + 2j
     - PAIR_GAIN
     - rw
     - 17:0 gain
   * - 2+LANES
     - 0x000
     - MAP_ADDR
     - rw
     - 8:0 word, 12 mirror map, 17:16 lane
   * - 2+LANES
     - 0x001
     - MAP_WDATA_LO
     - rw
     - word bits 31:0
   * - 2+LANES
     - 0x002
     - MAP_WDATA_HI
     - rw
     - word bits 63:32 (unused for a mirror map)
   * - 2+LANES
     - 0x003
     - MAP_CMD
     - w
     - 1 write, 2 read; other values are ignored
   * - 2+LANES
     - 0x004
     - MAP_RDATA_LO
     - r
     - last read, bits 31:0
   * - 2+LANES
     - 0x005
     - MAP_RDATA_HI
     - r
     - last read, bits 63:32, 0 after a mirror-map read

Write-only registers read as 0. A lane node holds SLOTS slots and SLOTS/2
pairs. In leucite_sfu_x4 these
are addresses 0x000 to 0x007 and 0x010 to 0x013, and the node's other
addresses are unused.

STATUS bits: IDLE is the core's idle state (run off, no frame or token in
flight, BIST mode off, no commit request seen until its handshake has
ended). OVERRUN is the core's sticky overrun flag, cleared by
core reset or a commit with overrun_clear. COMMIT_PENDING and MAP_PENDING
are 1 while a request is outstanding. REFUSED records a refused write. A
write refused at node 0 shows in REFUSED from the next ring_clk edge, and one
refused at another node an edge later. A clear taken before that edge leaves
it set, and one taken at or after it clears it.
MAP_REFUSED records a map access that the core declined because the unit was
not idle. BIST_ACTIVE is the core's BIST mode. SATURATED is the core's
sticky flag of clipped outputs (see Handover), cleared by core reset or a
commit with overrun_clear or saturated_clear. A write to bit 7 has no
effect. IDLE, OVERRUN, BIST_ACTIVE and SATURATED pass through two-flop
synchronizers, so they lag the core by up to three ring_clk cycles. A ring
reset alone leaves OVERRUN and SATURATED set in the core. The synchronizers
restart from 0, so STATUS reads taken at the fourth and fifth ring_clk edges
after ring_rst_n rises show both as 0, and reads from the sixth edge on show
the core's flags.

In leucite_sfu a lane index of 2 or 3 in MAP_ADDR addresses no map: the
access is acknowledged at once without effect. MAP_RDATA holds the data of
the last completed read, and keeps its value through a refused access.

Maps
----

The ring writes and reads the maps through ``sfu_map_access``, one per lane,
only while the unit is idle. MAP_ADDR selects the lane and the map, so each
of the 2 x LANES maps is reached through its own lane's access. A map access
that finds the unit not idle does nothing and is acknowledged with
MAP_REFUSED. The core holds the read data,
without reset, until the next read, and the ring copies it into MAP_RDATA
once it has seen the acknowledge rise.

BIST
----

BIST mode is entered when bist_en, after two register stages, is 1 and the
unit is idle; it ends when that delayed bist_en is 0. While BIST mode is
active, strobes are ignored and map accesses are declined. bist_ready is 1
while BIST mode is active and the macros accept BIST accesses.

BIST mode also waits until no map access is in flight. bist_ready rises
three cycles after BIST mode starts, and map accesses stay declined for three
cycles after it ends, so that no access reaches a macro in the cycle before,
of or after an A_BIST_EN change. Counting the first cycle of bist_en as cycle
0, BIST mode starts in cycle 3 and bist_ready rises in cycle 6, when the unit
is idle.

An access is taken in a cycle with bist_en, bist_ready and bist_men all 1.
The access fields are registered at the west edge and reach the macro
selected by bist_sel in the next cycle. bist_sel takes the values 0 to
2 x LANES - 1, so leucite_sfu_x4 reaches its eight macros with a 3-bit
select. Only the selected macro sees the access.

A read's data appears on bist_dout a fixed number of cycles after the access
cycle (the BIST read latency in the lane count table) and holds until the
next BIST read. bist_dout keeps its value through a core reset, apart from a
read still in flight, whose data may appear or be lost. In leucite_sfu it is
taken from the read registers at the
macros through the select. In leucite_sfu_x4 the selected word is
registered at the west edge first, which adds one cycle, because the east
corners' macros are too far from the BIST pins for the output budget. No
functional or BIST access reaches a macro in the cycle before or after its
A_BIST_EN changes.

Actuator stage
--------------

act_out takes act_in at every core_clk edge. It is 0 while the core domain is
in reset.

Resets
------

Each domain has one asynchronous, active-low reset port, synchronized by
``sfu_reset_sync``. The domain enters reset just after the first rising edge
of its clock after the port falls, and leaves reset at the third rising edge
after the port rises, so the fourth rising edge takes the first transfer.
core_rst_n must be held low for at least 4 ring_clk cycles (200 ns), so that
the ring sees the core side of both handshakes idle, and ring_rst_n for at
least 2 ring_clk cycles (100 ns). Both resets may be asserted together or in
any order. In scan_mode the port drives the
domain's reset directly.

A core reset clears the pipeline, the slot state, the active configuration,
the overrun flag, SATURATED, BIST mode, and the core side of both handshakes. The shadow
copy, the maps and the held map read data are kept. While the core domain is
in reset, strobes are ignored, fus_valid and fus_handover are 0, act_out is
0, bist_ready is 0 and no BIST access is taken. A BIST write taken in the
cycle that ends with the edge at which the core domain enters reset is
dropped, and one taken earlier is performed. The core is not idle while
it is in reset, so STATUS reads IDLE as 0 once the synchronizer has caught
up. IDLE follows the core's idle state again from the first core_clk cycle
after the domain leaves reset, with the same lag.

A ring reset clears the ring nodes' words in flight, STATUS sticky bits,
MAP_RDATA and the ring side of both handshakes. The shadow registers, CONTROL
among them, and the map address and data registers are kept, and the core
runs on with its active copy. A commit after a ring reset alone therefore
carries the saturated_clear and overrun_clear bits that were written before
it. While the ring domain is in reset, ring_in is ignored and
ring_out_valid is 0. After a ring reset the ring waits until the core side
of each handshake is idle before it takes a new request.

A core reset during a handshake lets the ring see the acknowledge fall. If
the core had not yet acknowledged, it sees the request again after its reset
and completes it: a commit then loads the shadow copy, and a map write is
repeated with the same address and data. If it had acknowledged, the request
ends as acknowledged, unless the ring had not yet seen the acknowledge; the
core then sees the request again and completes it a second time, and a map
access that it had declined is then performed. A ring reset during a handshake
drops the request; a core that had already seen the request completes it.

The flops that drive SRAM pins, and every core flop in their fan-in, take a
reset that is asserted and released on a clock edge, so a reset never moves
those pins between edges and a map write in progress is not torn. The ring
flops that control shadow writes take the same kind of reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Commit against a frame boundary
     - The token goes with the first strobe accepted once the core has seen
       the request, or alone after FRAME cycles. Within 5 core_clk cycles of
       the COMMIT write's ring edge, and in cycle FRAME + 3, the order is
       free.
   * - Strobe in the cycle of an empty frame
     - The strobe is accepted if the overrun interval allows, and carries the
       token.
   * - Strobe earlier than FRAME cycles after the last accepted strobe
     - Dropped, overrun flag set.
   * - Dropped strobe in the cycle in which a commit with overrun_clear
       enters
     - The clear wins, and the overrun flag is 0 after that cycle.
   * - Clipped output of a frame ahead of a commit with overrun_clear,
       presented after the token entered
     - The flag is set until the token reaches stage O, which clears it. Once
       COMMIT_PENDING has fallen, SATURATED reads 0 unless the token's frame
       or a later one clipped.
   * - Clipped output in the cycle in which the token of a commit with
       overrun_clear reaches stage O (its own slot, or the other lane's)
     - The output belongs to the token's frame, so SATURATED is 1 after that
       cycle.
   * - Clipped output of the frame ahead of a commit with saturated_clear,
       or of the token's own frame
     - As with overrun_clear. A clip ahead of the token sets SATURATED until
       the token reaches stage O, which clears it, and a clip of the token's
       frame sets it again. The overrun flag keeps its value.
   * - Commit with saturated_clear and overrun_clear both set
     - Both flags clear, the overrun flag as the token enters and SATURATED
       as the token reaches stage O.
   * - Dropped strobe in the cycle in which a commit with saturated_clear
       enters
     - The overrun flag is set and stays set, because saturated_clear does
       not clear it. SATURATED clears at stage O. A drop in an earlier or a
       later cycle gives the same result.
   * - CONTROL write of saturated_clear while a commit or map access is
       outstanding
     - Refused with the rest of the CONTROL write, REFUSED set, CONTROL
       unchanged. A commit in flight uses the bit as it was.
   * - Ring reset alone, with saturated_clear written
     - The bit is kept, because the shadow copy has no reset. SATURATED stays
       set in the core, and the next commit clears it.
   * - Map access while running, draining or in BIST mode
     - Declined, MAP_REFUSED set, maps unchanged.
   * - Shadow write, COMMIT or MAP_CMD while a commit or map access is
       outstanding
     - Refused, REFUSED set, registers unchanged.
   * - COMMIT and MAP_CMD taken at the same ring_clk edge
     - Both are taken, and STATUS shows COMMIT_PENDING and MAP_PENDING
       together. The map access is performed or declined, as the core finds
       the unit when it sees the request.
   * - BIST request while not idle
     - bist_ready stays 0 until the unit is idle.
   * - Commit while in BIST mode
     - Completes. Strobes stay ignored until BIST mode ends.
   * - Ring read of a register during its commit
     - Returns the shadow value, which cannot change while the commit is
       outstanding.

Scan
----

Full scan with 8 chains, shift on core_clk at 20 MHz. scan_mode selects
core_clk for the ring domain in ``sfu_clock_mux`` and bypasses the reset
synchronizers. scan_en is the test enable of every ``sfu_clock_gate``.
