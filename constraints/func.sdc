# donkey_chk functional mode

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# clk period
# One layout signs off at 1000 ps for the block and at 952 ps for the
# 1.05 GHz grade, so the flow and each sign-off configuration pass it.
set clk_period $::env(CLK_PERIOD_PS)

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 1876 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional mode.
set_case_analysis 0 [get_ports test_mode]

# loads
set_load 3 [get_ports {lead_* trail_*}]
set_load 10 [get_ports {l2_* fault}]
set_load 8 [get_ports h*]
set_load 5 [get_ports {clk rst_n scan_en test_mode scan_in* scan_out*}]

source [file join [file dirname [info script]] common.tcl]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# leading and trailing cores, west and east edges
set core_inputs [get_ports -filter "direction == input" {lead_* trail_*}]
set core_outputs [get_ports -filter "direction == output" {lead_* trail_*}]
set_input_delay {*}$clk_outside -max 400 $core_inputs
set_input_delay {*}$clk_outside -min 0 $core_inputs
set_output_delay {*}$clk_outside -max 400 $core_outputs
set_output_delay {*}$clk_outside -min 0 $core_outputs

# L2 slice and recovery controller, north edge
set l2_inputs [get_ports {l2_credit* l2_link_rst_n}]
set l2_outputs [get_ports {l2_st_* fault}]
set_input_delay {*}$clk_outside -max 550 $l2_inputs
set_input_delay {*}$clk_outside -min 0 $l2_inputs
set_output_delay {*}$clk_outside -max 550 $l2_outputs
set_output_delay {*}$clk_outside -min 0 $l2_outputs

# AHB-Lite subordinate on hclk, south edge
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata* hresetn}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$hclk_outside -max 900 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 900 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# reset
# The clock here only gives rst_n a timed start, and the bound in common.tcl
# decides its timing.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]

# scan ports
# The chains shift only with scan_en high, so in this mode the scan ports
# carry no data. They still get a budget so that every port is timed, on
# the clock of their chain: chains 0 to 2 on clk, chain 3 on hclk.
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$clk_outside -max 400 $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
set_output_delay {*}$clk_outside -max 400 $scan_outputs
set_output_delay {*}$clk_outside -min 0 $scan_outputs
set_input_delay {*}$hclk_outside -max 400 [get_ports {scan_in[3]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$hclk_outside -max 400 [get_ports {scan_out[3]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[3]}]
