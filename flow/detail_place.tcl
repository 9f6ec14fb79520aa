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

estimate_parasitics -placement
repair_design -case_ports

# SYNCHRONIZER STAGES
# Global placement can pull the stages of a synchronizer far apart, which
# eats into the settling time of the first. Each later stage is put on top
# of the stage before it, and the legalizer sets it beside.
set block [ord::get_db_block]
set stages {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*(sync|reset)\.)stage([0-9])_q([^$]*)} [$inst getName] -> prefix - stage bit]} {
    dict set stages "$prefix $bit" $stage $inst
  }
}
dict for {key by_stage} $stages {
  foreach stage [lsort -integer [dict keys $by_stage]] {
    if {$stage == 1} {
      continue
    }
    if {![dict exists $by_stage [expr {$stage - 1}]]} {
      error "$key has no stage [expr {$stage - 1}]"
    }
    set before [dict get $by_stage [expr {$stage - 1}]]
    lassign [$before getLocation] x y
    [dict get $by_stage $stage] setLocation [expr {$x + [[$before getMaster] getWidth]}] $y
  }
}
puts "synchronizer stages placed together: [dict size $stages] synchronizer bits"

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

save_stage 3_3_detail_place
