yosys -import
set platform $::env(FLOW_HOME)/platforms/asap7
set output $::env(ECO_DIR)

# ELABORATION
# Both RTLs are flattened, and every wire is hidden but the state, the ports
# and the pins of macros and clock gates. Each remaining point is then proved
# from the points before it, so an unproven point is one whose own next state
# or drive has changed, not one that merely reads a changed one.
proc elaborate {sources name} {
    global platform
    read_liberty -lib -overwrite $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeregfile_64x64.lib \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    read_slang -D SYNTHESIS --ignore-assertions --top tx_scheduler {*}$sources
    hierarchy -check -top tx_scheduler
    yosys proc
    flatten
    opt_clean -purge
    splitnets -ports
    select -set kept t:*dff* %x:+\[Q\] t:fakeregfile* %x t:ICG* %x x:*
    yosys rename -hide w:* @kept %d
    opt_clean -purge
    select -clear
    yosys rename tx_scheduler $name
}

elaborate [lsort [glob $::env(START_RTL)/*.sv]] start
design -save start
design -reset
elaborate [lsort [glob $::env(ECO_RTL)/*.sv]] patched
design -copy-from start -as start start

# COMPARISON
equiv_make start patched equiv
hierarchy -top equiv
equiv_simple -seq 1
tee -o $output/diff_status.rpt equiv_status
