source flow/settings/place.tcl
source flow/corners.tcl

read_db $::env(REV_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]

source $platform/setRC.tcl
source flow/layer_rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $placement_dont_use

# LAYER ADJUSTMENTS
# M2 keeps the largest share for pin access, and M3 the next, since the
# supply via stacks land on it at every rail under a strap.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M7 0.1

# GLOBAL ROUTE
# Congestion is allowed here so that its map is written, and the stage then
# stops on any overflow: detailed routing starts only from a clean one.
set output $::env(REV_DIR)
set dbu [$block getDbUnitsPerMicron]
pin_access
file delete -force $output/grt_congestion.rpt
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $output/grt_congestion.rpt -verbose

# A map of the overflow in cells of one hundredth of the width by one
# twentieth of the height, darker where more tracks are missing.
set die [$block getDieArea]
set columns 100
set rows 20
set overflow 0
array set missing {}
if {[file exists $output/grt_congestion.rpt]} {
    set text [exec cat $output/grt_congestion.rpt]
    foreach {- tracks x y} [regexp -all -inline {overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\)} $text] {
        set column [expr {min($columns - 1, int($x * $dbu / [$die dx] * $columns))}]
        set row [expr {min($rows - 1, int($y * $dbu / [$die dy] * $rows))}]
        set missing($row,$column) [expr {[info exists missing($row,$column)] ? $missing($row,$column) + $tracks : $tracks}]
        incr overflow $tracks
    }
}
set shades { .:-=+*#%@}
set report [open $output/grt_congestion_map.rpt w]
puts $report "overflow $overflow tracks, [array size missing] of [expr {$rows * $columns}] map cells"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column < $columns} {incr column} {
        set tracks [expr {[info exists missing($row,$column)] ? $missing($row,$column) : 0}]
        append line [string index $shades [expr {min(9, int(ceil(log($tracks + 1) / log(2))))}]]
    }
    puts $report "|$line|"
}
close $report

if {$overflow} {
    write_db $output/5_1_grt_failed.odb
    error "global routing leaves an overflow of $overflow tracks, mapped in $output/grt_congestion_map.rpt"
}

# TIMING REPAIR
# Parasitics now follow the routes. Cells that repair adds or moves are
# routed again incrementally.
# Long nets extract heavier than the estimate (runs/rc_regression.rst), and
# 31 pins of run r13 ended up to 5% over the 320 ps slew limit, so repair
# keeps a 10% margin on slew and capacitance.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $output/grt_congestion_repair.rpt

# Repair aims at zero. Aimed 40 ps higher, it spent the SLVT cells and the
# sizes that the routed ECO needs, and lost the gain to legalization in the
# full band (run r09). With the fitted layer RC the estimate reads about 30
# ps short on the base revision, and repair then swung between -18 and -44
# ps for over 900 iterations without gain (run r13), so it is capped at 300
# iterations.
estimate_parasitics -global_routing
repair_timing -setup -max_iterations 300 -skip_last_gasp -verbose

# Nets that repair changed are timed from the placement estimate until they
# are routed again, and under the crowded upper layers of the reduced band
# some of them then detour on M1 to M4 (run r14 reduced: a bank_take net
# grew from 30 to 42 um, and the stage went from +1.4 to -41.5 ps). Repair
# therefore runs a second round on the new routes, and design repair follows
# it for the slews that timing repair leaves.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $output/grt_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -max_iterations 150 -skip_last_gasp -verbose
repair_design -slew_margin 10 -cap_margin 10
unset_case_analysis [get_ports scan_enable]
repair_timing -hold -hold_margin 15 -verbose
set_case_analysis 0 [get_ports scan_enable]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $output/grt_congestion_repair.rpt
check_placement -verbose

# ANTENNAS
# ASAP7's technology LEF has no antenna rules, so there is nothing to repair.
# The check runs to record that.
check_antennas -report_file $output/grt_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
file delete $output/grt_timing.rpt
foreach scene {ss ff} {
    set scene_object [sta::find_scene $scene]
    set report [open $output/grt_timing.rpt a]
    foreach side {max min} check {setup hold} {
        puts $report [format "%s %s worst %.1f ps, total %.1f ps" $scene $check \
            [expr {1e12 * [sta::worst_slack_scene $scene_object $side]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene_object $side]}]]
    }
    close $report
}
report_checks -path_delay max -scenes ss -group_path_count 5 -format end >> $output/grt_timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format end >> $output/grt_timing.rpt
report_checks -path_delay max -scenes ss -fields {fanout cap slew} -digits 1 >> $output/grt_timing.rpt

write_db $output/5_1_grt.odb
file copy -force constraints/func.sdc $output/5_1_grt.sdc
