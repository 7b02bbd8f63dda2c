# ==============================================================================
# engine_shift.sdc : engine constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk     -period 5000 [get_ports clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 22 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk apb_clk}]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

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
# clk: north stream ports
# ------------------------------------------------------------------------------
# The functional budgets hold in shift too, counted from the mean clock
# arrival at the engine registers.
source /opt/signoff/sdc.tcl
set streams       {route_* gather_* act_* weight_* result_*}
set core          [at_mean_arrival clk]
set north_inputs  [get_ports -filter "direction == input" $streams]
set north_outputs [get_ports -filter "direction == output" $streams]

set_input_delay  {*}$core -max 300 $north_inputs
set_input_delay  {*}$core -min 0   $north_inputs
set_output_delay {*}$core -max 300 $north_outputs
set_output_delay {*}$core -min 0   $north_outputs

# ------------------------------------------------------------------------------
# apb_clk: APB ports
# ------------------------------------------------------------------------------
set bus         [at_mean_arrival apb_clk]
set apb_inputs  [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]

set_input_delay  {*}$bus -max 4000 $apb_inputs
set_input_delay  {*}$bus -min 0    $apb_inputs
set_output_delay {*}$bus -max 4000 $apb_outputs
set_output_delay {*}$bus -min 0    $apb_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# Chain 36 shifts on apb_clk, every other chain on clk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_scan_in  {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set bus_scan_in  [get_ports {scan_in[36]}]
set bus_scan_out [get_ports {scan_out[36]}]

set_input_delay  {*}$core -max 300 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out
set_input_delay  {*}$bus  -max 300 $bus_scan_in
set_input_delay  {*}$bus  -min 0   $bus_scan_in
set_output_delay {*}$bus  -max 300 $bus_scan_out
set_output_delay {*}$bus  -min 0   $bus_scan_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# Both reset pins are asynchronous and go only to two-flop synchronizers in
# each domain. Their wire is bounded like a crossing, and hold is not timed.
set_max_delay -ignore_clock_latency 5000 -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# ------------------------------------------------------------------------------
# Crossings between clk and apb_clk
# ------------------------------------------------------------------------------
# The shift clocks stay asynchronous, and no chain crosses between them. The
# functional crossings keep a bound of one shift period, without hold.
set_max_delay -ignore_clock_latency 5000 -from [get_clocks clk]     -to [get_clocks apb_clk]
set_max_delay -ignore_clock_latency 5000 -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
