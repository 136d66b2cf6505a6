# tsc_top, functional mode (ps, fF)

# Clock
set period 891
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views exist only at the typical corner, so their cells carry 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Tower streams: the link layer is across the die
set towers [get_ports tower*]
set_input_delay {*}$outside -max 445 $towers
set_input_delay {*}$outside -min 0 $towers

# Output stream and its ready: the formatter is adjacent
set_input_delay {*}$outside -max 355 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set stream [get_ports {out_data* out_valid out_last}]
set_output_delay {*}$outside -max 355 $stream
set_output_delay {*}$outside -min 0 $stream

# Reset
set_input_delay {*}$outside -max 0 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# rst_n is asynchronous at the pin and meets only the first flop of its synchronizer,
# so it is bounded to one period there and has no hold check.
set sync_input [get_pins u_reset_sync.rst_n_meta_reg/D]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n] -to $sync_input
set_false_path -hold -from [get_ports rst_n] -to $sync_input

# Scan ports
# They carry nothing in this mode, so the chains' wires get most of the cycle.
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$outside -max 100 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max 100 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
