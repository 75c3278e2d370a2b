# =============================================================================
# launch_cycles.sdc  Hold multicycle counted in launch cycles
# =============================================================================

create_clock -name clk     -period 1250 [get_ports clk]
create_clock -name cfg_clk -period 2500 [get_ports cfg_clk]
set_clock_uncertainty -hold 10 [all_clocks]
set_input_delay -clock clk -max 625 [get_ports scan_en]
set_input_delay -clock clk -min 0   [get_ports scan_en]
set_multicycle_path -setup 8 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold  7 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -setup 4 -from [get_ports scan_en] -to [get_clocks cfg_clk]
set_multicycle_path -hold  3 -from [get_ports scan_en] -to [get_clocks cfg_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
