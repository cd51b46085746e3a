yosys -import
source flow/settings/synth.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set output $::env(SYNTH_DIR)
file mkdir $output

# LIBERTY
# LVT is named first, so it gives the flops. SLVT stays in the mix for the
# selection loop, and the report below counts its share.
set liberty_files {}
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend liberty_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
    lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set flop_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_liberty [list $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeregfile_64x64.lib]

# DFFHQx4 has no scan twin, the fractional sizes crowd the pins, and scan
# flops and clock gates come only from the scan step and the RTL.
set dont_use {}
foreach pattern $synthesis_dont_use {
    lappend dont_use -dont_use $pattern
}

read_liberty -lib -overwrite {*}$liberty_files {*}$macro_liberty

# ELABORATION
set sources [lsort [glob $::env(RTL_DIR)/*.sv]]
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top tx_scheduler {*}$sources
hierarchy -check -top tx_scheduler
setattr -unset init
design -save elaborated

# GENERIC SYNTHESIS
# Each bank pair's read gates stay a module of their own until they are
# mapped. Mapped together with the rest, they are regrouped across pairs by
# arrival time, and every bank's read data then runs to the centre.
setattr -mod -set keep_hierarchy 1 read_pair*
synth -top tx_scheduler -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# FLOPS
# Registers take the name of the wire they drive, so equivalence and scan
# reports match the RTL.
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $flop_liberty {*}$dont_use
opt
setundef -zero

# MAPPING
set constraints [open $output/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints

set liberty_arguments {}
foreach file $liberty_files {
    lappend liberty_arguments -liberty $file
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $clock_period -constr $output/abc.constr \
    {*}$liberty_arguments {*}$dont_use
setattr -mod -unset keep_hierarchy read_pair*
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o $output/check.rpt check
check -assert -mapped
set statistics_arguments $liberty_arguments
foreach file $macro_liberty {
    lappend statistics_arguments -liberty $file
}
tee -o $output/stat.rpt stat {*}$statistics_arguments
tee -q -o $output/stat.json stat -json {*}$statistics_arguments
write_verilog -noattr -noexpr -nohex -nodec $output/tx_scheduler.v

# The log of reading Liberty comes ahead of the JSON in these files.
package require json
proc read_statistics {file} {
    set text [exec cat $file]
    return [dict get [json::json2dict [string range $text [string first "\n\{" $text] end]] modules]
}

set cells 0
set flops 0
set macros 0
set by_vt {L 0 R 0 SL 0}
dict for {cell count} [dict get [read_statistics $output/stat.json] "\\tx_scheduler" num_cells_by_type] {
    incr cells $count
    if {[string match fakeregfile_* $cell]} { incr macros $count }
    if {[string match DFF* $cell]} { incr flops $count }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt]} { dict incr by_vt $vt $count }
}
set summary [open $output/summary.rpt w]
puts $summary [format "cells           %8d" $cells]
puts $summary [format "standard cells  %8d" [expr {$cells - $macros}]]
puts $summary [format "flops           %8d" $flops]
puts $summary [format "macros          %8d" $macros]
dict for {vt count} $by_vt {
    puts $summary [format "%-4s cells       %8d  %5.1f%%" ${vt}VT $count [expr {100.0 * $count / ($cells - $macros)}]]
}
puts $summary [string trim [exec grep "Chip area" $output/stat.rpt]]
close $summary

# UNIT COUNT
# The flat netlist keeps no unit name on its gates, so a second pass maps a
# copy with each top-level instance kept as a module of its own and counts
# those. Its totals differ slightly from the flat netlist's.
design -load elaborated
select -write $output/units.list tx_scheduler/c:* %M
set units [lsort -unique [lmap line [split [string trim [exec cat $output/units.list]] \n] {
    lindex [split $line /] 0
}]]
foreach module $units {
    setattr -mod -set keep_hierarchy 1 $module
}
synth -top tx_scheduler -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
dfflibmap -liberty $flop_liberty {*}$dont_use
opt
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $clock_period -constr $output/abc.constr \
    {*}$liberty_arguments {*}$dont_use
opt_clean -purge
tee -q -o $output/units.json stat -json {*}$statistics_arguments

set statistics [read_statistics $output/units.json]
set report [open $output/units.rpt w]
puts $report [format "%-24s %-20s %8s %8s %10s" instance module cells flops area_um2]
foreach module $units {
    set entry [dict get $statistics "\\$module"]
    regexp {^([^$]+)\$tx_scheduler\.(.+)$} $module -> type instance
    set flops 0
    dict for {cell count} [dict get $entry num_cells_by_type] {
        if {[string match DFF* $cell]} { incr flops $count }
    }
    puts $report [format "%-24s %-20s %8d %8d %10.1f" $instance $type \
        [dict get $entry num_cells] $flops [dict get $entry area]]
}
puts $report [format "%-24s %-20s %8d" (top) tx_scheduler \
    [dict get $statistics "\\tx_scheduler" num_cells]]
close $report
