# CLOCKS
create_clock -name clk -period 1120 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The banks have a typical view only, so their own delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# MODE
# Functional mode holds the scan enable low, which selects D at every scan
# flop and leaves the clock gates to their functional enables.
set_case_analysis 0 [get_ports scan_enable]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE PORTS
set outside [at_mean_arrival clk]

set doorbell_inputs [get_ports {doorbell_valid doorbell_data[*]}]
set_input_delay {*}$outside -max 450 $doorbell_inputs
set_input_delay {*}$outside -min 0 $doorbell_inputs
set_output_delay {*}$outside -max 450 [get_ports doorbell_ready]
set_output_delay {*}$outside -min 0 [get_ports doorbell_ready]

set return_inputs [get_ports {return_valid return_data[*]}]
set_input_delay {*}$outside -max 500 $return_inputs
set_input_delay {*}$outside -min 0 $return_inputs
set_output_delay {*}$outside -max 500 [get_ports return_ready]
set_output_delay {*}$outside -min 0 [get_ports return_ready]

set select_outputs [get_ports {select_valid select_data[*]}]
set_output_delay {*}$outside -max 500 $select_outputs
set_output_delay {*}$outside -min 0 $select_outputs
set_input_delay {*}$outside -max 500 [get_ports select_ready]
set_input_delay {*}$outside -min 0 [get_ports select_ready]

# RING PORTS
set outside [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_valid ring_in_start ring_in_data[*]}]
set_input_delay {*}$outside -max 4000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_start ring_out_data[*]}]
set_output_delay {*}$outside -max 4000 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# SCAN PORTS
# With scan_enable low the scan ports carry nothing, and this mode gives them
# no budget. Like the resets they are bounded to one clk period instead.
# Each scan input, and the scan enable, keeps the shift mode's hold from the
# mean arrival of its chain's clock, so that the flow's hold repair covers
# it while the case analysis is lifted. Chain 7 shifts on ring_clk, the
# others on clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}[at_mean_arrival clk] 0 $core_scan_inputs
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_enable]
set_output_delay 0 -clock clk $core_scan_outputs
set_input_delay {*}[at_mean_arrival ring_clk] 0 [get_ports {scan_in[7]}]
set_output_delay 0 -clock ring_clk [get_ports {scan_out[7]}]
set_max_delay 1120 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 1120 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# RESETS
# rst_n and ring_rst_n are asynchronous and reach only their reset
# synchronizers. The zero input delays only tell check_setup that the ports
# are timed. The bound keeps each first stage's input within one clk period,
# and the synchronizer makes hold irrelevant.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 1120 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CROSSINGS
# The ring node's request and held data enter clk through 2-flop
# synchronizers, with the data copied only once the request is seen. The
# acknowledge and the clearing level go back the same way. One clk period
# bounds every such path, and the synchronizers make hold irrelevant.
set core_registers [all_registers -clock clk]
set ring_registers [all_registers -clock ring_clk]
set_max_delay 1120 -ignore_clock_latency -from $ring_registers -to $core_registers
set_max_delay 1120 -ignore_clock_latency -from $core_registers -to $ring_registers
set_false_path -hold -from $ring_registers -to $core_registers
set_false_path -hold -from $core_registers -to $ring_registers
