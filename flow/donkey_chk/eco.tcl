# donkey_chk timing repair on the routed database

source flow/donkey_chk/setup.tcl
source flow/lib/libs.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/lib/eco_swap.tcl
set_thread_count $threads

open_stage $build_dir/5_2_route.odb {ss ff}
set ::clock_tree_built 1
read_mode_sdc func
# Leave scan_en free so that repair also sees the shift paths.
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_place
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set changes_report $build_dir/reports/eco_changes.txt

# Sign-off's extraction read the routed design of run 007 as this stage
# does, so the margins cover only small gaps. The setup margin was 5 ps
# until run 023, whose last incremental global route lost 21 ps on a path
# that crosses the column twice. Swaps keep every wire, and a wider margin
# costs only SLVT cells, of which the design uses under 2% of the 32%
# allowed. The SLVT limit is the project's, from scripts/cell_targets.tcl.
set eco_setup_margin_ps 25
set eco_hold_margin_ps 5
set eco_slvt_max_pct 32.0

# extract the routed wires
# Nothing is estimated beneath the SPEF, so that every net, a swapped
# cell's among them, keeps its extracted wires while repair times it.
define_process_corner -ext_model_index 0 X
read_extracted 5_2_route
report_stage_timing extracted

# stop here when the routed design meets the margins
# Until release 1.4 the test was against zero, so the routed design of run
# 031 kept setup at 10.4 ps and hold at FF at 2.2 ps, under the margins.
set eco_margins [list $eco_setup_margin_ps $eco_hold_margin_ps $eco_hold_margin_ps]
set routed_slacks [eco_slacks]
set routed_short [margin_shortfall $routed_slacks $eco_margins]
set slew_violations [sta::max_slew_violation_count]
set notes [list "routed design: [slacks_text $routed_slacks], $slew_violations slew violations"]
puts "eco: [lindex $notes 0]"
if {$routed_short == 0.0 && $slew_violations == 0} {
  puts "eco: the routed design meets the margins, nothing to repair"
  write_eco_changes $changes_report [concat $notes [list "margins met, nothing to repair"]] {}
  write_eco_swaps {}
  exit
}
set kept_changes {}

# repair setup with threshold-voltage swaps only
# The R, L and SL flavours of a cell share its outline and pins, so a swap
# keeps every wire as routed. Moves that add, remove or resize cells are
# left out, and so are pin swaps, which would move a wire to another pin.
set before [eco_snapshot]
repair_setup_in_place $eco_setup_margin_ps vt_swap \
  {-skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp}
report_stage_timing swapped

# repair slew and hold with swaps too
# A driver over its slew limit takes a faster flavour, and a path that
# misses hold a slower one where its setup slack allows. Inserting cells
# would need their nets routed again, and on the routed design of run 011
# the detailed router then passed over the whole die and left about 1.5
# million violations, so no cell is added here.
set slew_swaps [repair_slew_by_swap]
# A swap to a slower flavour adds up to about 10 ps on a cell.
set hold_swaps 0
foreach scene {ff ss} {
  incr hold_swaps [repair_hold_by_swap $scene $eco_hold_margin_ps $eco_setup_margin_ps 10]
}
lappend notes "swaps for slew: $slew_swaps, for hold: $hold_swaps"
puts "eco: [lindex $notes end]"
# The timer leaves a swapped flip-flop's clock pin out of its clock
# network until the constraints are read again.
read_mode_sdc func
unset_case_analysis [get_ports scan_en]
report_stage_timing swapped_hold

# check that the routing still fits every cell
# No cell may move, and a new master must keep the old one's outline and
# pin shapes; anything else fails the stage.
set changes [eco_cell_changes $before 1]
foreach change $changes {
  puts "eco: swapped [join $change { }]"
}
if {![design_is_routed -verbose]} {
  error "eco: the swapped design has unrouted nets"
}

# time the swaps on fresh extraction
read_extracted 5_3_eco_swapped
report_stage_timing repaired
lassign [cell_figures] cells area slvt
set slvt_pct [expr {100.0 * $slvt / $cells}]
if {$slvt_pct > $eco_slvt_max_pct} {
  error [format "eco: SLVT share %.2f%% is over %.1f%%" $slvt_pct $eco_slvt_max_pct]
}

# keep the swaps only where they gained
# Slack below zero counts first, then slack below the margins, and the slew
# misses may not grow.
set swapped_slacks [eco_slacks]
set swapped_slews [sta::max_slew_violation_count]
lappend notes "after [llength $changes] threshold-voltage swaps: [slacks_text $swapped_slacks], $swapped_slews slew violations" \
  [format "SLVT share: %.2f%% (%d of %d cells)" $slvt_pct $slvt $cells]
puts "eco: [lindex $notes end-1]"
set routed_below [margin_shortfall $routed_slacks {0 0 0}]
set swapped_below [margin_shortfall $swapped_slacks {0 0 0}]
set swapped_short [margin_shortfall $swapped_slacks $eco_margins]
if {$swapped_slews <= $slew_violations && ($swapped_below < $routed_below || ($swapped_below == $routed_below &&
    ($swapped_short < $routed_short || ($swapped_short == $routed_short && $swapped_slews < $slew_violations))))} {
  set kept_changes $changes
  lappend notes "swaps kept"
} else {
  puts "eco: the swaps gained nothing, so the routed database is kept"
  lappend notes "swaps gained nothing and are dropped"
}

# go back to the routed design when the swaps are dropped
if {![llength $kept_changes]} {
  foreach change $changes {
    lassign $change name old_master new_master
    replace_cell [get_cells $name] $old_master
  }
  read_mode_sdc func
  unset_case_analysis [get_ports scan_en]
  read_spefs 5_2_route
}

# report each margin that the stage did not reach
# The flow goes on, since the margins are the flow's own and sign-off holds
# the design to the specification's limits.
set final_slacks [eco_slacks]
lassign $final_slacks setup_slack hold_slack_ss hold_slack_ff
foreach {figure slack margin_ps path_delay corner} [list \
    "setup at SS" $setup_slack $eco_setup_margin_ps max ss \
    "hold at SS" $hold_slack_ss $eco_hold_margin_ps min ss \
    "hold at FF" $hold_slack_ff $eco_hold_margin_ps min ff] {
  if {$slack >= $margin_ps} {
    continue
  }
  lappend notes [format "%s reached %.1f ps, under its margin of %d ps" $figure $slack $margin_ps]
  puts "eco: [lindex $notes end], held by this path:"
  set worst [lindex [find_timing_paths -path_delay $path_delay -scenes [sta::find_scene $corner] -sort_by_slack \
    -group_path_count 1] 0]
  report_checks -path_delay $path_delay -corner $corner -to [get_property $worst endpoint] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}
set final_slews [sta::max_slew_violation_count]
if {$final_slews} {
  lappend notes "$final_slews pins over their slew limit"
  puts "eco: [lindex $notes end]:"
  report_check_types -max_slew -violators -digits 1
}

# write the swaps for eco_apply.tcl
# This session's database is not saved, because the extraction encodes
# every net's wires anew, and a database saved after it streamed a GDS with
# 8 wires missing and 12,757 rule markers beyond a stock block (run 011).
write_eco_changes $changes_report $notes $kept_changes
write_eco_swaps $kept_changes
