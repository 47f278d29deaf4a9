# donkey_chk global placement

source flow/donkey_chk/setup.tcl
source flow/lib/libs.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/spares.tcl
source scripts/scan.tcl
set_thread_count $threads

open_stage $build_dir/2_floorplan.odb {ss ff}
read_mode_sdc func
set_dont_use $dont_use_place

# buffer the ports
# buffer_ports skips inputs under case analysis, so the test controls get
# their buffers by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
foreach port {scan_en test_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {[llength [$net getITerms]]} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name input_$port
  }
}

# fence the register block beside the AHB-Lite pins
# Left free, the placer put it mid-strip, where the AHB input paths from
# the south pins to the read data kept only 31 ps at SS. The reset
# synchronizers join it.
set register_block [unit_cells $register_block_logic]
fence_cells register_block $register_block $register_block_fence

# fence the SCB release loop's registers together
# Left free at 952 ps, the heads sat 120 um apart and the credit count and
# sequence number in the west channel's south end, so the loop from the
# trailing head through the compare and back to the window head ran about
# 440 um of wire. Only the registers are fenced, and the release logic
# between them gathers round the fence.
set scb_loop {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $scb_loop_registers [$inst getName]]} {
    lappend scb_loop $inst
  }
}
fence_cells scb_loop $scb_loop $scb_loop_fence

# place the spare clusters before the logic, which then flows round them
place_spares

# place
global_placement -density $place_density -timing_driven -routability_driven
estimate_parasitics -placement

# stitch the scan chains by location
scan_stitch $scan_chains $scan_end_exclude

report_stage_timing gpl
save_stage 3_gpl
