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

# DETAILED PLACEMENT
detailed_placement
puts "synchronizer stages placed together: [place_synchronizers] synchronizer bits"
check_placement -verbose

save_stage 3_3_detail_place
