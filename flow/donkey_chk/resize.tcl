# donkey_chk timing repair after placement

source flow/donkey_chk/setup.tcl
source flow/lib/libs.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/eco_swap.tcl
set_thread_count $threads

open_stage $build_dir/3_gpl.odb {ss ff}
read_mode_sdc func
# Leave scan_en free so that repair_design buffers its net, which reaches
# every scan flop and clock gate.
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_place
estimate_parasitics -placement

# repair slew, load and fanout
repair_design -verbose

# repair setup at the slow corner, keeping the fast one in view
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose

# swap the paths still near the margin to their fastest flavour
# Repair stops where no move gains, with the SCB head loop short at 952 ps
# and most of its cells RVT. The swaps keep every cell's outline, and
# repair then takes what is left.
swap_paths_to_fastest ss [expr {$setup_margin_ps + $vt_window_ps}] 3000 $vt_slvt_max_pct
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose

report_stage_timing resized
save_stage 3_resized
