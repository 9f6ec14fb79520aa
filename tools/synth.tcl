lassign $argv out_dir file_list sdc_file top
if {$sdc_file eq ""} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC_FILE \[TOP\]"
}
if {$top eq ""} {
    set top leucite_sfu
}
file mkdir $out_dir

# LIBRARIES
# The slow standard cells come first, because the first library sets the units.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# The platform's list. sg13g2_slgcp_1 is barred only from inference, and the cells that the RTL places
# by hand stay.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_thread_count 4

# SOURCES
set sources {}
set include_dirs {}
set list_text [read [set channel [open $file_list]]]
close $channel
foreach line [split $list_text \n] {
    regsub {//.*$|#.*$} $line {} line
    foreach word $line {
        if {[regexp {^\+incdir\+(.+?)\+?$} $word -> dirs]} {
            lappend include_dirs {*}[split $dirs +]
        } elseif {[string match -I* $word]} {
            lappend include_dirs [string range $word 2 end]
        } else {
            lappend sources $word
        }
    }
}
set include_options {}
foreach dir $include_dirs {
    lappend include_options -include $dir
}
read_rtl -top $top {*}$include_options $sources

# REGISTERS AND HIERARCHY
# Every register of the RTL keeps its name and its polarity, and constant or equal ones are not merged,
# because the register-by-register checks against the RTL cannot follow merged or inverted flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their borders only for the per-unit report, and logic is optimised across them. sfu_benes
# holds no register and would be spread over its neighbours, so its own border stays.
set_keep_hierarchy -all -across
set_keep_hierarchy sfu_benes

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file
# Aim at 88% of the period: placement and its wires took about 1 ns more than the estimate at full aim.
set_layout_estimate -figures {aim 0.88}

# The clock gates are placed by hand. Without dont_touch, one whose enable turns out constant would go.
set clock_gates [get_cells -hierarchical -filter "ref_name == sfu_clock_gate" *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# The ID word's tie cells are the bits that a metal change sets, so each one stays, with its own net.
set id_ties [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*" *]
foreach cell $id_ties {
    puts "ID tie [get_property $cell full_name]"
}
if {[llength $id_ties] != 16} {
    error "expected 16 ID tie cells, found [llength $id_ties]"
}
set_dont_touch $id_ties

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_cell_usage > $out_dir/cells_by_unit.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_check_types > $out_dir/design_rules.rpt
report_self_check > $out_dir/self_check.rpt
write_register_record -flat $out_dir/registers.tsv

# NETLIST
write_netlist -flat -paths $out_dir/$top.v
