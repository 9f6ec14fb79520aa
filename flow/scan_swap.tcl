source flow/util.tcl
load_stage 2_1_floorplan
read_constraints

# SCAN FLOP SWAP
# scan_replace crashes on this kit once the power grid exists, and the two
# masters differ in their pins, so each flop is rebuilt as its scan twin
# with the same name and nets. SCE goes to scan_en now; SCD is left open
# until the chains are stitched.
array set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "the netlist has no scan_en port"
}
set scan_en [$scan_en_port getNet]

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists scan_twin($master_name)]} {
    if {[regexp {^sg13g2_df} $master_name]} {
      lappend left "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster $scan_twin($master_name)]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan swap: $swapped flops"
if {[llength $left] > 0} {
  error "flops without a scan twin: [lrange $left 0 9]"
}

save_stage 2_2_scan_swap
