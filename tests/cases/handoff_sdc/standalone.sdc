# =============================================================================
# standalone.sdc  Standalone constraints of the one-flop case
# =============================================================================

create_clock -name clk     -period 1250 [get_ports clk]
create_clock -name cfg_clk -period 2500 [get_ports cfg_clk]
set_clock_uncertainty -hold 10 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk -max 625 [get_ports scan_en]
set_input_delay -clock clk -min 0   [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
