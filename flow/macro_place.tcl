# SRAM PLACEMENT
# Each lane's grating map sits in a north corner with its pin edge facing
# down; the mirror map sits one channel below it with its pin edge facing
# up, so both pin rows face the map registers in the channel. Lanes 2 and 3
# of the derivative take the south corners, mirrored.
set core [[ord::get_db_block] getCoreArea]
set core_left [to_um [$core xMin]]
set core_right [to_um [$core xMax]]
set core_top [to_um [$core yMax]]
set core_bottom [to_um [$core yMin]]

set sram_role(RM_IHPSG13_1P_512x64_c2_bm_bist) grating
set sram_role(RM_IHPSG13_1P_512x32_c2_bm_bist) mirror
set sram_orient(grating,0) R0
set sram_orient(grating,1) MY
set sram_orient(mirror,0) MX
set sram_orient(mirror,1) R180
set sram_orient(grating,2) MX
set sram_orient(grating,3) R180
set sram_orient(mirror,2) R0
set sram_orient(mirror,3) MY
set grating_height [to_um [[[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getHeight]]

foreach inst [macro_instances] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![info exists sram_role([$master getName])]} {
    error "macro $name of [$master getName] has no place in the floorplan"
  }
  if {![regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane] || $lane >= [lane_count]} {
    error "macro $name belongs to no lane"
  }
  set role $sram_role([$master getName])
  set width [to_um [$master getWidth]]
  set height [to_um [$master getHeight]]
  if {![lane_north $lane]} {
    set y [expr {$role eq "grating" ? $core_bottom : $core_bottom + $grating_height + $::env(MAP_CHANNEL_HEIGHT)}]
  } elseif {$role eq "grating"} {
    set y [expr {$core_top - $height}]
  } else {
    set y [expr {$core_top - $grating_height - $::env(MAP_CHANNEL_HEIGHT) - $height}]
  }
  if {[lane_west $lane]} {
    set x [expr {$core_left + $::env(SRAM_EDGE_GAP)}]
  } else {
    set x [expr {$core_right - $::env(SRAM_EDGE_GAP) - $width}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $sram_orient($role,$lane) -exact
  $inst setPlacementStatus FIRM
  set sram($role,$lane) $inst
  puts [format "%-36s %-5s at %.2f %.2f" $name $sram_orient($role,$lane) $x $y]
}
for {set lane 0} {$lane < [lane_count]} {incr lane} {
  foreach role {grating mirror} {
    if {![info exists sram($role,$lane)]} {
      error "no SRAM for $role,$lane"
    }
  }
}
