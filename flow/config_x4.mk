# DESIGN
export DESIGN_NAME = leucite_sfu_x4
# The top holds the block as u_sfu, so every cell name starts with this path.
export INSTANCE_PREFIX = u_sfu.

# FLOORPLAN
# The two-lane formula on the first synthesis of the derivative, with
# 919,290 um2 for the eight SRAMs:
#   core_area = (2,407,713 + 919,290) / 0.46 = 7,232,615 um2
# so W = 3453.81 um at 1.6:1 ('make SFU_LANES=4 die-size').
export DIE_WIDTH = 3453.81

# PINS
export PIN_ORDER_FILE = flow/pin_order_x4.tcl
export PIN_ORDER_ARGS = --lanes 4

# SCAN
export RING_CLOCK_MUX = u_sfu.u_ring_clock_mux

# SPARE CELLS AND ID
export ID_TIE_PATTERN = ^u_sfu\.u_ring_ctrl\.u_id\.g_bit\\?\[([0-9]+)\\?\]\.g_(high|low)\.u_cell
# The ECO stage lifts the partial blockages before its routed repair, which
# put four buffers of x4-pass-1 into the mouths east of the lane 0 and lane
# 2 mirror SRAMs, up to 218 um from a group. The plan's reach is therefore
# taken over the sparse areas too, and a mouth may hold groups of its own.
export SPARE_SPARSE_AREAS = 1

# PLACEMENT
export NETWORK_CELLS = u_sfu.u_benes.*
# The actuator bank stands at the die centre, 24 registers a row (403 um)
# on four rows either side of the channel's middle, so that each half of
# the bus is about 1,710 um long. The repair buffers both halves.
export ACT_BANK_ROWS = 4
# Lane fences for the global placement: each lane takes the quadrant of its
# SRAM pair, from the outer core edge inward, as wide as its cells need at
# 58 % of the free sites. Each fence wraps its SRAM pair in an L. Filled at
# 64 %, the filter split between the two arms of the L, and seeds 1 to 3
# placed at -0.78, -0.51 and -0.33 ns (f1_difference to f2_error and
# f5_gain to r1_ratio); at 58 % they placed at -0.15, -0.12 and +0.09 ns.
# A band along the actuator channel stays free for the ring units at the
# west end, and one along the south edge for the capture band under the
# sensor pins.
export LANE_FENCE_DENSITY = 0.58
export LANE_FENCE_CHANNEL_MARGIN = 50
export LANE_FENCE_SOUTH_MARGIN = 80
export LANE_OUTPUT_REGISTERS = u_lane.u_handover.out_* u_lane.u_handover.handover*
# Each lane's delay stages read 688 of the 832 slot-word bits (their own
# four slots whole and the positions of all 16 for the cross selection) and
# send 89 bits on, so they join no fence and stand by the slot register.
# Fenced, they stood up to 1,000 um from it, every one of the worst routed
# paths ran from the slot register into stage E, and seed 1 read -0.323 ns
# setup when first routed (run x4-place-1), against +0.212 ns unfenced
# (x4-place-2).
export LANE_FENCE_EXCLUDE = u_lane.u_delay.*
# Shared units fenced beside their pins, as unit and box (left, bottom,
# right and top in um): the BIST port against the west edge north of the
# actuator channel, beside the bist_* pins, and the frame control on the
# centre line just above the capture band, within 200 um of sns_strobe.
# Both are held at about half their boxes' free sites.
export UNIT_FENCES = u_bist 20.16 1139.19 320.16 1289.19 u_frame 1656.8 102.68 1796.8 202.68
# All lanes' output registers stand against the north edge under the 376 um
# of fus_* pins, at about 56 % of a band 60 um deep. Unfenced, the placer
# left the handover registers of lanes 2 and 3 at the actuator channel,
# 1,150 um from their pins.
export OUTPUT_REGISTER_FENCE = 1540.8 2075.7 1915.2 2135.7
# The placer sees the channels as the legalizer does, full.
export CHANNELS_FULL_AT_PLACEMENT = 1

# CLOCK TREE
# Taps: clock, group, top-level instances below u_sfu, number of taps. A
# ring lane holds 342 registers, about half the two-lane block's, so one
# tap serves it, and the ring root drives five taps.
export CTS_TAP_GROUPS = core lane0 {g_lane[0]} 8 core lane1 {g_lane[1]} 8 core lane2 {g_lane[2]} 8 \
  core lane3 {g_lane[3]} 8 core network {u_slots u_frame} 1 core capture {u_capture} 2 core actuator {u_act} 1 \
  core bist {u_bist} 1 ring ring_lane0 {g_ring_lane[0]} 1 ring ring_lane1 {g_ring_lane[1]} 1 \
  ring ring_lane2 {g_ring_lane[2]} 1 ring ring_lane3 {g_ring_lane[3]} 1 ring ring_map {u_ring_map} 1
# The ring tree's mean began 0.44 ns behind core_clk's, against 0.12 ns in
# the two-lane block, and three pads at its root left it 0.2 ns short.
export CTS_RING_PAD_ROUNDS = 6
# The tree's cells are legalized without the channels' partial blockages,
# so that no tree cell leaves the full map channels. The two-lane block
# keeps them, since its repair cells then filled the channels 150 to 240 um
# from the nearest spare group.
export CTS_LIFT_BLOCKAGES = 1

# TIMING REPAIR
# Sign-off's goals for the derivative are +0.40 ns setup and +0.05 ns hold.
# Routed setup aims for 0.40 ns plus the 0.125 ns by which the flow's
# extraction reads better than sign-off's, as the two-lane block aims for
# its 0.10 ns. With the two-lane aims seed 1 ended the routed stages at
# +0.454 ns setup, on one network path into the slot register (the next
# was +0.904), and +0.076 ns hold (run x4-place-2). On x4-pass-1's
# placement, lane 0's map write paths into the channel registers were left
# at +0.34 ns once the tree clocked those registers on time. Hold is repaired to
# 0.08 ns at every stage, since x4-pass-1 read 0.017 ns less hold at
# sign-off than the flow had.
export ROUTED_SETUP_SLACK_MARGIN = 0.53
export HOLD_SLACK_MARGIN = 0.08

# SRAM CLOCK WINDOW
# The derivative runs at 8.51 ns, where the read path leaves
# 8.51 - 0.255 - 6.89 = 1.37 ns for the wire and the read register's setup
# without an early clock, so the window opens at 0.20 ns. With the
# two-lane block's 0.50 ns, no tap within reach clocked lane 3's mirror
# SRAM early enough once the actuator bank stood at the centre.
export SRAM_CLOCK_EARLY = 0.50
export SRAM_CLOCK_EARLY_MIN = 0.20
# The feed nets reach 2.5 mm, so they take the upper tree's double-width
# rule and its layers.
export SRAM_CLOCK_FEED_RULE = clock_upper
# make clock-tree judges each SRAM's routed lead over its own read
# registers against the window at this corner.
export SRAM_CLOCK_LEAD_CORNER = slow

# SRAM PIN DRIVERS
# The routed change judges the SRAM inputs before it routes the block again,
# and the new routes raised the slew at lane 0's A_BIST_ADDR[3] pins from
# 0.436 to 0.555 ns, which sign-off read as 0.660 ns against 0.595. The
# target is the two-lane block's 0.476 ns divided by that rise of 27 %.
export SRAM_SLEW_TARGET_SLOW = 0.38

# POWER GRID
# Each rail meets a TopMetal1 strap of its net with a via stack as wide as
# the strap, and its 2.2 um pads on Metal2 and Metal4 close about five
# vertical tracks in every other row. With the delay stages by the slot
# register and the two-lane block's reserve, seven gcells on the strap
# columns above the slot register overflowed on seed 1. Two columns of cuts
# leave 0.61 um pads, which gave the global router 2.6 % more Metal2 and
# 3.5 % more Metal4 and no overflow on seed 1, but seeds 2 and 3 still
# overflowed by a track in 1 and 2 gcells, on Metal4 and Metal5 beside the
# straps at x 1772.56 and 1583.56 (run x4-place-2). Between the slot
# register and the actuator channel, where the four lanes' delay stages
# stand, the 559 stacks are left out, and the rails there are fed from the
# nearest straps of their net outside the box, 529 um apart for VDD and
# 605 um for VSS. Seeds 1 to 3 then route globally without overflow.
export PDN_RAIL_VIA_COLUMNS = 2
export PDN_STACK_FREE_BOX = 1540 690 2010 1015
