source flow/settings/place.tcl
source flow/corners.tcl
source flow/eco_route.tcl

read_db $::env(START_DB)
set block [ord::get_db_block]
set output $::env(REV_DIR)
set stage 5_5_patch
set tag patch
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# FILL
# The start layout is filled. Fillers go now and come back in the final
# stage, so that the new cells find room beside their loads.
remove_fillers
set start_cells [llength [$block getInsts]]

global_route -start_incremental

# CONE
# flow/eco_cone.py lists each gate of the changed cones with its pins. A pin
# on the cone's edge names a register, clock gate, macro or port, which the
# start database holds under the same name; any other net is new.
# The database keeps the netlist's escaped brackets in instance names.
proc find_inst {name} {
    return [[ord::get_db_block] findInst [string map {\[ \\\[ \] \\\]} $name]]
}

proc cone_net {token} {
    set block [ord::get_db_block]
    if {[regexp {^pin:(.+)/([^/]+)$} $token -> name pin]} {
        set inst [find_inst $name]
        if {$inst eq "NULL"} { error "the cone reads $name, which the start database does not hold" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "the cone reads $name/$pin, which is not connected" }
        return [$iterm getNet]
    }
    if {[regexp {^port:(.+)$} $token -> name]} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "the cone reads port $name, which the start database does not hold" }
        return [$bterm getNet]
    }
    set net [$block findNet $token]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $token] }
    return $net
}

set added {}
set endpoints {}
set edge_nets {}
set list [open $::env(CONE)]
while {[gets $list line] >= 0} {
    switch [lindex $line 0] {
        gate {
            lassign $line - name master connections source
            if {[$block findInst $name] ne "NULL"} { error "the start database holds $name already" }
            set master_object [[ord::get_db] findMaster $master]
            if {$master_object eq "NULL"} { error "no master $master for the copy of $source" }
            set inst [odb::dbInst_create $block $master_object $name]
            foreach {pin token} $connections {
                set net [cone_net $token]
                [$inst findITerm $pin] connect $net
                if {![string match eco_net_* $token]} { dict set edge_nets [$net getName] 1 }
            }
            lappend added $inst
        }
        endpoint {
            lassign $line - name pin token
            set inst [find_inst $name]
            if {$inst eq "NULL"} { error "the patch changes $name, which the start database does not hold" }
            lappend endpoints [list $inst $pin [cone_net $token]]
        }
        default { error "unparsed cone line: $line" }
    }
}
close $list
if {![llength $endpoints]} { error "the cone list names no changed register" }

# ENDPOINTS
# Each changed register takes its D input from the copied cone. The net that
# fed it before keeps its other loads.
set old_nets {}
foreach entry $endpoints {
    lassign $entry inst pin net
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {$old ne "NULL"} { dict set old_nets [$old getName] 1 }
}

# SWEEP
# A start gate that drives nothing any more is removed, and then the gates
# that only it read, back to registers, macros and ports.
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

set removed {}
set queue [dict keys $old_nets]
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [loads $net]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        set used 0
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [loads [$other getNet]]} { set used 1 }
        }
        if {$used} continue
        set inputs {}
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs [[$other getNet] getName] }
        }
        lappend removed [list [$inst getName] [$master getName] $name]
        odb::dbInst_destroy $inst
        lappend queue {*}$inputs
        foreach input $inputs {
            dict set old_nets $input 1
        }
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && [$net getSigType] eq "SIGNAL"} {
        dict unset old_nets $name
        dict unset edge_nets $name
        odb::dbNet_destroy $net
    }
}
global_connect

# PLACEMENT
# A new cell starts at the mean of the placed pins on its nets and is then
# legalized with every start cell locked. Cells that see only other new
# cells take the mean of those, once the first ones stand.
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

set unplaced $added
for {set pass 0} {$pass < 8 && [llength $unplaced]} {incr pass} {
    set waiting {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
                lassign [pin_location $other] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} {
            lappend waiting $inst
            continue
        }
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced]} { error "[llength $unplaced] new cells have no placed neighbour" }

set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# New nets, the nets at the cone's edge, which gained loads, and the nets
# that lost a changed register or a removed gate are routed again.
set nets $edge_nets
foreach name [dict keys $old_nets] {
    dict set nets $name 1
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] 1 }
    }
}
eco_route $nets $stage $tag

# REPORT
set dbu [$block getDbUnitsPerMicron]
set report [open $output/patch.rpt w]
puts $report "start cells $start_cells (fillers removed), changed registers [llength $endpoints]"
puts $report "cells added [llength $added]: the changed registers' cones, copied from the resynthesized netlist"
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $report [format "  %-14s %-22s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $report "cells removed [llength $removed]: start gates left driving nothing"
foreach entry $removed {
    lassign $entry name master net
    puts $report "  $name ($master), which drove $net"
}
puts $report "nets routed again [dict size $nets]"
close $report

set list [open $output/patch_removed.txt w]
foreach entry $removed {
    puts $list [lindex $entry 0]
}
close $list

write_db $output/$stage.odb
file copy -force constraints/func.sdc $output/$stage.sdc
