source flow/corners.tcl

read_db $::env(REV_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef -corner ss $::env(REV_DIR)/6_final_ss.spef
read_spef -corner ff $::env(REV_DIR)/6_final_ff.spef

# STAGES OF THE SELECTION LOOP
# Each stage is named by the registers that start and end it. The banks'
# read data starts at their clock pins, since the macros are the registers.
set vf_banks u_vf_bank_group.g_bank*.u_sram.u_macro
set queue_banks u_queue_bank_group.g_bank*.g_present.u_sram.u_macro
set tenant_registers [lsearch -all -inline -glob [lmap cell [all_registers -cells] {get_full_name $cell}] u_tenant_state.*]
set tenant_data [lsearch -all -inline -glob [lmap pin [all_registers -data_pins] {get_full_name $pin}] u_tenant_state.*/D]
set stages [list \
    0 "tenant records to the VF banks' read address" \
        [get_cells $tenant_registers] [get_pins $vf_banks/raddr_in*] \
    1 "VF read data to the queue banks' read address" \
        [get_cells $vf_banks] [get_pins $queue_banks/raddr_in*] \
    2 "queue read data to the tenant records" \
        [get_cells $queue_banks] [get_pins $tenant_data] \
    3 "any register to the banks' write pins" \
        [all_registers -cells] [concat [get_pins $vf_banks/w*] [get_pins $queue_banks/w*]]]

set report [open $::env(REV_DIR)/stage_slack.rpt w]
puts $report [format "%-6s %-48s %9s %9s  %s" stage path setup hold "worst setup endpoint"]
foreach {stage name from to} $stages {
    if {![llength $from] || ![llength $to]} {
        error "stage $stage matches no start or no end"
    }
    set line [list]
    set endpoint -
    foreach side {max min} scene {ss ff} {
        set ends [find_timing_paths -from $from -to $to -path_delay $side -scenes $scene -group_path_count 1]
        if {![llength $ends]} {
            error "stage $stage has no $side path"
        }
        set end [lindex $ends 0]
        lappend line [format %.1f [get_property $end slack]]
        if {$side eq "max"} { set endpoint [get_full_name [get_property $end endpoint]] }
    }
    puts $report [format "%-6s %-48s %9s %9s  %s" $stage $name {*}$line $endpoint]
}
close $report
puts [exec cat $::env(REV_DIR)/stage_slack.rpt]
