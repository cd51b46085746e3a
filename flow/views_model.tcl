set platform $::env(FLOW_HOME)/platforms/asap7
set revision $::env(REV)
set output $::env(REV_DIR)
set corner $::env(CORNER)
set process [dict get {ss SS ff FF} $corner]

# MODEL IN A WRAPPER
# The block's Liberty model stands alone in a wrapper with the block's own
# ports, driven and loaded as the block's SDC drives and loads them.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
read_liberty $output/tx_scheduler_${revision}_$corner.lib

set file [open $output/6_final.v]
set netlist [read $file]
close $file
set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?\w+;} $netlist]
set names {}
foreach declaration $declarations {
    lappend names [string trim [lindex [split [string trim $declaration] " "] end] ";"]
}
set wrapper $output/views_wrapper_$corner.v
set file [open $wrapper w]
puts $file "module wrapper ([join $names {, }]);"
puts $file [join $declarations "\n"]
set connections {}
foreach name $names {
    lappend connections ".$name\($name\)"
}
puts $file "tx_scheduler u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design wrapper

# CONSTRAINTS
create_clock -name clk -period 1120 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# PORT TIMING
# The same budgets from the clock port edge as flow/views.tcl gives the
# block. The model's slack at each port is compared with the block's.
set file [open $output/views_ports_$corner.txt]
set block_ports [split [string trim [read $file]] "\n"]
close $file

foreach {pattern clock budget} {
    doorbell_* clk 450 return_* clk 500 select_* clk 500 ring_in_* ring_clk 4000 ring_out_* ring_clk 4000
} {
    set inputs [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay -clock $clock -max $budget $inputs
        set_input_delay -clock $clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay -clock $clock -max $budget $outputs
        set_output_delay -clock $clock -min 0 $outputs
    }
}

proc port_slack {name direction side} {
    set port [get_ports $name]
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    if {![llength $ends]} { return - }
    return [format %.1f [get_property [lindex $ends 0] slack]]
}

# COMPARISON
set report [open $output/views_compare_$corner.rpt w]
puts $report [format "%-22s %-6s %9s %9s %7s %9s %9s %7s %s" port dir setup model diff hold model diff note]
set worst {}
set untimed 0
foreach line $block_ports {
    lassign $line name direction block_setup setup_bank block_hold hold_bank
    set model_setup [port_slack $name $direction max]
    set model_hold [port_slack $name $direction min]
    if {$block_setup eq "-" || $model_setup eq "-"} {
        if {$block_setup ne $model_setup} {
            error "$name is timed in one view only: block $block_setup, model $model_setup"
        }
        incr untimed
        continue
    }
    set note [expr {$setup_bank || $hold_bank ? "estimate, through a bank" : ""}]
    set setup_diff [expr {$model_setup - $block_setup}]
    set hold_diff [expr {$model_hold - $block_hold}]
    puts $report [format "%-22s %-6s %9.1f %9.1f %7.1f %9.1f %9.1f %7.1f %s" $name $direction \
        $block_setup $model_setup $setup_diff $block_hold $model_hold $hold_diff $note]
    foreach check {setup hold} difference [list $setup_diff $hold_diff] {
        set key "$check $direction [expr {$note eq "" ? "register" : "bank"}]"
        if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
            dict set worst $key [list $difference $name]
        }
    }
}
puts $report "$untimed ports untimed in both views (constant or unused bits)"
dict for {key value} $worst {
    puts $report [format "largest %s difference: %+.1f ps at %s" $key {*}$value]
}
close $report
puts [exec tail -9 $output/views_compare_$corner.rpt]
