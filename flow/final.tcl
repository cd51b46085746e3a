source flow/corners.tcl

read_db $::env(REV_DIR)/5_4_eco.odb
set block [ord::get_db_block]
set output $::env(REV_DIR)

# FILL
# Every row is filled, since the deck checks the wells of whole rows. The
# filler takes the threshold implant of its neighbours, so each flavour's
# fillers are offered. Decap cells are left out: placed after routing, they
# can break spacing to the wires.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# DATABASE
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $output/6_final.odb
write_def $output/6_final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $output/6_final.v
write_verilog -include_pwr_gnd $output/6_final_pg.v

# PARASITICS
# The extraction rules hold no via resistance, which the database takes from
# the platform's RC settings. ASAP7 has one set of rules, so both corners'
# files hold the same extraction.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss ff} {
    write_spef $output/6_final_$corner.spef
}

# TIMING
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach corner {ss ff} {
    read_spef -corner $corner $output/6_final_$corner.spef
}

file delete $output/final_timing.rpt
foreach scene {ss ff} {
    set scene_object [sta::find_scene $scene]
    set report [open $output/final_timing.rpt a]
    foreach side {max min} check {setup hold} {
        puts $report [format "%s %s worst %.1f ps, total %.1f ps" $scene $check \
            [expr {1e12 * [sta::worst_slack_scene $scene_object $side]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene_object $side]}]]
    }
    close $report
    report_clock_skew -scenes $scene >> $output/final_timing.rpt
}
report_checks -path_delay max -scenes ss -group_path_count 5 -format end >> $output/final_timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format end >> $output/final_timing.rpt
report_checks -path_delay max -scenes ss -fields {fanout cap slew} -digits 1 >> $output/final_timing.rpt

# CELLS
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $physical || [[$inst getMaster] isBlock]} continue
    dict incr counts [lindex [split $master _] end]
    dict incr counts all
}
set report [open $output/final_cells.rpt w]
foreach vt {L R SL} {
    puts $report [format "%-4s %6d cells %5.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / [dict get $counts all]}]]
}
close $report
report_design_area

file copy -force constraints/func.sdc $output/6_final.sdc
