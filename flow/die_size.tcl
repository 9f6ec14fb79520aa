source flow/util.tcl
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

# DIE WIDTH FROM THE NETLIST
# Flops are counted at the area of their scan twins, as they will be at the
# first placement.
array set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[info exists scan_twin([$master getName])]} {
    set master [$db findMaster $scan_twin([$master getName])]
  }
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $::env(TARGET_UTILIZATION)}]
set margin $::env(CORE_MARGIN)
set aspect $::env(DIE_ASPECT)

# (W - 2m)(W / a - 2m) = A, solved for W
set b [expr {-2 * $margin * (1 + $aspect)}]
set c [expr {4 * $margin * $margin * $aspect - $core_area * $aspect}]
set width [expr {(-$b + sqrt($b * $b - 4 * $c)) / 2}]
puts [format "cell area with scan %.0f um2, SRAM area %.0f um2" $cell_area $macro_area]
puts [format "core area %.0f um2 at %.0f %%" $core_area [expr {100 * $::env(TARGET_UTILIZATION)}]]
puts [format "DIE_WIDTH = %.2f" $width]
