# SCAN CHAINS
# The chains were stitched at placement, before any register had a clock
# leaf, and a link could join flops 70 ps apart in clock arrival (run r12).
# They are stitched again here, leaf cluster by leaf cluster from west to
# east, so that a link stays within a cluster or passes to its neighbour.
# Cut points, chain lengths and the rule for a chain's last flop stay as at
# placement.
source flow/scan_order.tcl

proc leaf_of {flop} {
    set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} { error "[$flop getName] has no clock driver" }
    return [$driver getInst]
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]
}

proc buffer_like {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] || [string match HB* $master]}
}

# The net that reaches a chain's first SI from its port, through the input
# buffers that the flow added.
proc chain_input {port} {
    set net [[$::block findBTerm $port] getNet]
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} { return $net }
            if {[buffer_like $inst] && $next eq ""} { set next [[$inst findITerm Y] getNet] }
        }
        if {$next eq ""} { error "no scan flop behind $port" }
        set net $next
    }
}

# The first buffer, counted back from a scan_out port, that serves that port
# alone. Its input takes the chain's last QN.
proc chain_output {port} {
    set net [[$::block findBTerm $port] getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![buffer_like [$driver getInst]]} { error "$port is not driven by a buffer" }
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        set source [$input getFirstOutput]
        if {[$input getITermCount] > 2 || $source eq "NULL" || ![buffer_like [$source getInst]]} { return $inst }
        set net $input
    }
}

set inputs {}
set outputs {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend inputs [chain_input "scan_in\[$chain\]"]
    lappend outputs [chain_output "scan_out\[$chain\]"]
}

set clusters {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [expr {[dict exists $ring_flops [flop_name $inst]] ? "ring_clk" : "clk"}]
    dict lappend clusters [list $domain [leaf_of $inst]] $inst
}

# Clusters go west to east by their centre. Inside one, flops run up and
# down columns of 4 um, as at placement.
set ordered {clk {} ring_clk {}}
set keys [lsort -real -index 1 [lmap {key flops} $clusters {
    set sum 0
    foreach flop $flops { incr sum [lindex [location $flop] 0] }
    list $key [expr {double($sum) / [llength $flops]}]
}]]
foreach entry $keys {
    lassign [lindex $entry 0] domain leaf
    dict lappend ordered $domain {*}[snake [dict get $clusters [lindex $entry 0]]]
}

set core_flops [dict get $ordered clk]
set size [expr {int(ceil([llength $core_flops] / 7.0))}]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
    lappend chains [lrange $core_flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
}
lappend chains [dict get $ordered ring_clk]

set stitch_nets {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { lappend stitch_nets [$si getNet] }
    $si disconnect
}

# Buffers that fed SI pins alone now drive nothing, and go, back to the
# first net that still has a load. The nets from the scan_in ports stay,
# since the chains start on them again: run r13 removed their buffers, and
# the new scan_enable nets took the freed net handles, which left each
# chain's first SI on the scan_enable tree.
set dangling 0
set nets [lsort -unique $stitch_nets]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[$net getITermCount] > 1 || [$net getBTermCount] > 0 || $net in $inputs} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![buffer_like [$driver getInst]]} continue
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr dangling
    if {$input ne "NULL"} { lappend nets $input }
}

set report [open $::env(REV_DIR)/cts_scan_chains.rpt w]
set chain 0
set links {}
foreach flops $chains input $inputs output $outputs {
    set flops [end_on_own_flop $flops $chain]

    set net $input
    set previous ""
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        if {$previous ne ""} { lappend links [list $previous $flop] }
        set net [[$flop findITerm QN] getNet]
        set previous $flop
    }
    [$output findITerm A] disconnect
    [$output findITerm A] connect $net

    puts $report [format "chain %d  %-8s %5d flops  %s .. %s" $chain \
        [expr {$chain == 7 ? "ring_clk" : "clk"}] [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chain
}

set same 0
foreach link $links {
    if {[leaf_of [lindex $link 0]] eq [leaf_of [lindex $link 1]]} { incr same }
}
puts $report [format "%d links, %d within one leaf cluster, %d buffers left without load removed" \
    [llength $links] $same $dangling]
close $report
puts [exec cat $::env(REV_DIR)/cts_scan_chains.rpt]

# SCAN ENABLE
# scan_enable reaches every scan flop and clock gate. Left to repair, it got
# a buffer tree whose delay to the flops by the west pin was shorter than
# their clock lateness, and shift hold failed there by 48.8 ps at FF (run
# r12). It is built here instead: a root by the pin, a trunk along the
# middle of the logic band with a stage every 20 um, and leaf buffers of
# at most 24 loads beside them. Cells and nets take different names, which
# Verilog requires. Delay cells are then added at the root
# until every load meets hold at both corners with a margin, which costs
# nothing in shift mode, whose setup has almost the whole 10 ns period.
set enable_segment 20.0
set enable_leaf_loads 24
set enable_margin 30.0

set port_net [[$block findBTerm scan_enable] getNet]
set enable_loads {}
set old_buffers {}
set nets [list $port_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[buffer_like $inst]} {
            lappend old_buffers $inst
            lappend nets [[$inst findITerm Y] getNet]
        } else {
            lappend enable_loads $iterm
        }
    }
}
foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

set band_y [microns [expr {($bank_top + [$core yMax]) / 2}]]
set pin_box [[lindex [[$block findBTerm scan_enable] getBPins] 0] getBBox]
set root [add_buffer BUFx8_ASAP7_75t_L scan_enable_root scan_enable_root_net $port_net \
    [list [expr {[microns [$core xMin]] + 1.0}] [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]]

set segments {}
foreach iterm $enable_loads {
    lassign [microns_location [$iterm getInst]] x y
    dict lappend segments [expr {int(($x - [microns [$core xMin]]) / $enable_segment)}] $iterm
}
set trunk_net [[$root findITerm Y] getNet]
set leaves 0
foreach segment [lsort -integer [dict keys $segments]] {
    set x [expr {[microns [$core xMin]] + ($segment + 0.5) * $enable_segment}]
    set stage [add_buffer BUFx6f_ASAP7_75t_L scan_enable_trunk_$segment scan_enable_trunk_net_$segment $trunk_net \
        [list $x $band_y]]
    set trunk_net [[$stage findITerm Y] getNet]
    set loads [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} [dict get $segments $segment]]
    for {set first 0} {$first < [llength $loads]} {incr first $enable_leaf_loads} {
        set group [lrange $loads $first [expr {$first + $enable_leaf_loads - 1}]]
        set xs {}
        set ys {}
        foreach iterm $group {
            lassign [microns_location [$iterm getInst]] load_x load_y
            lappend xs $load_x
            lappend ys $load_y
        }
        set leaf [add_buffer BUFx4f_ASAP7_75t_L scan_enable_leaf_$leaves scan_enable_leaf_net_$leaves $trunk_net \
            [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
        foreach iterm $group {
            $iterm connect [[$leaf findITerm Y] getNet]
        }
        incr leaves
    }
}
foreach inst [$block getInsts] {
    if {[string match scan_enable_* [$inst getName]]} {
        foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]] {
            if {$net ne $port_net} { $net setSigType SIGNAL }
        }
    }
}

# Hold is timed with the case on scan_enable lifted, which for these paths
# is shift mode: the port's hold counts from the mean clock arrival in both.
set enable_pins [lmap iterm $enable_loads { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
proc enable_hold {scene} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay min -to $::enable_pins -scenes $scene -group_path_count 1] {
        set worst [expr {1e12 * [$path_end slack]}]
    }
    return $worst
}
unset_case_analysis [get_ports scan_enable]
set delay_cells 0
for {} {$delay_cells < 10} {incr delay_cells} {
    estimate_parasitics -placement
    set worst [expr {min([enable_hold ff], [enable_hold ss])}]
    if {$worst >= $enable_margin} break
    set cell [add_buffer HB4xp67_ASAP7_75t_L scan_enable_delay_$delay_cells scan_enable_delay_net_$delay_cells \
        [[$root findITerm A] getNet] [microns_location $root]]
    [[$cell findITerm Y] getNet] setSigType SIGNAL
    [$root findITerm A] disconnect
    [$root findITerm A] connect [[$cell findITerm Y] getNet]
}
set report [open $::env(REV_DIR)/cts_scan_enable.rpt w]
puts $report [format "scan_enable: %d loads, %d trunk stages, %d leaf buffers, %d delay cells" \
    [llength $enable_loads] [dict size $segments] $leaves $delay_cells]
puts $report [format "worst hold at the loads: %.1f ps at ff, %.1f ps at ss (margin %.0f ps)" \
    [enable_hold ff] [enable_hold ss] $enable_margin]
close $report
set_case_analysis 0 [get_ports scan_enable]
puts [exec cat $::env(REV_DIR)/cts_scan_enable.rpt]
