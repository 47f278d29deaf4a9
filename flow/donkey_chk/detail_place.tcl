# donkey_chk detailed placement

source flow/donkey_chk/setup.tcl
source flow/lib/libs.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
set_thread_count $threads

open_stage $build_dir/3_resized.odb
read_mode_sdc func

# legalize
join_fence_group register_block
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_placement $build_dir/reports/place.txt
save_stage 3_place
