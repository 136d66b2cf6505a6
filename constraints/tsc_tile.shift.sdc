# tsc_tile, scan shift mode (ps, fF)

# Clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Every flop shifts from its scan input.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Port budgets
# Every tile port has a register beside its pin, so most of each cycle belongs to the
# top's wires, which its floorplan will refine.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Towers, settings, reset and scan
set inputs [get_ports {tw_* cfg_* rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs

# Calibration word
# It comes straight from the bank's output, whose clock-to-output is long.
set_input_delay {*}$outside -max [expr {0.45 * $period}] [get_ports coef_data*]
set_input_delay {*}$outside -min 0 [get_ports coef_data*]

# Records, sums, leaders and scan
set results [get_ports {rec_* sum_* lead_* scan_out*}]
set_output_delay {*}$outside -max [expr {0.55 * $period}] $results
set_output_delay {*}$outside -min 0 $results
