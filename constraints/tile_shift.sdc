# ==============================================================================
# tile_shift.sdc : tile constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Every flop takes its scan input, and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Spine interface
# ------------------------------------------------------------------------------
# The functional budgets hold in shift too, since the same station registers
# and wires serve both modes.
source /opt/signoff/sdc.tcl
set spine   [at_mean_arrival clk]
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay  {*}$spine -max 450   $inputs
set_input_delay  {*}$spine -min 0     $inputs
set_output_delay {*}$spine -max 440.7 $outputs
set_output_delay {*}$spine -min 0     $outputs
