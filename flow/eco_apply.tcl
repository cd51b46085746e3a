source flow/settings/place.tcl
source flow/corners.tcl

# ROUND, as in flow/eco.tcl
set round $::env(ECO_ROUND)
set input [dict get {1 5_2_route 2 5_3_eco} $round]
set stage [dict get {1 5_3_eco 2 5_4_eco} $round]
set tag [dict get {1 eco 2 eco2} $round]

read_db $::env(REV_DIR)/$input.odb
set block [ord::get_db_block]
set output $::env(REV_DIR)
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# CHOICES OF flow/eco.tcl
set masters {}
set list [open $output/${tag}_swaps.txt]
while {[gets $list line] >= 0} {
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "the ECO names $name, which the routed database does not hold"
    }
    if {[[$inst getMaster] getName] ne $master} {
        dict set masters $inst [[ord::get_db] findMaster $master]
    }
}
close $list

set entries {}
set list [open $output/${tag}_hold.txt]
while {[gets $list line] >= 0} {
    lappend entries $line
}
close $list

set setup_buffers {}
set list [open $output/${tag}_buffers.txt]
while {[gets $list line] >= 0} {
    lappend setup_buffers $line
}
close $list

# A new master of another width must be placed again. One of the same width
# is a flavour swap and waits until after the route.
set resized {}
set swaps {}
dict for {inst master} $masters {
    if {[$master getWidth] != [[$inst getMaster] getWidth]} {
        lappend resized $inst
    } else {
        dict set swaps $inst $master
    }
}

# RESIZE AND HOLD CELLS
# Delay cells go in front of each load pin that flow/eco.tcl listed, beside
# it. Only new and resized cells are legalized, and the nets of every cell
# that moved are routed again.
set added {}
if {[llength $resized] || [llength $entries] || [llength $setup_buffers]} {
    global_route -start_incremental
    set before {}
    foreach inst [$block getInsts] {
        dict set before $inst [$inst getLocation]
    }

    foreach inst $resized {
        $inst swapMaster [dict get $masters $inst]
    }

    set index 0
    foreach entry $entries {
        lassign $entry pin cells
        set pins [get_pins -quiet $pin]
        if {![llength $pins]} { error "the ECO names $pin, which the routed database does not hold" }
        # The cells go at the pin itself, not at its cell's origin. A bank's
        # pins are reached only from outside the bank and its channel, so
        # the last cell drives up to 30 um of route there, and it is a
        # BUFx2. In run r25 two HB1xp67 for a VF bank's read address stood
        # at the bank's corner, 24 um from the pin, drove the route with 9.3
        # fF and a 173 ps edge, and cost stage 0 40 ps.
        set iterm [sta::sta_to_db_pin [lindex $pins 0]]
        lassign [$iterm getAvgXY] found x y
        if {!$found} { error "the ECO cannot find where $pin lies" }
        set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
        set delay_cell HB1xp67_ASAP7_75t_L
        if {[[[$iterm getInst] getMaster] isBlock]} { set delay_cell BUFx2_ASAP7_75t_R }
        for {set cell 0} {$cell < $cells} {incr cell} {
            insert_buffer -buffer_cell $delay_cell -load_pins $pins -location $location \
                -buffer_name ${tag}_hold_$index -net_name ${tag}_hold_net_$index
            incr index
        }
    }

    # A setup buffer goes beside the driver of the net that flow/eco.tcl
    # named and takes over all of its loads, so that it drives the route.
    set index 0
    foreach entry $setup_buffers {
        lassign $entry name driver master
        set net [get_nets -quiet $name]
        set cell [get_cells -quiet $driver]
        if {![llength $net] || ![llength $cell]} {
            error "the ECO names net $name driven by $driver, which the routed database does not hold"
        }
        set inst [sta::sta_to_db_inst $cell]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {![llength $loads]} { error "the ECO names net $name, which has no loads" }
        lassign [$inst getLocation] x y
        set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
        insert_buffer -buffer_cell $master -load_pins $loads -location $location \
            -buffer_name ${tag}_setup_$index -net_name ${tag}_setup_net_$index
        incr index
    }

    foreach inst [$block getInsts] {
        if {![dict exists $before $inst]} { lappend added $inst }
    }

    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added && $inst ni $resized} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    set nets {}
    foreach inst [$block getInsts] {
        set changed [expr {$inst in $added || $inst in $resized}]
        if {!$changed && [dict get $before $inst] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] 1 }
        }
    }
    if {[file exists $output/${tag}_unroute.txt]} {
        set list [open $output/${tag}_unroute.txt]
        foreach name [split [string trim [read $list]] "\n"] {
            dict set nets $name 1
        }
        close $list
    }
    puts "eco: [llength $resized] cells resized, [llength $added] cells added, [dict size $nets] nets routed again"
    foreach name [dict keys $nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental

    # The router's result depends on its thread count, as in
    # flow/detail_route.tcl.
    set_thread_count 7

    # A changed cell can take the only access point of an untouched
    # neighbour's pin, and the router then stops on that pin (DRT-1231).
    # Rerun in the same session, the route left shorts on the resized net
    # (run r15), so the pin's net is listed and the stage starts again in a
    # new session, which unroutes the listed nets with the others.
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $output/${stage}_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
        if {![llength $pins]} {
            error "the ECO route stopped: $message"
        }
        set list [open $output/${tag}_unroute.txt a]
        foreach {- pin} $pins {
            set separator [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
            if {$inst eq "NULL"} { error "the router names $pin, which the database does not hold" }
            puts $list [[[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet] getName]
        }
        close $list
        error "no access point on [join [lmap {- pin} $pins {set pin}] {, }]: its net is listed to be routed again in a new session"
    }
    set violations 0
    if {[file exists $output/${stage}_drc.rpt]} {
        set violations [llength [regexp -all -inline -line {^violation type} [exec cat $output/${stage}_drc.rpt]]]
    }
    if {$violations} {
        write_db $output/${stage}_failed.odb
        error "the ECO route leaves $violations router violations"
    }
}

# FLAVOUR SWAPS
# The flavours of a cell share its footprint and pins, so these need no new
# placement or routing.
dict for {inst master} $swaps {
    $inst swapMaster $master
}

set report [open $output/${tag}_apply.rpt w]
puts $report "cells with a new flavour [dict size $swaps]"
puts $report "cells resized [llength $resized]"
puts $report "cells added [llength $added]: delay cells in front of [llength $entries] load pins, [llength $setup_buffers] setup buffers"
close $report
puts "eco: [dict size $swaps] flavour swaps, [llength $resized] resized, [llength $added] cells added"

write_db $output/$stage.odb
file copy -force constraints/func.sdc $output/$stage.sdc
