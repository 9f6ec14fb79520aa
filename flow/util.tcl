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
# Placement and repair can pull the stages of a synchronizer apart, which
# eats into the settling time of the first. Each later stage is set beside
# the stage before it, and only these flops are legalized, every other cell
# held. Where the legalizer finds no site close by, the next round moves the
# earlier stage beside the later one instead. Returns the number of
# synchronizer bits.
proc stage_distance {first second} {
  set box_a [$first getBBox]
  set box_b [$second getBBox]
  set dx [expr {([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) / 2.0}]
  set dy [expr {([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax]) / 2.0}]
  return [to_um [expr {sqrt($dx * $dx + $dy * $dy)}]]
}

proc place_synchronizers {} {
  set block [ord::get_db_block]
  set stages {}
  foreach inst [$block getInsts] {
    if {[regexp {^(.*(sync|reset)\.)stage([0-9])_q([^$]*)} [$inst getName] -> prefix - stage bit]} {
      dict set stages "$prefix $bit" $stage $inst
    }
  }
  set pairs {}
  dict for {key by_stage} $stages {
    foreach stage [lsort -integer [dict keys $by_stage]] {
      if {$stage == 1} {
        continue
      }
      if {![dict exists $by_stage [expr {$stage - 1}]]} {
        error "$key has no stage [expr {$stage - 1}]"
      }
      lappend pairs [list [dict get $by_stage [expr {$stage - 1}]] [dict get $by_stage $stage]]
    }
  }
  for {set round 0} {$round < 4} {incr round} {
    set moved {}
    foreach pair $pairs {
      lassign $pair before later
      if {$round > 0 && [stage_distance $before $later] <= $::env(SYNC_STAGE_DISTANCE)} {
        continue
      }
      if {$round % 2 == 0} {
        lassign [$before getLocation] x y
        $later setLocation [expr {$x + [[$before getMaster] getWidth]}] $y
        lappend moved [$later getName]
      } else {
        lassign [$later getLocation] x y
        $before setLocation [expr {$x - [[$before getMaster] getWidth]}] $y
        lappend moved [$before getName]
      }
    }
    if {[llength $moved] == 0} {
      break
    }
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
  }
  foreach pair $pairs {
    lassign $pair before later
    if {[stage_distance $before $later] > $::env(SYNC_STAGE_DISTANCE)} {
      puts [format "synchronizer stages %s and %s lie %.2f um apart" [$before getName] [$later getName] [stage_distance $before $later]]
    }
  }
  return [dict size $stages]
}
