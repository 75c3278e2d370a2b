# =============================================================================
# sourced.sdc  Mode from a variable, procedures from another file
# =============================================================================

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
create_clock -name clk     -period 1250 [get_ports clk]
create_clock -name cfg_clk -period 2500 [get_ports cfg_clk]
source procedures.tcl
set_input_delay -clock clk -max 625 [get_ports scan_en]
set_input_delay -clock clk -min 0   [get_ports scan_en]
