source flow/util.tcl
load_stage 3_2_scan_stitch
read_constraints

set block [ord::get_db_block]
set failures 0

# CONSTRAINTS
check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops

# MACROS
# Every SRAM lies inside the core on the manufacturing grid, is fixed, and
# overlaps no other macro.
set core [$block getCoreArea]
set grid [expr {max(1, [[[ord::get_db] getTech] getManufacturingGrid])}]
set macros [macro_instances]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL: macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL: macro $name leaves the core"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "FAIL: macro $name is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
        [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      puts "FAIL: macro $name overlaps [$other getName]"
      incr failures
    }
  }
}
puts "macros checked: [llength $macros]"

# SUPPLY PINS
# The cells are not yet on their rows, so the grid itself is checked, with
# the SRAM pins that it must reach.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$open_pins < 10} {
        puts "FAIL: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
      incr open_pins
    }
  }
}
puts "unconnected supply pins: $open_pins"
incr failures $open_pins
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "FAIL: grid of $net: $message"
    incr failures
  }
}

if {$failures > 0} {
  error "$failures placement checks failed"
}
puts "placement checks passed"

# NETLIST FOR EQUIVALENCE
# The stitched placement is the last netlist of the CI flow.
write_verilog $::env(LAYOUT_DIR)/3_2_scan_stitch.v
