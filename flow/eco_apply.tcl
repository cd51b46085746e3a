read_db $::env(REV_DIR)/5_2_route.odb
set block [ord::get_db_block]
set output $::env(REV_DIR)

# Every cell takes the master that flow/eco.tcl chose for it.
set changed 0
set list [open $output/eco_swaps.txt]
while {[gets $list line] >= 0} {
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "the ECO names $name, which the routed database does not hold"
    }
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr changed
    }
}
close $list
puts "eco: $changed cells take a new master"

write_db $output/5_3_eco.odb
file copy -force constraints/func.sdc $output/5_3_eco.sdc
