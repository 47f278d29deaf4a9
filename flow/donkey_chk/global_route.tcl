# donkey_chk global routing and repair on routed parasitics

source flow/donkey_chk/setup.tcl
source flow/lib/libs.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source scripts/scan.tcl
set_thread_count $threads

open_stage $build_dir/4_cts.odb {ss ff}
set ::clock_tree_built 1
read_mode_sdc func
# Leave scan_en free so that repair also sees the shift paths.
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_place

# set the layers and their capacity
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25

# route, with the clock nets that cross the column on the root nets' rule
rule_clock_crossings
set congestion_report $build_dir/reports/congestion.rpt
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose} message]} {
  write_db $build_dir/5_1_grt-failed.odb
  error "global_route: $message"
}
estimate_parasitics -global_routing
report_stage_timing routed

# Repair the slew of nets with many loads against a wider margin. In run
# 015 the extracted slew at SS of nets with 25 loads or more read up to
# 1.47 times the global-routing estimate, against about 1.1 for most nets:
# the detailed router builds them on M2 and M3 with a via stack to each
# load, which doubled the driver's resistance on the 100-load select net
# (1.56 kOhm against 0.83) while the capacitance agreed within 10%. Of 594
# such nets, 22 loads of that select net broke the 320 ps limit at 323 ps
# after an estimate of 236 ps. A 40% margin aims at 192 ps, which that
# ratio takes to 282 ps. Long nets need it too: in runs 019 and 020 the
# worst extracted pins were the far loads of two-load nets that cross the
# column and run over 100 um along it, at 1.36 and 1.45 times the estimate
# (319.0 ps after 235.2, 351.9 ps after 242.3). A net of either kind is
# repaired again after timing repair, whose gate clones had added two far
# loads to a 33-load net that the first pass had brought to 192 ps, and
# which then read 327.2 ps after extraction (run 020). The net repair must
# follow repair_design in the same session, which sets up the legalizer
# that it uses.
proc wide_nets {min_loads min_span_um {driver *}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || ![llength [get_nets -quiet [$net getName]]]} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    set xs {}
    set ys {}
    set driven 0
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      if {[$iterm isOutputSignal] && [string match $driver [[[$iterm getInst] getMaster] getName]]} {
        set driven 1
      }
    }
    if {$driver ne "*" && !$driven} {
      continue
    }
    set span 0
    if {[llength $xs]} {
      set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    }
    if {$loads >= $min_loads || $span >= $min_span_um} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

proc repair_wide_nets {min_loads min_span_um margin_pct {driver *}} {
  set nets [wide_nets $min_loads $min_span_um $driver]
  set cells [llength [get_cells *]]
  set before [worst_load_slew_ps $nets]
  foreach name $nets {
    rsz::repair_net_cmd [get_nets $name] 0 $margin_pct 0
  }
  puts [format "repair_wide_nets: %d nets of %d loads or %.0f um or more driven by %s, worst slew %.1f ps before, %d buffers added" \
    [llength $nets] $min_loads $min_span_um $driver $before [expr {[llength [get_cells *]] - $cells}]]
}

proc worst_load_slew_ps {nets} {
  set worst 0
  foreach name $nets {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
      continue
    }
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# repair slew and load on routed wires
# The margins cover the gap to the extracted wires, on which 30 pins of the
# first routed design passed the 320 ps limit at SS. In run 038 one gate
# drove an 85 um two-pin net with 24.02 fF after extraction, 4% over its
# 23.04 fF limit, which the estimate had passed.
repair_design -slew_margin 20 -cap_margin 10
repair_wide_nets 20 100 40
global_route -start_incremental
join_fence_group register_block
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
puts [format "repair_wide_nets: worst slew %.1f ps after rerouting" [worst_load_slew_ps [wide_nets 20 100]]]

# repair setup and hold on routed wires
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# Global routing read setup 42 ps better than extraction on the first
# routed design, so repair here keeps a wider margin.
set routed_setup_margin_ps 50
repair_timing -setup -setup_margin $routed_setup_margin_ps -repair_tns 100 -verbose
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_ps -verbose
set_dont_use $hold_cells
# The second pass put a buffer on the SCB head loop's select, which cost
# 12 ps of setup (37.2 ps at this stage), so setup is repaired once more,
# without gate clones, and hold after it (49.2 ps and 0.2 ps).
repair_wide_nets 20 100 40
repair_timing -setup -setup_margin $routed_setup_margin_ps -repair_tns 100 -skip_gate_cloning -verbose
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_ps -verbose
set_dont_use $hold_cells
# Repair the long nets of the delay cells against the wide margin too. A
# delay cell drives weakly, and hold repair puts it at the driving end: in
# run 030 one at an input pin drove 52 um of wire to the port register,
# whose buffer read 326 ps at SS after extraction, over the 320 ps limit.
repair_wide_nets 100000 30 40 HB*

# repair hold once more, with buffers only
# The net repair above mends a delay cell's net by sizing the cell up to a
# buffer, which takes its delay away. In run 039 it did so to the only
# delay cell of lead_ld_data[73], whose path then read -6.8 ps of hold at
# FF here and -2.7 ps at sign-off. Buffers drive the long wires that the
# delay cells could not.
repair_timing -hold -hold_margin $hold_margin_ps -verbose
global_route -start_incremental
join_fence_group register_block
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose
estimate_parasitics -global_routing
puts [format "repair_wide_nets: worst slew %.1f ps after rerouting" [worst_load_slew_ps [wide_nets 20 100]]]

report_clock_tree $build_dir/reports/clock_tree_grt.txt
report_stage_timing grt
save_stage 5_1_grt
