source flow/util.tcl
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

# ID TIE CELLS
# Repair merges and adds tie cells as it likes, and the ID's sixteen must
# stay as they are, each on its own net.
set id_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $::env(ID_TIE_PATTERN) [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    $inst setDoNotTouch 1
    incr id_ties
  }
}
if {$id_ties != 16} {
  error "found $id_ties ID tie cells, not 16"
}

# OUTLINE
set site_width 0.48
set row_height 3.78
# The margin is rounded up to whole sites across and whole rows up, so
# that rows and tracks start in step with the die.
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_width [expr {floor(($::env(DIE_WIDTH) - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($::env(DIE_WIDTH) / $::env(DIE_ASPECT) - 2 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# TRACKS
# The cells sit on a 0.48 x 0.42 grid, which the platform's own tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/macro_place.tcl
source flow/blockages.tcl
source flow/pins.tcl

save_stage 2_1_floorplan
