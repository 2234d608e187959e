# ============================================================================
# sabal_mxu.func.sdc : top constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

set core_period 889
set reg_period  5000

create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name reg_clk -period $reg_period  [get_ports reg_clk]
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

# Shift is timed in its own mode, and the reset synchronizers are in use here
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set core_outside [at_mean_arrival clk]
set reg_outside  [at_mean_arrival reg_clk]

# ============================================================================
# Command interface (clk)
# ============================================================================

set command_inputs  [get_ports {cmd_valid cmd_op* cmd_tile* cmd_row* cmd_tag*}]
set command_outputs [get_ports {cmd_ready cmd_err}]
set_input_delay  {*}$core_outside -max 400 $command_inputs
set_input_delay  {*}$core_outside -min 0   $command_inputs
set_output_delay {*}$core_outside -max 400 $command_outputs
set_output_delay {*}$core_outside -min 0   $command_outputs

# ============================================================================
# Operands and results (clk)
# ============================================================================

set operand_inputs [get_ports {opa_data* opb_data*}]
set result_outputs [get_ports {res_valid res_data* res_tag*}]
set_input_delay  {*}$core_outside -max 578 $operand_inputs
set_input_delay  {*}$core_outside -min 0   $operand_inputs
set_output_delay {*}$core_outside -max 578 $result_outputs
set_output_delay {*}$core_outside -min 0   $result_outputs

# ============================================================================
# Register port (reg_clk)
# ============================================================================

set reg_budget [expr {0.4 * $reg_period}]
set register_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$reg_outside -max $reg_budget $register_inputs
set_input_delay  {*}$reg_outside -min 0           $register_inputs
set_output_delay {*}$reg_outside -max $reg_budget $register_outputs
set_output_delay {*}$reg_outside -min 0           $register_outputs

# ============================================================================
# Scan ports (clk)
# ============================================================================

set scan_budget [expr {0.4 * $core_period}]
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay  {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay  {*}$core_outside -min 0            $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0            [get_ports scan_out*]

# ============================================================================
# Crossings between clk and reg_clk
# ============================================================================

# The domains meet only at the handshake and status synchronizers and at the
# staging registers that the core copies once the request is synchronized.
# Each crossing is bounded by one core period and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# ============================================================================
# Asynchronous resets
# ============================================================================

# Each reset reaches its synchronizer's asynchronous pins. Through the
# synchronized reset, which asserts at once, it reaches the synchronous resets
# of its own domain, the gating of cmd_ready or of reg_ack and the request, and
# the enables of registers that are written again before they are used. It
# has no time against a clock at the port, so its path is bounded by its own
# domain's period, without hold.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $reg_period -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
