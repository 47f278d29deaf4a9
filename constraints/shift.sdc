# donkey_chk scan shift mode

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# functional clk period
# It bounds the reset and the crossings in this mode too. The flow and each
# sign-off configuration pass it: 1000 ps for the block, 952 ps for the
# 1.05 GHz grade.
set clk_period $::env(CLK_PERIOD_PS)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Every scan flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]
# Test mode is on while shifting.
set_case_analysis 1 [get_ports test_mode]
# The tester holds rst_n inactive while it shifts. Its path around the
# synchronizer in test mode would otherwise start 3 ns into the cycle and
# miss the 1 ns bound on the reset.
set_case_analysis 1 [get_ports rst_n]
# The tester holds hresetn inactive while it shifts too.
set_case_analysis 1 [get_ports hresetn]

# loads
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source [file join [file dirname [info script]] common.tcl]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# ports on clk, with scan chains 0 to 2
set clk_inputs [get_ports {lead_* trail_* l2_credit* l2_link_rst_n scan_in[0] scan_in[1] scan_in[2]} -filter "direction == input"]
set clk_outputs [get_ports {lead_* trail_* l2_st_* fault scan_out[0] scan_out[1] scan_out[2]} -filter "direction == output"]
set_input_delay {*}$clk_outside -max 3000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 3000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# ports on hclk, with scan chain 3
set hclk_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata* hresetn scan_in[3]}]
set hclk_outputs [get_ports {hreadyout hresp hrdata* scan_out[3]}]
set_input_delay {*}$hclk_outside -max 3000 $hclk_inputs
set_input_delay {*}$hclk_outside -min 0 $hclk_inputs
set_output_delay {*}$hclk_outside -max 3000 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0 $hclk_outputs

# reset
set_input_delay {*}$clk_outside -max 3000 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
