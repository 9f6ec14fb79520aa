# HALOS
# Toward the west and east core edges the halo reaches the edge, so that the
# gap beside each SRAM stack holds wires and no cells.
set halo $::env(MACRO_PLACE_HALO)
set edge_reach [expr {$::env(SRAM_EDGE_GAP) + $halo}]
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set left [expr {[to_um [$box xMin]] - $halo}]
  if {[to_um [$box xMin]] - $core_left <= $edge_reach} {
    set left $core_left
  }
  set right [expr {[to_um [$box xMax]] + $halo}]
  if {$core_right - [to_um [$box xMax]] <= $edge_reach} {
    set right $core_right
  }
  set region [list \
    [expr {max($left, $core_left)}] \
    [expr {max([to_um [$box yMin]] - $halo, [to_um [$core yMin]])}] \
    [expr {min($right, $core_right)}] \
    [expr {min([to_um [$box yMax]] + $halo, $core_top)}]]
  set_macro_halo -macro_name [$inst getName] -halo [list $halo $halo $halo $halo]
  create_blockage -region $region -inst [$inst getName]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

set row_height [to_um [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]

# MAP CHANNELS
# The channel between a lane's two SRAMs holds the map address and read
# registers; a partial blockage keeps other logic from filling it.
for {set lane 0} {$lane < [lane_count]} {incr lane} {
  set grating_box [$sram(grating,$lane) getBBox]
  set mirror_box [$sram(mirror,$lane) getBBox]
  set lower_box [$sram([lane_lower_sram $lane],$lane) getBBox]
  set upper_box [$sram([lane_upper_sram $lane],$lane) getBBox]
  # The rows next to each pin edge hold the read registers, which are fixed
  # there before global placement and must lie outside any blockage.
  set read_rows [expr {$::env(READ_REGISTER_ROWS) * $row_height}]
  create_blockage -max_density $::env(MAP_CHANNEL_DENSITY) -region [list \
    [to_um [$grating_box xMin]] [expr {[to_um [$lower_box yMax]] + $halo + $read_rows}] \
    [to_um [$grating_box xMax]] [expr {[to_um [$upper_box yMin]] - $halo - $read_rows}]]

  # the channel's wires turn down beside the mirror SRAM, so its mouth is
  # kept as sparse as the channel. It reaches MAP_CORNER_MARGIN under the
  # mirror's inner corner, where placement seeds overflowed by a track.
  set corner $::env(MAP_CORNER_MARGIN)
  set west [lane_west $lane]
  if {$west} {
    set mouth_left [expr {[to_um [$mirror_box xMax]] + $halo - $corner}]
    set mouth_right [to_um [$grating_box xMax]]
  } else {
    set mouth_left [to_um [$grating_box xMin]]
    set mouth_right [expr {[to_um [$mirror_box xMin]] - $halo + $corner}]
  }
  if {[lane_north $lane]} {
    set mouth_bottom [expr {[to_um [$mirror_box yMax]] - $::env(MAP_MOUTH_HEIGHT)}]
    set mouth_top [expr {[to_um [$mirror_box yMin]] - $halo}]
  } else {
    set mouth_bottom [expr {[to_um [$mirror_box yMax]] + $halo}]
    set mouth_top [expr {[to_um [$mirror_box yMin]] + $::env(MAP_MOUTH_HEIGHT)}]
  }
  create_blockage -max_density $::env(MAP_CHANNEL_DENSITY) -region [list \
    $mouth_left $mouth_bottom $mouth_right $mouth_top]
  create_blockage -max_density $::env(MAP_CHANNEL_DENSITY) -region [list \
    [expr {$west ? [to_um [$mirror_box xMax]] + $halo : $mouth_left}] [expr {[to_um [$mirror_box yMin]] - $halo}] \
    [expr {$west ? $mouth_right : [to_um [$mirror_box xMin]] - $halo}] [expr {[to_um [$mirror_box yMax]] + $halo}]]

  # The grating's read rows end at its inner edge, where their wires turn
  # into the lane on Metal3. One placement seed of five overflowed there by
  # a track, so the rows' end is kept as sparse as the channel.
  if {$west} {
    set exit_left [to_um [$grating_box xMax]]
    set exit_right [expr {$exit_left + $::env(MAP_EXIT_WIDTH)}]
  } else {
    set exit_right [to_um [$grating_box xMin]]
    set exit_left [expr {$exit_right - $::env(MAP_EXIT_WIDTH)}]
  }
  if {[lane_north $lane]} {
    set exit_bottom [expr {[to_um [$mirror_box yMax]] + $halo}]
    set exit_top [expr {[to_um [$grating_box yMin]] - $halo + $corner}]
  } else {
    set exit_bottom [expr {[to_um [$grating_box yMax]] + $halo - $corner}]
    set exit_top [expr {[to_um [$mirror_box yMin]] - $halo}]
  }
  create_blockage -max_density $::env(MAP_CHANNEL_DENSITY) -region [list \
    $exit_left $exit_bottom $exit_right $exit_top]
}

# ACTUATOR CHANNEL
# A band across the whole core at mid-height carries act_in to act_out; the
# partial blockage keeps its tracks free for the bus.
set middle [expr {([to_um [$core yMin]] + $core_top) / 2}]
set act_bottom [expr {$middle - $::env(ACT_CHANNEL_HEIGHT) / 2.0}]
set act_top [expr {$middle + $::env(ACT_CHANNEL_HEIGHT) / 2.0}]
create_blockage -max_density $::env(ACT_CHANNEL_DENSITY) -region [list $core_left $act_bottom $core_right $act_top]
