# donkey_chk constraints shared by every mode

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# clock slew
# The tree is built to this limit at the slow corner, which keeps clock pins
# well under 60 ps at the typical one.
set_max_transition 60 -clock_path [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their arcs carry a wider
# derate to cover the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# reset
# rst_n is asserted and released without regard to clk and enters a reset
# synchronizer, so it is bounded to one clk period instead of a port budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer owns the release timing of rst_n, so its hold is not timed.
set_false_path -hold -from [get_ports rst_n]

# crossings between clk and hclk
# clk and hclk are asynchronous and every crossing goes through a
# synchronizer or a held word, so the data is bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The same bound applies from hclk to clk.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no fixed edge relation, so it is not timed.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Hold from hclk to clk is not timed for the same reason.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
