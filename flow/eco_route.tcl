# eco_route NETS STAGE TAG routes the named nets again, with those that an
# earlier session of the stage listed in TAG_unroute.txt, inside the
# incremental global route that the caller started. Wires of the nets are
# destroyed first, so that the router takes each one whole.
proc eco_route {nets stage tag} {
    global output
    set block [ord::get_db_block]

    if {[file exists $output/${tag}_unroute.txt]} {
        set list [open $output/${tag}_unroute.txt]
        foreach name [split [string trim [read $list]] "\n"] {
            dict set nets $name 1
        }
        close $list
    }
    puts "eco: [dict size $nets] nets routed again"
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
