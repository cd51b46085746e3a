# Registers of the ring clock, by name.
set ring_flops {}
foreach inst [all_registers -clock ring_clk] {
    dict set ring_flops [get_full_name $inst] 1
}
proc flop_name {inst} { string map {\\ ""} [$inst getName] }

proc centre_x {inst} { lindex [$inst getLocation] 0 }
proc centre_y {inst} { lindex [$inst getLocation] 1 }

proc snake {flops} {
    set flops [lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $flops]
    set width [expr {([centre_x [lindex $flops end]] - [centre_x [lindex $flops 0]]) / $::dbu}]
    set columns [expr {max(1, int(round($width / 4.0)))}]
    set size [expr {int(ceil(double([llength $flops]) / $columns))}]
    set ordered {}
    for {set column 0} {$column * $size < [llength $flops]} {incr column} {
        set slice [lrange $flops [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]
        set slice [lsort -command {apply {{a b} {expr {[centre_y $a] - [centre_y $b]}}}} $slice]
        if {$column % 2} { set slice [lreverse $slice] }
        lappend ordered {*}$slice
    }
    return $ordered
}

proc foreign_input {inst} {
    set data [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == D"]
    set own [dict exists $::ring_flops [flop_name $inst]]
    foreach pin [get_fanin -to $data -startpoints_only -flat] {
        if {[$pin is_top_level_port]} {
            if {[get_full_name $pin] in {rst_n ring_rst_n}} { return 1 }
        } elseif {[dict exists $::ring_flops [get_full_name [$pin instance]]] != $own} {
            return 1
        }
    }
    return 0
}

# A chain must not end on a flop fed from the other domain or a reset port,
# such as a synchronizer's first stage, so the nearest own flop from the end
# takes the last place.
proc end_on_own_flop {flops chain} {
    set last [expr {[llength $flops] - 1}]
    while {$last >= 0 && [foreign_input [lindex $flops $last]]} {
        incr last -1
    }
    if {$last < 0} {
        error "scan chain $chain has no flop that may end it"
    }
    concat [lreplace $flops $last $last] [list [lindex $flops $last]]
}
