source flow/settings/place.tcl

read_db $::env(REV_DIR)/5_1_grt.odb
set output $::env(REV_DIR)

if {![grt::have_routes]} {
    error "the database holds no global routes"
}

# DETAILED ROUTE
# The router's result depends on its thread count, so the count is fixed
# here whatever the make run was given.
set_thread_count 7
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $output/5_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1

# CHECKS
check_antennas -report_file $output/route_antennas.rpt

set violations 0
if {[file exists $output/5_2_route_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^violation type} [exec cat $output/5_2_route_drc.rpt]]]
}
set report [open $output/route.rpt w]
puts $report "router violations $violations"
close $report
puts "router violations $violations"

write_db $output/5_2_route.odb
file copy -force constraints/func.sdc $output/5_2_route.sdc
