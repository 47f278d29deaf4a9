# donkey_chk floorplan

source flow/donkey_chk/setup.tcl
source flow/lib/libs.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source scripts/scan.tcl
set_thread_count $threads

# load the netlist
read_physical
read_corners
read_verilog $build_dir/synth/$design.v
link_design $design
set_layer_parasitics
read_mode_sdc func

# size the core from the synthesized area
set cell_area [synth_figure stdcell_area_um2]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macros [macro_insts]
set macro_cell [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_cell getWidth]) / $dbu}]
set macro_height [expr {double([$macro_cell getHeight]) / $dbu}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
puts "floorplan: cells $cell_area um2, [llength $macros] macros $macro_area um2, core $core_area um2 at $start_utilization"

# size the macro column
set column_rows [expr {[llength $macros] / 2}]
set column_width [expr {2 * $macro_width}]
set column_height [expr {$column_rows * $macro_height}]
set channel_min [expr {$row_min_width + $macro_halo_pins}]
puts "floorplan: column $column_rows rows, $column_width x $column_height um, side channels at least $channel_min um"

# derive the outline at the aspect ratio, or at the column and its end bands
set width_min [expr {$column_width + 2 * $channel_min}]
set derived_width [expr {max(sqrt($core_area / $aspect_ratio), $width_min)}]
set derived_height [expr {max($core_area / $derived_width, $column_height + 2 * $band_min_height)}]
set derived_width [snap $derived_width $grid_x]
set derived_height [snap $derived_height 0.27]
set frozen_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: derived core %.3f x %.3f um, frozen core %.3f x %.3f um, %.2f%% of it used" \
  $derived_width $derived_height $core_width $core_height [expr {100.0 * $frozen_utilization}]]
# Allow one grid step, since a netlist change of a few cells after the
# freeze can round the derived height to the next step.
if {abs($derived_width - $core_width) > $grid_x + 0.001 || abs($derived_height - $core_height) > 0.271} {
  error "floorplan: the synthesized area gives another outline than the frozen one"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# split the height left over between the end bands by the registers they hold
set south_flops [count_flops $south_logic]
set north_flops [count_flops $north_logic]
set band_space [expr {$core_height - $column_height}]
set south_share [expr {double($south_flops) / max($south_flops + $north_flops, 1)}]
set south_height [expr {max($band_min_height, min($band_space - $band_min_height, $band_space * $south_share))}]
set south_height [snap $south_height $grid_y]
set north_height [expr {$band_space - $south_height}]
puts "floorplan: south band logic $south_flops flops, north band logic $north_flops flops"
puts "floorplan: core $core_width x $core_height um, die $die_width x $die_height um"
puts "floorplan: south band $south_height um, north band $north_height um"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# place the macro column
set column_x [expr {$core_margin + [snap [expr {($core_width - $column_width) / 2}] $grid_x]}]
set column_y [expr {$core_margin + $south_height}]
set rows [macro_rows $macros]
set row 0
foreach {key west east} $rows {
  set y [expr {$column_y + $row * $macro_height}]
  place_macro -macro_name [$west getName] -location [list $column_x $y] -orientation R0 -exact
  place_macro -macro_name [$east getName] -location [list [expr {$column_x + $macro_width}] $y] -orientation MY -exact
  puts "floorplan: row $row $key at y $y"
  incr row
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# place the pins from the order files
dict for {edge file} $pin_files {
  place_edge_pins $edge $file
}

# taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_pins -halo_width_y $macro_halo_ends -row_min_width $row_min_width

# ties, one a load
set tie_lib [get_name [get_property [lindex [get_lib_cells [lindex $tie_lo 0]] 0] library]]
repair_tie_fanout -separation 0 $tie_lib/[lindex $tie_lo 0]/[lindex $tie_lo 1]
repair_tie_fanout -separation 0 $tie_lib/[lindex $tie_hi 0]/[lindex $tie_hi 1]

# swap flops for scan flops
scan_swap $scan_enable

# power grid
source flow/donkey_chk/pdn.tcl

# check and report
check_macros
check_supplies
write_floorplan_report $build_dir/reports/floorplan.txt [list \
  synth_stdcell_area_um2 $cell_area macro_count [llength $macros] macro_area_um2 [format %.3f $macro_area] \
  target_utilization $start_utilization aspect_ratio_target $aspect_ratio \
  column_width_um $column_width column_height_um [format %.3f $column_height] \
  south_band_um $south_height north_band_um [format %.3f $north_height] \
  south_band_flops $south_flops north_band_flops $north_flops]
save_stage 2_floorplan
