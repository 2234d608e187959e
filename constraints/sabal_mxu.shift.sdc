# ============================================================================
# sabal_mxu.shift.sdc : top constraints, scan shift
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

# Both clocks come from the tester at one phase in shift, so the chains that
# pass between the domains are timed as synchronous paths
set shift_period 10000

create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

# Every scan flop shifts, every clock gate is open and each synchronized
# reset follows its port
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set core_outside [at_mean_arrival clk]
set reg_outside  [at_mean_arrival reg_clk]

# ============================================================================
# All ports, at the tester's budget
# ============================================================================

set port_budget [expr {0.4 * $shift_period}]

set register_inputs  [get_ports {reg_rst_n reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$reg_outside -max $port_budget $register_inputs
set_input_delay  {*}$reg_outside -min 0            $register_inputs
set_output_delay {*}$reg_outside -max $port_budget $register_outputs
set_output_delay {*}$reg_outside -min 0            $register_outputs

set core_inputs  [get_ports -filter "direction == input" {rst_n cmd_* opa_data* opb_data* scan_*}]
set core_outputs [get_ports -filter "direction == output" {cmd_* res_* scan_*}]
set_input_delay  {*}$core_outside -max $port_budget $core_inputs
set_input_delay  {*}$core_outside -min 0            $core_inputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0            $core_outputs
