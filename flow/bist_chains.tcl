# BIST CHAINS TO LANE 1
# The BIST registers at the west edge drive the BIST pins of both lanes, and
# repair buffered each such net as one tree through lane 0's channel and out
# of its exit, which overflowed there. Lane 1's pins get a branch of their
# own first: a buffer beside the register drives a second one south-east of
# lane 0's SRAMs, past the exit. Both are kept from every repair. Released
# after the first one, the repair after the clock tree removed 61 of 139
# near and 45 far buffers with others, which puts the branch point back in
# the repair's hands.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(BIST_CHAIN_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "no master $::env(BIST_CHAIN_BUFFER)"
}

foreach inst [macro_instances] {
  if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_(grating|mirror)\.} [$inst getName] -> lane role]} {
    error "macro [$inst getName] belongs to no lane"
  }
  set sram_box($role,$lane) [$inst getBBox]
}
set halo [to_dbu $::env(MACRO_PLACE_HALO)]
set far_x [expr {[$sram_box(grating,0) xMax] + [to_dbu $::env(MAP_EXIT_WIDTH)] + $halo}]
set far_y [expr {[$sram_box(mirror,0) yMin] - $halo}]

# lane 1's BIST pins, by the net that drives them
set lane1_pins [dict create]
foreach inst [macro_instances] {
  if {![regexp {g_lane\\?\[1\\?\]} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match A_BIST_* [[$iterm getMTerm] getName]]} {
      dict lappend lane1_pins [$net getName] $iterm
    }
  }
}

proc new_buffer {name input x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $output
}

set branches {}
dict for {net_name iterms} $lane1_pins {
  set net [$block findNet $net_name]
  set driver NULL
  set lane0_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {g_lane\\?\[0\\?\]} [[$iterm getInst] getName]]} {
      incr lane0_loads
    }
  }
  # Pins driven within lane 1, such as the enable sequence, stay as they are.
  if {$driver eq "NULL" || ![[$driver getMaster] isSequential] || ![string match u_bist.* [$driver getName]]} {
    continue
  }
  if {$lane0_loads == 0} {
    error "$net_name reaches lane 1 alone"
  }

  # where the line from the register to its lane 1 pins crosses far_y
  lassign [$driver getLocation] x y
  set pin_x 0.0
  set pin_y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $iterms]}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $iterms]}]
  }
  set cross $far_x
  if {$y < $far_y && $pin_y > $far_y} {
    set cross [expr {max($far_x, $x + ($far_y - $y) * ($pin_x - $x) / ($pin_y - $y))}]
  }
  lappend branches [list $cross $net $driver $iterms]
}

# FAR BUFFERS
# Each far buffer stands in the row at far_y, at its own line's crossing or
# the next free place east of it. Any place between the exit and lane 1
# lies on a shortest path from the register to its pins, and one point for
# every branch had left a cluster of 139 buffers that the legalizer spread
# into the column beside lane 0's SRAMs.
set width [$buffer_master getWidth]
set last [expr {$far_x - $width}]
foreach branch [lsort -real -index 0 $branches] {
  lassign $branch cross net driver iterms
  set site [expr {int(ceil(max($cross, $last + $width)))}]
  set last $site
  regsub -all {[^a-z0-9]+} [string tolower [string range [[[lindex $iterms 0] getMTerm] getName] 7 end]] _ stem
  set stem bist_lane1_[string trim $stem _]
  lassign [$driver getLocation] x y
  set trunk [new_buffer ${stem}_near $net $x $y]
  set far_branch [new_buffer ${stem}_far $trunk $site $far_y]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $far_branch
  }
}
global_connect
puts [format "BIST chains to lane 1: %d branches, far buffers at y %.1f from x %.1f to %.1f" [llength $branches] \
  [to_um $far_y] [to_um $far_x] [to_um $last]]
if {[llength $branches] == 0} {
  error "no BIST net reaches both lanes"
}
