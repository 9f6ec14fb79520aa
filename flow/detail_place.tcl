source flow/util.tcl
load_stage 3_2_scan_stitch
read_constraints

# REPAIR
# scan_en reaches every scan flop. Repair passes over a net held by case
# analysis, so the case is lifted in this session while the net gets its
# buffer tree; later stages read the constraints afresh.
catch {unset_case_analysis [get_ports scan_en]}
# scan_mode is lifted too, so that the gates on scan_out are not taken as
# constant and their ports get buffers.
catch {unset_case_analysis [get_ports scan_mode]}

# PORT BUFFERS
# Every port that switches gets a buffer of its own next to the pin, so no
# port meets the logic behind it directly.
buffer_ports -inputs -outputs

source flow/bist_chains.tcl

# RESET DISTRIBUTION
# The tree's buffers are kept from the repairs, which left free had sized
# its root down to a buf_2 and its leaves to buf_1 and strung their own
# buffers behind it; the repairs still buffer its long nets.
source flow/reset_tree.tcl
build_reset_tree [instance_prefix]u_core_reset reset_tree_core
global_connect
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match reset_tree_core_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# The synchronizer stages are kept from this repair, which once cloned a
# reset synchronizer's last stage, and the clone stood apart from its stack.
# They are freed again for the tree builder, which stops at a dont_touch
# register.
set synchronizer_insts [concat {*}[synchronizer_stacks]]
foreach inst $synchronizer_insts {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
repair_design -case_ports
foreach inst $synchronizer_insts {
  $inst setDoNotTouch 0
}

# SYNCHRONIZERS
place_synchronizers

# ID TIE PAIRS
# Each ID bit's tie cell gets a tie of the other value beside it, so that
# a metal change can set the bit either way. The partner drives a net of
# its own: the netlist drops a cell that has no connection, and moving a
# bit onto an open partner would then count as a cell added and removed
# rather than a change of connections. Both are locked; the ID ties are
# kept from repair since the floorplan.
set block [ord::get_db_block]
set other(sg13g2_tiehi) [[ord::get_db] findMaster sg13g2_tielo]
set other(sg13g2_tielo) [[ord::get_db] findMaster sg13g2_tiehi]
set taken [occupied_rows]
set pairs {}
foreach inst [$block getInsts] {
  if {![regexp $::env(ID_TIE_PATTERN) [$inst getName] -> bit]} {
    continue
  }
  set partner [odb::dbInst_create $block $other([[$inst getMaster] getName]) spare_id_$bit]
  set net [odb::dbNet_create $block spare_id_${bit}_net]
  $net setSigType SIGNAL
  foreach iterm [$partner getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $net setDoNotTouch 1
  place_set [list $inst $partner] [list {0 0} [list [to_um [[$inst getMaster] getWidth]] 0]] taken
  lappend pairs $inst $partner
}
if {[llength $pairs] != 32} {
  error "found [expr {[llength $pairs] / 2}] ID tie cells, not 16"
}
global_connect
foreach inst $pairs {
  $inst setDoNotTouch 1
}

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
check_synchronizers

save_stage 3_3_detail_place
