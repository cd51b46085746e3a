source flow/corners.tcl

# ROUND
# The ECO runs twice. The second round starts from the first one's routed
# result, so that it sees the new cells and the wires that the first round
# routed again, and takes up what they left (flow/backend.mk).
set round $::env(ECO_ROUND)
set input [dict get {1 5_2_route 2 5_3_eco} $round]
set tag [dict get {1 eco 2 eco2} $round]

read_db $::env(REV_DIR)/$input.odb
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
write_spef $output/$tag.spef
foreach corner {ss ff} {
    read_spef -corner $corner $output/$tag.spef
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
set slew_nets {}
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
    set slew_nets {}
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
            dict set slew_nets [get_full_name [get_nets -of_objects [get_pins $name]]] [list $inst $name]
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

# SETUP BUFFERS
# A path that still misses after the swaps has every cell SLVT. In run r18
# the reduced revision's worst path (-3.8 ps at sign-off) lost most of its
# time on one net: an AO22x2 pair gate, the largest of its kind, drove a
# 29 fF route to the read tree, whose OR4x1 then took 118 ps on the slow
# edge at its input (203 ps at SS in this session). One buffer there took
# that layout to +2.9 ps, with the next path through another pair gate and
# a read select flop that drove 15.5 fF with a 173 ps edge. In run r19 the
# reroute after the ECO cost up to 10 ps on paths that the ECO had left
# with a little slack. So every path under 15 ps of setup slack is read,
# and each net on it whose load sees an edge over 100 ps at SS gets a
# buffer beside its driver, which then drives the route in its place.
# Bounds of 20 ps and 80 ps also put buffers behind small buffers whose
# edge was 82 ps, which cost 20 ps there, and the reduced revision ended
# 3 ps worse than with these (run r19). What the first round leaves, the
# second finds on the extracted result. A driver that is a buffer or an
# inverter of four or more fingers already, a memory or a port is passed
# over. In a trial placement (run r22) a buffer beside an INVx8, whose load
# saw a 209 ps edge, took over its route and turned that path's +12.6 ps
# into -45.6 ps. The new wires are not extracted in this session, so the
# gain is read at sign-off. flow/eco_apply.tcl inserts and routes them.
set buffer_master BUFx6f_ASAP7_75t_SL
set buffer_margin 15.0
set buffer_slew 100.0
set buffer_limit 60
set buffers {}
foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 500 -endpoint_path_count 1 \
        -slack_max $buffer_margin] {
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max]
        if {$slew <= $buffer_slew} continue
        set net [get_nets -of_objects $pin]
        set name [get_full_name $net]
        if {[dict exists $buffers $name]} continue
        if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} continue
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
        if {[regexp {^(BUF|INV)x(\d+)} $driver_cell -> kind fingers] && $fingers >= 4} continue
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $driver]] getMaster] isBlock]} continue
        if {[dict size $buffers] >= $buffer_limit || $slvt + 1 > $slvt_limit * $cells} break
        dict set buffers $name [list [get_full_name [get_cells -of_objects $driver]] [format %.1f $slew] \
            [format %.1f [expr {1e12 * [$path_end slack]}]]]
        incr slvt
    }
}
# A slew miss whose driver is SLVT and has no larger size left (run r19:
# an AO22x2 pair gate at 336 ps against 320 at sign-off) gets the same
# buffer beside its driver, unless the driver is a large buffer or
# inverter already, whose edge the route itself makes slow.
dict for {name entry} $slew_nets {
    lassign $entry inst pin
    if {[dict exists $buffers $name] || [[$inst getMaster] isBlock]} continue
    if {[regexp {^(BUF|INV)x(\d+)} [[$inst getMaster] getName] -> kind fingers] && $fingers >= 4} continue
    if {[dict size $buffers] >= $buffer_limit || $slvt + 1 > $slvt_limit * $cells} break
    set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    dict set buffers $name [list [get_full_name [get_cells -of_objects $driver]] \
        [format %.1f [get_property [get_pins $pin] slew_max]] -]
    incr slvt
}

set buffer_list [open $output/${tag}_buffers.txt w]
dict for {name entry} $buffers {
    lassign $entry driver slew slack
    puts $buffer_list [list $name $driver $buffer_master $slew $slack]
}
close $buffer_list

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
set hold_list [open $output/${tag}_hold.txt w]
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
set report [open $output/$tag.rpt w]
puts $report "before$before"
puts $report "after $after"
puts $report "hold: [dict size $misses] load pins below the $hold_margin ps margin, $skipped without setup room for delay cells"
puts $report [format "cells swapped to SLVT %d, SLVT %d of %d cells (%.1f%%)" $swapped $slvt $cells \
    [expr {100.0 * $slvt / $cells}]]
puts $report "slew drivers swapped to SLVT $slew_swapped, resized $slew_resized, left over 300 ps [llength $slew_left]"
puts $report "setup buffers [dict size $buffers] ($buffer_master beside the driver)"
dict for {name entry} $buffers {
    lassign $entry driver slew slack
    set reason [expr {$slack eq "-" ? "over the slew limit" : "path slack $slack ps"}]
    puts $report "  $name: driver $driver, edge $slew ps at the load, $reason"
}
foreach line $slew_left {
    puts $report "  $line"
}
close $report
file delete $output/$tag.spef

# SWAPS
# Extraction drops the router's patches from the database in memory, so the
# swaps are applied to a fresh copy by flow/eco_apply.tcl.
set list [open $output/${tag}_swaps.txt w]
foreach inst [$block getInsts] {
    puts $list [list [$inst getName] [[$inst getMaster] getName]]
}
close $list
