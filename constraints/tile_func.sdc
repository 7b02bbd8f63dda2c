# ==============================================================================
# tile_func.sdc : tile constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name clk -period 740.7 [get_ports clk]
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
# Scan shift is timed in its own mode
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Spine interface
# ------------------------------------------------------------------------------
# A spine station register launches every input and captures every output.
# Inputs arrive 450 ps after the mean clock edge at the tile registers, and
# outputs leave within 300 ps, which leaves 440.7 ps outside the tile.
source /opt/signoff/sdc.tcl
set spine   [at_mean_arrival clk]
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay  {*}$spine -max 450   $inputs
set_input_delay  {*}$spine -min 0     $inputs
set_output_delay {*}$spine -max 440.7 $outputs
set_output_delay {*}$spine -min 0     $outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# scan_en is held low, so the scan inputs of the flops carry no function. The
# chains are timed in the shift mode instead, as at the engine.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to   [get_ports {scan_out[*]}]
