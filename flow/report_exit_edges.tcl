source flow/util.tcl
read_db $::env(LAYOUT_DIR)/5_1_grt.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "5_1_grt.odb holds no routing grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

# CHANNEL EXITS
# Each lane's exit is the column of horizontal gcell edges on the grid line
# nearest the inner edge of its grating SRAM, over the rows between the
# lane's two SRAMs.
foreach inst [macro_instances] {
  if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_(grating|mirror)\.} [$inst getName] -> lane role]} {
    error "macro [$inst getName] belongs to no lane"
  }
  set sram_box($role,$lane) [$inst getBBox]
}
set exits {}
foreach lane {0 1} {
  set grating $sram_box(grating,$lane)
  set edge [expr {$lane == 0 ? [$grating xMax] : [$grating xMin]}]
  set line 1
  for {set index 1} {$index < [llength $grid_x] - 1} {incr index} {
    if {abs([lindex $grid_x $index] - $edge) < abs([lindex $grid_x $line] - $edge)} {
      set line $index
    }
  }
  set bottom [$sram_box(mirror,$lane) yMax]
  set top [$grating yMin]
  set rows {}
  for {set row 0} {$row < [llength $grid_y] - 1} {incr row} {
    if {[lindex $grid_y $row] < $top && [lindex $grid_y [expr {$row + 1}]] > $bottom} {
      lappend rows $row
    }
  }
  lappend exits $lane $line $rows
}

# BIST BRANCHES
# Each branch to lane 1 keeps both its buffers, kept from repair, with the
# far one more than a halo east of lane 0's exit.
set exit_right [expr {[$sram_box(grating,0) xMax] + [to_dbu $::env(MACRO_PLACE_HALO)]}]
set far_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^(bist_lane1_.*)_far$} [$inst getName] -> stem]} {
    continue
  }
  set near [$block findInst ${stem}_near]
  if {$near eq "NULL" || ![$near isDoNotTouch] || ![$inst isDoNotTouch]} {
    error "[$inst getName] lacks its near buffer or is no longer kept from repair"
  }
  if {[lindex [$inst getLocation] 0] < $exit_right} {
    error [format "%s stands at x %.1f um, west of lane 0's exit and its halo" [$inst getName] [to_um [lindex [$inst getLocation] 0]]]
  }
  incr far_buffers
}
if {$far_buffers == 0} {
  error "no BIST branch to lane 1"
}
puts "BIST branches to lane 1: $far_buffers"

# HORIZONTAL LAYERS
set layers {}
set first [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set last [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
for {set level $first} {$level <= $last} {incr level} {
  set layer [$tech findRoutingLayer $level]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lappend layers $layer
  }
}

# GUIDE USE
# A guide one row high that spans an exit line crosses its edge. The router
# charges a net with a wider rule the tracks its pitch takes, rounded up.
foreach layer $layers {
  set layer_name([$layer getName]) $layer
}
set use [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {![info exists layer_name([$layer getName])]} {
      continue
    }
    set box [$guide getBox]
    foreach {lane line rows} $exits {
      set x [lindex $grid_x $line]
      if {[$box xMin] >= $x || [$box xMax] <= $x} {
        continue
      }
      set row [lsearch -exact -integer $grid_y [$box yMin]]
      if {$row < 0 || $row + 1 >= [llength $grid_y] || [lindex $grid_y [expr {$row + 1}]] != [$box yMax]} {
        continue
      }
      if {$row ni $rows} {
        continue
      }
      set cost 1
      if {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
          set pitch [expr {[$layer_rule getWidth] / 2.0 + [$layer_rule getSpacing] + [$layer getWidth] / 2.0}]
          set cost [expr {int(ceil($pitch / [$layer getPitch]))}]
        }
      }
      dict incr use "$lane $row [$layer getName]" $cost
    }
  }
}

# TABLE
# The grid holds each edge's tracks, and its usage with blocked and
# reserved tracks counted as used.
set out [open $::env(LAYOUT_DIR)/reports/5_1_exit_edges.tsv w]
puts $out "# lane\tline_um\trow_um\tlayer\ttracks\tgrid_usage\tguide_use"
foreach {lane line rows} $exits {
  foreach row $rows {
    foreach layer $layers {
      set key "$lane $row [$layer getName]"
      set guide_use [expr {[dict exists $use $key] ? [dict get $use $key] : 0}]
      puts $out [format "%d\t%.3f\t%.3f\t%s\t%.0f\t%.0f\t%d" $lane [to_um [lindex $grid_x $line]] \
        [to_um [lindex $grid_y $row]] [$layer getName] [$grid getCapacity $layer [expr {$line - 1}] $row] \
        [$grid getUsage $layer [expr {$line - 1}] $row] $guide_use]
    }
  }
}
close $out
puts "wrote $::env(LAYOUT_DIR)/reports/5_1_exit_edges.tsv"
