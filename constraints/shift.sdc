# Levanzo-E2EC scan shift mode

# Clocks
# Both clocks shift at 25 MHz.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.2 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# Grade set-up and electrical limits
source build/flow/levanzo_e2ec/grade/grade.sdc
set_max_fanout 8 [current_design]

# Case analysis
# Scan enable stays high while the chains shift, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Scan mode holds the synchronized resets off while the chains shift.
set_case_analysis 1 [get_ports scan_mode]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, a quarter of the shift period each way at every port
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Chains 0 to 22 shift on clk, and chain 23 holds the register clock's flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set core_inputs [get_ports [concat {in0_valid in1_valid in0_flit[*] in1_flit[*] out0_credit out1_credit rst_n
    timebase[*] scan_en scan_mode} $core_scan_in]]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs

set core_outputs [get_ports [concat {in0_credit in1_credit out0_valid out1_valid out0_flit[*] out1_flit[*]
    err_irq err_fatal} $core_scan_out]]
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

set register_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[23]}]
set_input_delay {*}$register -max 10.0 $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs

set register_outputs [get_ports {reg_ack reg_err reg_rdata[*] scan_out[23]}]
set_output_delay {*}$register -max 10.0 $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# Crossings between clk and reg_clk
# The clocks stay asynchronous in shift, and the crossings keep the functional bound of one core period.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Same bound from the register side into the core.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Between asynchronous clocks a hold check has no edge to hold against.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Same for the register side into the core.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
