# ============================================================================
# mxu_tile_1250.func.sdc : tile constraints at 1.25 GHz, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================

set clock_period 800

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

# The scan enable is held low because shift is timed in its own mode
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# ============================================================================
# Broadcast inputs from the top's P1 registers
# ============================================================================

# The top keeps 550 ps of each crossing (P1 to S0 and S11 to R0) for the
# broadcast wires and the readout select, counted from the mean clock arrival.
set broadcast_inputs [get_ports {in_* rst_n}]
set_input_delay {*}$outside -max 550 $broadcast_inputs
set_input_delay {*}$outside -min 0 $broadcast_inputs

# ============================================================================
# Read data to the top's R0 registers
# ============================================================================

set_output_delay {*}$outside -max 550 [get_ports out_data*]
set_output_delay {*}$outside -min 0 [get_ports out_data*]

# ============================================================================
# Scan ports
# ============================================================================

set scan_budget [expr {0.4 * $clock_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
