# HALOS
set halo $::env(MACRO_PLACE_HALO)
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set region [list \
    [expr {max([to_um [$box xMin]] - $halo, $core_left)}] \
    [expr {max([to_um [$box yMin]] - $halo, [to_um [$core yMin]])}] \
    [expr {min([to_um [$box xMax]] + $halo, $core_right)}] \
    [expr {min([to_um [$box yMax]] + $halo, $core_top)}]]
  set_macro_halo -macro_name [$inst getName] -halo [list $halo $halo $halo $halo]
  create_blockage -region $region -inst [$inst getName]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# MAP CHANNELS
# The channel between a lane's two SRAMs holds the map address and read
# registers; a partial blockage keeps other logic from filling it.
foreach lane {0 1} {
  set grating_box [$sram(grating,$lane) getBBox]
  set mirror_box [$sram(mirror,$lane) getBBox]
  create_blockage -max_density $::env(MAP_CHANNEL_DENSITY) -region [list \
    [to_um [$grating_box xMin]] [expr {[to_um [$mirror_box yMax]] + $halo}] \
    [to_um [$grating_box xMax]] [expr {[to_um [$grating_box yMin]] - $halo}]]
}

# ACTUATOR CHANNEL
# A band across the whole core at mid-height carries act_in to act_out; the
# partial blockage keeps its tracks free for the bus.
set middle [expr {([to_um [$core yMin]] + $core_top) / 2}]
set act_bottom [expr {$middle - $::env(ACT_CHANNEL_HEIGHT) / 2.0}]
set act_top [expr {$middle + $::env(ACT_CHANNEL_HEIGHT) / 2.0}]
create_blockage -max_density $::env(ACT_CHANNEL_DENSITY) -region [list $core_left $act_bottom $core_right $act_top]
