source flow/settings/place.tcl
source flow/corners.tcl

# One session reads one database in one mode. STEP extract reads the
# detailed routes of 5_2_route.odb and extracts them as sign-off does, STEP
# estimate reads the global routes of 5_1_grt.odb and estimates them from
# setRC.tcl and, when LAYER_RC names it, the fitted file on top.
set step $::env(STEP)
set mode $::env(MODE)
set output $::env(OUTPUT)
set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : $step}]
file mkdir $output

if {$step eq "extract"} {
    read_db $::env(RUN_DIR)/5_2_route.odb
} elseif {$step eq "estimate"} {
    read_db $::env(RUN_DIR)/5_1_grt.odb
} else {
    error "STEP must be extract or estimate, not $step"
}
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source $platform/setRC.tcl
if {[info exists ::env(LAYER_RC)] && $::env(LAYER_RC) ne ""} {
    source $::env(LAYER_RC)
}

# PARASITICS
# Extraction runs once, in the functional session, and the shift session
# reads its SPEF.
if {$step eq "extract"} {
    set spef $output/extracted.spef
    if {$mode eq "func"} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
    }
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -global_routing -spef_file $output/estimated_$label.spef
}

# PER-NET FIGURES
if {$mode eq "func"} {
    set nets [open $output/nets_$step.csv w]
    puts $nets "net,type,pins"
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        puts $nets [format "%s,%s,%d" [$net getName] [$net getSigType] \
            [expr {[$net getITermCount] + [$net getBTermCount]}]]
    }
    close $nets
    if {$step eq "extract"} {
        report_wire_length -net [get_nets *] -detailed_route -verbose -file $output/length_detailed.txt
    } else {
        report_wire_length -net [get_nets *] -global_route -verbose -file $output/length_global.txt
    }
}

# SLACK
set report [open $output/timing_${label}_$mode.txt w]
foreach scene {ss ff} {
    set scene_object [sta::find_scene $scene]
    foreach side {max min} check {setup hold} {
        puts $report [format "slack %s %s %s %.1f" $mode $scene $check \
            [expr {1e12 * [sta::worst_slack_scene $scene_object $side]}]]
    }
}

# CLOCK ARRIVALS
# The clock pins of the registers and banks, whose mean sets the port
# budgets, and the banks alone, which the tree clocks early on purpose.
foreach scene {ss ff} property {arrival_max_rise arrival_min_rise} {
    set all {}
    set banks {}
    foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock"] {
        set time [get_property $pin $property]
        if {$time eq "" || $time eq "INF"} continue
        lappend all $time
        if {[string match *fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend banks $time
        }
    }
    puts $report [format "clock %s %s registers %d mean %.1f min %.1f max %.1f banks %d mean %.1f" \
        $mode $scene [llength $all] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
        [llength $banks] [expr {[tcl::mathop::+ {*}$banks] / max(1, [llength $banks])}]]
}

# WORST PATHS
# Endpoints and slacks of the 200 worst setup paths at SS and hold paths at
# FF, to compare path by path.
foreach scene {ss ff} side {max min} check {setup hold} {
    foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 200 -endpoint_path_count 1] {
        set path [$path_end path]
        puts $report [format "path %s %s %s %.1f %s %s" $mode $scene $check \
            [sta::time_sta_ui [$path_end slack]] \
            [get_full_name [[$path start_path] pin]] [get_full_name [$path_end pin]]]
    }
}
close $report

# PATH IN FULL
# One path named by PATH_FROM and PATH_TO, to compare stage by stage.
if {[info exists ::env(PATH_FROM)]} {
    report_checks -path_delay max -scenes ss -fields {cap slew fanout} -digits 1 \
        -from [get_pins $::env(PATH_FROM)] -to [get_pins $::env(PATH_TO)] > $output/path_${label}_$mode.txt
}
