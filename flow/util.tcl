set_thread_count $::env(NUM_CORES)

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
}

# Both corners are read from the clock tree on. The corners must be named
# before the first library is read.
proc read_corner_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

proc load_stage {name {corners single}} {
  if {$corners eq "both"} {
    read_corner_libraries
  } else {
    read_libraries
  }
  read_db $::env(LAYOUT_DIR)/$name.odb
}

# Clock nets above the registers route on Metal4 and Metal5, so clock
# wires are estimated as Metal4 rather than by the platform's mix of layers.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(SETRC_FILE)
  set_wire_rc -clock -layer $::env(CLOCK_MIN_ROUTING_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)
}

# Settings that only the place-and-route tool in use offers are kept in its
# own folder, one file a stage, which TOOL_HOOKS names.
proc source_hooks {stage} {
  if {[info exists ::env(TOOL_HOOKS)] && [file exists $::env(TOOL_HOOKS)/$stage.tcl]} {
    source $::env(TOOL_HOOKS)/$stage.tcl
  }
}

proc save_stage {name} {
  write_db $::env(LAYOUT_DIR)/$name.odb
  write_def $::env(LAYOUT_DIR)/$name.def
}

proc write_slack_report {file} {
  set out [open $file w]
  puts $out [format "%-6s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner {slow fast} {
    puts $out [format "%-6s %10.3f %10.3f %10.3f %10.3f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $out
  puts [exec cat $file]
}

# Routed wires are extracted once for each corner: the slow corner takes the
# larger capacitance and the fast corner the smaller, as sign-off reads them.
proc extract_corners {name} {
  foreach {corner rules} [list slow $::env(RCX_MAX_RULES) fast $::env(RCX_MIN_RULES)] {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(LAYOUT_DIR)/${name}_$corner.spef
  }
  read_corner_parasitics $name
}

proc read_corner_parasitics {name} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(LAYOUT_DIR)/${name}_$corner.spef
  }
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# SYNCHRONIZER STAGES
# The stages of each synchronizer are found by name, in order.
proc synchronizer_stacks {} {
  set stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.*(sync|reset)\.)stage([0-9])_q([^$]*)} [$inst getName] -> prefix - stage bit]} {
      dict set stages "$prefix $bit" $stage $inst
    }
  }
  set stacks {}
  dict for {key by_stage} $stages {
    set stack {}
    foreach stage [lsort -integer [dict keys $by_stage]] {
      if {$stage != [llength $stack] + 1} {
        error "$key has no stage [expr {[llength $stack] + 1}]"
      }
      lappend stack [dict get $by_stage $stage]
    }
    lappend stacks $stack
  }
  return $stacks
}

proc stage_distance {first second} {
  set box_a [$first getBBox]
  set box_b [$second getBBox]
  set dx [expr {([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) / 2.0}]
  set dy [expr {([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax]) / 2.0}]
  return [to_um [expr {sqrt($dx * $dx + $dy * $dy)}]]
}

# PLACED SETS
# A set of cells that must stand together (the stages of a synchronizer
# one above the other, a tie cell and its partner side by side) is placed
# whole on free sites near where global placement put its first cell, and
# locked, ahead of legalization. Free means inside a row, clear of every
# blockage and of cells already fixed or locked. Offsets give each cell's
# place against the first, in um across and in rows up.
proc occupied_rows {} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set taken [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  set core_bottom [[$block getCoreArea] yMin]
  foreach row [$block getRows] {
    dict set taken [[$row getBBox] yMin] {}
  }
  foreach box $boxes {
    set first [expr {max(0, ([$box yMin] - $core_bottom) / $row_height)}]
    for {set y [expr {$core_bottom + $first * $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
      if {[dict exists $taken $y] && $y + $row_height > [$box yMin]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $taken
}

proc place_set {insts offsets taken_name} {
  upvar $taken_name taken
  set block [ord::get_db_block]
  set row_site [[lindex [$block getRows] 0] getSite]
  set site_width [$row_site getWidth]
  set row_height [$row_site getHeight]
  set segments [dict create]
  set orient [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orient [$box yMin] [$row getOrient]
  }
  set core [$block getCoreArea]
  lassign [[lindex $insts 0] getLocation] x y
  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
  for {set reach 0} {$reach < 400} {incr reach} {
    for {set rows 0} {$rows <= $reach} {incr rows} {
      set sites [expr {($reach - $rows) * 4}]
      foreach row_sign {1 -1} {
        foreach site_sign {1 -1} {
          set try_x [expr {$x + $site_sign * $sites * $site_width}]
          set try_y [expr {$y + $row_sign * $rows * $row_height}]
          set boxes {}
          foreach inst $insts offset $offsets {
            lassign $offset dx drow
            set left [expr {$try_x + [to_dbu $dx]}]
            set bottom [expr {$try_y + $drow * $row_height}]
            lappend boxes [list $inst $left $bottom [expr {$left + [[$inst getMaster] getWidth]}]]
          }
          set free 1
          foreach box $boxes {
            lassign $box inst left bottom right
            if {![dict exists $segments $bottom]} {
              set free 0
              break
            }
            set held 0
            foreach segment [dict get $segments $bottom] {
              if {$left >= [lindex $segment 0] && $right <= [lindex $segment 1]} {
                set held 1
              }
            }
            foreach interval [dict get $taken $bottom] {
              if {$left < [lindex $interval 1] && [lindex $interval 0] < $right} {
                set held 0
              }
            }
            if {!$held} {
              set free 0
              break
            }
          }
          if {$free} {
            foreach box $boxes {
              lassign $box inst left bottom right
              $inst setOrient [dict get $orient $bottom]
              $inst setLocation $left $bottom
              $inst setPlacementStatus LOCKED
              dict lappend taken $bottom [list $left $right]
            }
            return [to_um [expr {abs($try_x - $x) + abs($try_y - $y)}]]
          }
        }
      }
    }
  }
  error "no free place for [[lindex $insts 0] getName] and the cells that stand with it"
}

# Each synchronizer stands in one column, stage above stage.
proc place_synchronizers {} {
  set taken [occupied_rows]
  set count 0
  set moved 0
  foreach stack [synchronizer_stacks] {
    set offsets {}
    for {set index 0} {$index < [llength $stack]} {incr index} {
      lappend offsets [list 0 $index]
    }
    set moved [expr {max($moved, [place_set $stack $offsets taken])}]
    incr count
  }
  puts [format "synchronizers placed as columns: %d, farthest from the global place %.1f um" $count $moved]
  return $count
}

# Stages must stay within SYNC_STAGE_DISTANCE; the flow stops otherwise.
proc check_synchronizers {} {
  set worst 0
  foreach stack [synchronizer_stacks] {
    foreach before [lrange $stack 0 end-1] later [lrange $stack 1 end] {
      set distance [stage_distance $before $later]
      if {$distance > $::env(SYNC_STAGE_DISTANCE)} {
        error [format "synchronizer stages %s and %s lie %.2f um apart" [$before getName] [$later getName] $distance]
      }
      set worst [expr {max($worst, $distance)}]
    }
  }
  puts [format "synchronizer stages at most %.2f um apart" $worst]
}

# LANES AND INSTANCE NAMES
# The four-lane derivative sets SFU_LANES, and its top holds the block as
# one instance, whose path INSTANCE_PREFIX gives (u_sfu.). Lanes 0 and 1
# take the north corners and lanes 2 and 3 the south ones, mirrored about
# the horizontal centre line; even lanes are on the west side.
proc lane_count {} {
  if {[info exists ::env(SFU_LANES)] && $::env(SFU_LANES) ne ""} {
    return $::env(SFU_LANES)
  }
  return 2
}

proc instance_prefix {} {
  if {[info exists ::env(INSTANCE_PREFIX)]} {
    return $::env(INSTANCE_PREFIX)
  }
  return ""
}

proc unit_path {name} {
  set prefix [instance_prefix]
  if {$prefix ne "" && [string first $prefix $name] == 0} {
    return [string range $name [string length $prefix] end]
  }
  return $name
}

proc lane_north {lane} {
  return [expr {$lane < 2}]
}

proc lane_west {lane} {
  return [expr {$lane % 2 == 0}]
}

# The grating map stands against the north or south edge, so the upper
# SRAM of a pair is the grating in the north and the mirror in the south.
# The pair's map channel runs from the lower one's top to the upper one's
# bottom.
proc lane_upper_sram {lane} {
  return [expr {[lane_north $lane] ? "grating" : "mirror"}]
}

proc lane_lower_sram {lane} {
  return [expr {[lane_north $lane] ? "mirror" : "grating"}]
}
