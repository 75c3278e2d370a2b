# =============================================================================
# ec_farm.sdc  Coder farm top constraints, in ps and fF
# =============================================================================

# The flow times every path with scan_en free. Sign-off names the mode.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set signoff [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]
set shift   [expr {$mode eq "shift"}]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
set clk_period     [expr {$shift ? 10000 : 1250}]
set cfg_clk_period [expr {$shift ? 10000 : 2500}]

# Both clocks arrive at ports from one outside source with coincident rising
# edges, and no on-die pin exists to hang a generated clock on. They are two
# port clocks in one group, so every crossing is timed as an ordinary path.
create_clock -name clk     -period $clk_period     -waveform [list 0 [expr {$clk_period / 2}]]     [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period -waveform [list 0 [expr {$cfg_clk_period / 2}]] [get_ports cfg_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The queue SRAM has a typical view only, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------
# Sign-off holds scan_en in each of its modes. The flow leaves it free so that
# shift paths get hold repair with the functional ones.
if {$signoff} {
    set_case_analysis $shift [get_ports scan_en]
}

# In the flow alone, paths from scan_en get the 10 ns of scan shift, the only
# mode in which scan_en changes; function holds it at 0. Both pairs count
# cycles of the capturing clock, so hold stays at the launch edge.
if {!$signoff} {
    set_multicycle_path -setup -end 8 -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path -hold  -end 7 -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path -setup -end 4 -from [get_ports scan_en] -to [get_clocks cfg_clk]
    set_multicycle_path -hold  -end 3 -from [get_ports scan_en] -to [get_clocks cfg_clk]
}

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# Every port gets 4000 ps in scan shift.
proc budget {func} {
    upvar 1 shift shift
    expr {$shift ? 4000 : $func}
}

# clk: bin ports
set core [at_mean_arrival clk]
set bin_inputs  [get_ports {bin*_valid bin*_data*}]
set bin_outputs [get_ports {bin*_credit* bin*_ready}]
set_input_delay  {*}$core -max [budget 625] $bin_inputs
set_input_delay  {*}$core -min 0            $bin_inputs
set_output_delay {*}$core -max [budget 560] $bin_outputs
set_output_delay {*}$core -min 0            $bin_outputs

# clk: bitstream port
set_input_delay  {*}$core -max [budget 560] [get_ports bs_tready]
set_input_delay  {*}$core -min 0            [get_ports bs_tready]
set_output_delay {*}$core -max [budget 560] [get_ports {bs_tvalid bs_tdata* bs_tkeep* bs_tlast bs_tid*}]
set_output_delay {*}$core -min 0            [get_ports {bs_tvalid bs_tdata* bs_tkeep* bs_tlast bs_tid*}]

# clk: reset and scan
set_input_delay  {*}$core -max [budget 625] [get_ports {rst_n scan_en scan_in*}]
set_input_delay  {*}$core -min 0            [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$core -max [budget 560] [get_ports scan_out*]
set_output_delay {*}$core -min 0            [get_ports scan_out*]

# cfg_clk: AXI4-Lite port and its reset
set config [at_mean_arrival cfg_clk]
set cfg_inputs  [get_ports cfg_* -filter "direction == input && name != cfg_clk"]
set cfg_outputs [get_ports cfg_* -filter "direction == output"]
set_input_delay  {*}$config -max [budget 1250] $cfg_inputs
set_input_delay  {*}$config -min 0             $cfg_inputs
set_output_delay {*}$config -max [budget 1250] $cfg_outputs
set_output_delay {*}$config -min 0             $cfg_outputs
