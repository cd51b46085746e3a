source flow/corners.tcl

read_db $::env(REV_DIR)/5_2_route.odb
set block [ord::get_db_block]
set output $::env(REV_DIR)

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# PARASITICS
# The routed wires are extracted as sign-off extracts them. On r07 the two
# gave the same worst setup slack to the tenth of a picosecond.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output/eco.spef
foreach corner {ss ff} {
    read_spef -corner $corner $output/eco.spef
}

proc slacks {} {
    set line ""
    foreach scene {ss ff} side {max min} check {setup hold} {
        set scene_object [sta::find_scene $scene]
        append line [format "  %s %s %.1f ps (%.1f)" $scene $check \
            [expr {1e12 * [sta::worst_slack_scene $scene_object $side]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene_object $side]}]]
    }
    return $line
}
set before [slacks]
puts "before$before"

# VT SWAP
# The flavours of a cell share its footprint and pins, so a swap needs no
# new placement or routing. OpenROAD's own repair on this database either
# rebuilds nets from global routes that miss pins (RSZ-0074) or falls back
# to wire-load models, so the swaps are chosen here from the extracted
# timing. Each round takes every LVT and RVT cell on the failing paths to
# SLVT, and SLVT stays under the specification's 28% of cells.
# Margins are in ps, the libraries' time unit, in which find_timing_paths
# takes its slack bound.
set margin 2.0
set slvt_limit 0.26
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt] || [string match TAPCELL* $name]} continue
    incr cells
    if {$vt eq "SL"} { incr slvt }
}

set swapped 0
for {set round 0} {$round < 20} {incr round} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $margin] {
        foreach pin [[$path_end path] pins] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {$inst eq "NULL"} continue
            set master [[$inst getMaster] getName]
            if {[regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> base vt]} {
                dict set candidates $inst ${base}_ASAP7_75t_SL
            }
        }
    }
    if {![dict size $candidates]} break
    dict for {inst master} $candidates {
        if {$slvt + 1 > $slvt_limit * $cells} break
        set new [[ord::get_db] findMaster $master]
        if {$new eq "NULL"} continue
        $inst swapMaster $new
        incr slvt
        incr swapped
    }
    puts "round $round: [dict size $candidates] candidates, $swapped swapped,[slacks]"
    if {$slvt + 1 > $slvt_limit * $cells} break
}

# SLEW
# Long routes extract heavier than their global-route estimate, and the swaps
# above add input capacitance, so a few nets end over the 320 ps limit (run
# r14: 21 pins on two nets at SS). Their drivers go to SLVT, which drives
# harder from the same footprint, and a driver that is SLVT already takes
# the next size of its own flavour that drives at least twice as hard.
# A cell is resized once: after a resize this session still read the pin of
# run r14's net3844 over 300 ps, where the layout extracted again read 235.
# flow/eco_apply.tcl places and routes the resized cells again. The search
# stops at 300 ps to keep a margin for the sign-off extraction.
proc larger_master {name} {
    set pattern {^([A-Z0-9]+?)x(\d*)(?:p(\d+))?(f?)_ASAP7_75t_(SL|L|R)$}
    if {![regexp $pattern $name -> function whole fraction - vt]} { return "" }
    set drive [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : "0.$fraction")}]
    set best ""
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![regexp $pattern [$master getName] -> other_function other_whole other_fraction - other_vt]} continue
            if {$other_function ne $function || $other_vt ne $vt} continue
            set other_drive [expr {($other_whole eq "" ? 0 : $other_whole) + ($other_fraction eq "" ? 0 : "0.$other_fraction")}]
            if {$other_drive < 2 * $drive} continue
            if {$best eq "" || $other_drive < [lindex $best 1]} { set best [list [$master getName] $other_drive] }
        }
    }
    return [lindex $best 0]
}

set_max_transition 300 [current_design]
set slew_swapped 0
set slew_resized 0
set resized {}
set slew_left {}
for {set round 0} {$round < 4} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach {- name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] $name
        }
    }
    if {![dict size $drivers]} break
    set slew_left {}
    dict for {inst name} $drivers {
        set master [[$inst getMaster] getName]
        if {[regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> base vt] && $slvt + 1 <= $slvt_limit * $cells} {
            $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
            incr slvt
            incr slew_swapped
            continue
        }
        set larger [larger_master $master]
        if {$larger eq "" || [dict exists $resized $inst]} {
            lappend slew_left "[$inst getName] ($master) at $name"
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $larger]
        dict set resized $inst 1
        incr slew_resized
    }
    puts "slew round $round: [dict size $drivers] drivers, $slew_swapped swapped, $slew_resized resized,[slacks]"
    if {[llength $slew_left] == [dict size $drivers]} break
}
set after [slacks]

# HOLD
# What the clock tree and global route left after extraction, in both modes:
# functional with scan_enable held at 0, and with it free, which gives the
# shift paths into SE and SI. Each failing load pin gets a chain of delay
# cells, as many as its miss needs at about 10 ps a cell at FF, where its
# setup slack at SS leaves twice that room. flow/eco_apply.tcl inserts them.
# The margin is 10 ps because the ECO route also moves untouched wires: in
# run r15 a scan_in link went from above 5 ps here to -1.8 ps at SS.
set hold_margin 10.0
set cell_delay 10.0
set misses {}
foreach case {held free} {
    if {$case eq "free"} { unset_case_analysis [get_ports scan_enable] }
    foreach scene {ss ff} {
        foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 500 \
                -endpoint_path_count 1 -slack_max $hold_margin] {
            if {[[$path_end pin] is_top_level_port]} continue
            set pin [get_full_name [$path_end pin]]
            set need [expr {$hold_margin - 1e12 * [$path_end slack]}]
            if {![dict exists $misses $pin] || [dict get $misses $pin] < $need} { dict set misses $pin $need }
        }
    }
    if {$case eq "free"} { set_case_analysis 0 [get_ports scan_enable] }
}
set hold_list [open $output/eco_hold.txt w]
set skipped 0
dict for {pin need} $misses {
    set count [expr {min(8, int(ceil($need / $cell_delay)))}]
    set setup [lindex [find_timing_paths -path_delay max -to [get_pins $pin] -scenes ss] 0]
    if {$setup ne "" && 1e12 * [$setup slack] < 2.0 * $count * $cell_delay} {
        incr skipped
        continue
    }
    puts $hold_list [list $pin $count [format %.1f $need]]
}
close $hold_list
puts "hold: [dict size $misses] load pins miss by up to [tcl::mathfunc::max 0 {*}[dict values $misses]] ps, $skipped left for lack of setup room"

# REPORTS
set report [open $output/eco.rpt w]
puts $report "before$before"
puts $report "after $after"
puts $report "hold: [dict size $misses] load pins below the $hold_margin ps margin, $skipped without setup room for delay cells"
puts $report [format "cells swapped to SLVT %d, SLVT %d of %d cells (%.1f%%)" $swapped $slvt $cells \
    [expr {100.0 * $slvt / $cells}]]
puts $report "slew drivers swapped to SLVT $slew_swapped, resized $slew_resized, left over 300 ps [llength $slew_left]"
foreach line $slew_left {
    puts $report "  $line"
}
close $report
file delete $output/eco.spef

# SWAPS
# Extraction drops the router's patches from the database in memory, so the
# swaps are applied to a fresh copy by flow/eco_apply.tcl.
set list [open $output/eco_swaps.txt w]
foreach inst [$block getInsts] {
    puts $list [list [$inst getName] [[$inst getMaster] getName]]
}
close $list
