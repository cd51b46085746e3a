set platform $::env(FLOW_HOME)/platforms/asap7

# CORNER
# Each corner is written in a session of its own. With both loaded, the fast
# view takes the slow corner's clock to output, which would hide hold
# misses at the level above.
set corner $::env(CORNER)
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

read_db $::env(REV_DIR)/6_final.odb
set output $::env(REV_DIR)

# CONSTRAINTS
# The model would count the outside driver of the clock port into every
# arc, so the constraints are read with set_driving_cell left out. The
# level above gives its own drivers.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $output/6_final_$corner.spef

# VIEWS
write_timing_model -library_name tx_scheduler_$corner -cell_name tx_scheduler $output/tx_scheduler_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $output/tx_scheduler.lef
}
