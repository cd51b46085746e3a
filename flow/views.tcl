set platform $::env(FLOW_HOME)/platforms/asap7

# CORNER
# Each corner and mode is written in a session of its own. With both corners
# loaded, the fast view takes the slow corner's clock to output, which would
# hide hold misses at the level above.
set corner $::env(CORNER)
set mode $::env(MODE)
set process [dict get {ss SS ff FF} $corner]
suppress_message STA 1212
foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
foreach bank {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$bank.lib
}

set revision $::env(REV)
set output $::env(REV_DIR)
set view $output/tx_scheduler_$revision
read_db $output/6_final.odb
set block [ord::get_db_block]

# CONSTRAINTS
# The model would count the outside driver of the clock port into every
# arc, so the constraints are read with set_driving_cell held back. The
# calls are kept and replayed before the SDC view is written.
set driving_cells {}
rename set_driving_cell set_driving_cell_held
proc set_driving_cell {args} { lappend ::driving_cells $args }
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $output/6_final_$corner.spef

# TIMING MODEL
set suffix [expr {$mode eq "func" ? "" : "_$mode"}]
write_timing_model -library_name tx_scheduler_${revision}_$corner$suffix -cell_name tx_scheduler \
    ${view}_$corner$suffix.lib

# SDC
# The port delays count from the register clock pin nearest the mean
# arrival. The held driving cells shift every arrival alike, so the pin
# chosen without them stands.
foreach arguments $driving_cells {
    set_driving_cell_held {*}$arguments
}
if {$corner eq "ss"} {
    write_sdc -no_timestamp ${view}_$mode.sdc
}

# PORT TIMING
# Each port is timed against its budget from the clock port edge, as the
# level above sees it through the model. flow/views_model.tcl times the
# model under the same constraints, and the two lists are compared there.
proc port_budget {name} {
    foreach {pattern clock budget} {
        doorbell_* clk 450 return_* clk 500 select_* clk 500 ring_in_* ring_clk 4000 ring_out_* ring_clk 4000
    } {
        if {[string match $pattern $name]} { return [list $clock $budget] }
    }
    return {}
}

if {$mode eq "func"} {
    set report [open $output/views_ports_$corner.txt w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set budget [port_budget $name]
        if {$budget eq ""} continue
        lassign $budget clock delay
        if {[get_property $port direction] eq "input"} {
            unset_input_delay $port
            set_input_delay -clock $clock -max $delay $port
            set_input_delay -clock $clock -min 0 $port
            set from [list -from $port]
        } else {
            unset_output_delay $port
            set_output_delay -clock $clock -max $delay $port
            set_output_delay -clock $clock -min 0 $port
            set from [list -to $port]
        }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[port_budget $name] eq ""} continue
        set direction [get_property $port direction]
        set line [list $name $direction]
        foreach side {max min} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
            } else {
                set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
            }
            if {![llength $ends]} {
                lappend line - -
                continue
            }
            set end [lindex $ends 0]
            set bank 0
            foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
                if {[get_property $pin is_port]} continue
                set master [get_property [get_cells -of_objects $pin] ref_name]
                if {[string match fakeregfile_* $master]} { set bank 1 }
            }
            lappend line [format %.1f [get_property $end slack]] $bank
        }
        puts $report $line
    }
    close $report
}

# ABSTRACT
if {$corner eq "ss" && $mode eq "func"} {
    source flow/views_lef.tcl
}
