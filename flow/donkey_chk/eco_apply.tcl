# donkey_chk threshold-voltage swaps on the routed database

source flow/donkey_chk/setup.tcl
source flow/lib/libs.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
set_thread_count $threads

# The routed database is read afresh, so that its wires stay exactly as
# the detailed router wrote them.
open_stage $build_dir/5_2_route.odb {ss ff}
set block [ord::get_db_block]
set before [eco_snapshot]

# swap the masters that the repair stage kept
set count 0
foreach line [read_lines $build_dir/5_3_eco_swaps.txt] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply: cannot give $name the master $master_name"
  }
  $inst swapMaster $master
  incr count
}

# check that every wire still fits
set changes [eco_cell_changes $before 1]
if {[llength $changes] != $count} {
  error "eco_apply: [llength $changes] cells changed, $count swaps were asked"
}
if {![design_is_routed -verbose]} {
  error "eco_apply: the swapped design has unrouted nets"
}
puts "eco_apply: $count threshold-voltage swaps on the routed database"
save_stage 5_3_eco
