# RESET DISTRIBUTION
# The core reset leaves its synchronizer through the scan bypass mux and
# clears about 3,400 registers over the whole die. Left to the repair, that
# net became a string of slew buffers in series, the last registers reached
# 7 ns after the edge. A tree of buffers is built instead: the clears are
# split into groups of at most RESET_TREE_FANOUT by halving along the wider
# side, each group gets a buffer at its centre, and the buffers are grouped
# again the same way until one root buffer at the centre of the top level
# drives them. The mux stays beside the synchronizer and drives the root.

proc reset_tree_groups {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [reset_tree_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [reset_tree_groups [lrange $sorted $half end] $limit]]
}

proc build_reset_tree {synchronizer name} {
  set block [ord::get_db_block]
  set fanout $::env(RESET_TREE_FANOUT)
  set buffer_master [[ord::get_db] findMaster $::env(RESET_TREE_BUFFER)]
  set root_master [[ord::get_db] findMaster $::env(RESET_TREE_ROOT_BUFFER)]
  if {$buffer_master eq "NULL" || $root_master eq "NULL"} {
    error "reset tree: buffer masters $::env(RESET_TREE_BUFFER) or $::env(RESET_TREE_ROOT_BUFFER) not found"
  }

  # the net behind the scan bypass mux
  set last_stage [get_cells "$synchronizer.stage3_q*"]
  if {[llength $last_stage] != 1} {
    error "reset tree: [llength $last_stage] last stages match $synchronizer.stage3_q*"
  }
  set stage_net [get_nets -of_objects [get_pins -of_objects $last_stage -filter "direction == output"]]
  # the last stage also feeds the next scan flop of its chain
  set bypass [get_cells -of_objects [get_pins -of_objects $stage_net -filter "direction == input"] \
    -filter "ref_name =~ sg13g2_mux2*"]
  if {[llength $bypass] != 1} {
    error "reset tree: $synchronizer's last stage drives [llength $bypass] muxes, not one bypass mux"
  }
  set mux [sta::sta_to_db_inst $bypass]
  set root_net [[$mux findITerm X] getNet]

  # clears at the leaves
  set points {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "reset tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no place"
      }
      lappend points [list $iterm $x $y]
    }
  }
  set sinks [llength $points]
  if {$sinks <= $fanout} {
    error "reset tree: $synchronizer drives only $sinks pins"
  }

  # levels of buffers, leaves first
  set level 0
  set buffers 0
  while {[llength $points] > $fanout} {
    incr level
    set next {}
    set index 0
    foreach group [reset_tree_groups $points $fanout] {
      set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
      set buffer [odb::dbInst_create $block $buffer_master ${name}_${level}_$index]
      set net [odb::dbNet_create $block ${name}_${level}_${index}_net]
      $net setSigType SIGNAL
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm X] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr buffers
    }
    set points $next
  }

  # root at the centre of the top level
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / double([llength $points]))}]
  set root [odb::dbInst_create $block $root_master ${name}_root]
  set net [odb::dbNet_create $block ${name}_root_net]
  $net setSigType SIGNAL
  foreach point $points {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
  [$root findITerm X] connect $net
  [$root findITerm A] connect $root_net
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  incr buffers
  puts [format "reset tree %s: %d clears, %d levels, %d buffers, %d under the root" \
    $name $sinks [expr {$level + 1}] $buffers [llength $points]]
}
