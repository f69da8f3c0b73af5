# Levanzo-E2EC functional mode

# Clocks
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# Grade set-up and electrical limits
source build/flow/levanzo_e2ec/grade/grade.sdc
set_max_fanout 8 [current_design]

# Case analysis
# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]
# Scan mode, which holds the synchronized resets off, is low in the functional mode.
set_case_analysis 0 [get_ports scan_mode]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Switch links
set link_inputs [get_ports {in0_valid in1_valid in0_flit[*] in1_flit[*] out0_credit out1_credit}]
set_input_delay {*}$core -max 3.0 $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs

set link_outputs [get_ports {in0_credit in1_credit out0_valid out1_valid out0_flit[*] out1_flit[*]}]
set_output_delay {*}$core -max 3.0 $link_outputs
set_output_delay {*}$core -min 0.0 $link_outputs

# Core reset
# rst_n is asserted asynchronously and released through the core reset synchronizer, so it has no budget on clk.
# One core period bounds its wire to the synchronizer, latency aside.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous assertion has no clock edge to hold against.
set_false_path -hold -from [get_ports rst_n]

# Time base and error outputs
set_input_delay {*}$core -max 3.8 [get_ports {timebase[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {timebase[*]}]

set_output_delay {*}$core -max 4.1 [get_ports {err_irq err_fatal}]
set_output_delay {*}$core -min 0.0 [get_ports {err_irq err_fatal}]

# Register port
set register_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -max 11.0 $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs

set register_outputs [get_ports {reg_ack reg_err reg_rdata[*]}]
set_output_delay {*}$register -max 11.0 $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# Scan ports, a quarter of their clock's period each way
# Chains 0 to 22 shift on clk, and chain 23 holds the register clock's flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports [concat {scan_en scan_mode} $core_scan_in]]
set_input_delay {*}$core -max 1.875 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 1.875 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]

set_input_delay {*}$register -max 5.0 [get_ports {scan_in[23]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[23]}]
set_output_delay {*}$register -max 5.0 [get_ports {scan_out[23]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[23]}]

# Crossings between clk and reg_clk
# The clocks are asynchronous. Every crossing is a handshake level into a two-flop synchronizer or a word held
# while the handshake is pending, so one core period bounds its wire and logic whatever the clock latencies.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Same bound for the request, address and write data that the core side samples.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Between asynchronous clocks a hold check has no edge to hold against.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Same for the register side's words into the core.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
