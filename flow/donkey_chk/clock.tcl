# donkey_chk clock tree

source flow/donkey_chk/setup.tcl
source flow/lib/libs.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/eco_swap.tcl
source flow/lib/clock.tcl
source scripts/scan.tcl
set_thread_count $threads

open_stage $build_dir/3_place.odb {ss ff}
read_mode_sdc func
set_dont_use $dont_use_place

# take the macro clock pins off clk
# Left on, they get a tree of their own that clocks them about 200 ps after
# the registers, and their 50 ps hold then costs thousands of buffers. They
# join the register tree once it is built.
set macro_clock_pins {wclk rclk}
foreach inst [macro_insts] {
  foreach pin $macro_clock_pins {
    [$inst findITerm $pin] disconnect
  }
}

# give each side of the column its own copy of a gate that clocks both
split_gates_at_column 8
join_fence_group register_block
detailed_placement

# estimate clock wires with the fitted clock values
estimate_parasitics -placement

# build the trees
# The hclk root serves sixteen buffers in the register block, which a
# BUFx12f reached in 64 ps at SS.
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
center_clock_leaf_buffers 15

# keep the gated trees' roots small where they drive a few buffers
# Such a root must fit beside its clock gate. The east copy of the
# read-port event gate has a root that drives 16 buffers over 30 um, which
# a BUFx12f reached in 65 ps of slew at SS after extraction (run 018) and a
# BUFx24 in 51 ps by the global-routing estimate, so a root that drives
# more than 8 stays a BUFx24.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gclk [[[$inst findITerm GCLK] getNet] getName]
    if {[clock_load_fanout $gclk] <= 8} {
      resize_clock_loads $gclk BUFx12f_ASAP7_75t_L
    } else {
      puts "clock: the root of $gclk drives [clock_load_fanout $gclk] buffers and stays $clock_root_buffer"
    }
  }
}
set_propagated_clock [all_clocks]
repair_clock_nets
place_clock_port_buffers {clk hclk} BUFx12f_ASAP7_75t_L
reread_clocks

# buffer the long clock wires
# The port buffers now drive the long wires to the roots, and a few leaf
# nets reach single registers far away. Wires over 50 um broke the 60 ps
# clock slew limit on the first routed tree.
set before_repeaters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before_repeaters [$inst getName] 1
}
repair_clock_nets -max_wire_length 50

# size the new repeaters up to BUFx12f
# repair_clock_nets picks a BUFx6f for some wires, and one of them drove
# 49 um and a BUFx24 in 64.2 ps of slew at SS after extraction (run 024).
set repeater_master BUFx12f_ASAP7_75t_L
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $before_repeaters [$inst getName]] || ![regexp {^BUFx(\d+)} $master -> drive] || $drive >= 12} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $repeater_master]
  incr resized
}
puts "clock: $resized clock wire repeaters are now $repeater_master"

# move the repeaters that fan out to the middle of their loads
set repeaters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before_repeaters [$inst getName]]} {
    lappend repeaters [$inst getName]
  }
}
center_clock_repeaters $repeaters 2 50

# size up the drivers of wide nets into clock gates
# In run 038 a BUFx12f drove three clock gates east of the column and two
# gate copies west of it, 54 um across, and the copies' clock pins read
# 63.1 ps of slew at SS after extraction, over the 60 ps limit.
set gate_net_span_um 30
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUFx* [[[$driver getInst] getMaster] getName]] ||
      [[[$driver getInst] getMaster] getName] eq $clock_root_buffer} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$span < $gate_net_span_um} {
    continue
  }
  [$driver getInst] swapMaster [[ord::get_db] findMaster $clock_root_buffer]
  puts [format "clock: %s drives %s over %.1f um to %s and is now %s" [[$driver getInst] getName] [$net getName] $span [$inst getName] $clock_root_buffer]
}
estimate_parasitics -placement
report_clock_tree $build_dir/reports/clock_tree_built.txt

# build the macro column's own tree and feed it ahead of the registers
# A 50 ps lead at the slow corner covers part of the macros' 50 ps input
# hold and gives the read paths the same time, while the write and read
# command paths into the macros have several hundred ps to spare. 80 ps
# was aimed at first, but no point of the register tree near the column's
# middle arrives early enough for it without a long wire that breaks the
# clock slew limit. A BUFx24 drives each macro's two 25 fF clock pins in
# about 42 ps of slew at SS, where a BUFx12f gave 64 ps against the 60 ps
# limit. The drivers above the leaves are BUFx24 too, which has the input
# capacitance of a BUFx12f and shortens the tree. The two 67 um wires from
# each side's top to its quarters reached 99 ps of slew at SS, and 90 ps
# from a BUFx24, so wires over 50 um get a repeater at their middle. It
# costs little delay, since it halves a wire whose delay grows with the
# square of its length.
set macro_clock_lead_ps 50
set macro_trees [build_macro_clock_tree [macro_rows [macro_insts]] $macro_clock_pins BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_L 50]
reread_clocks
# The 170 ps first guess of the macro tree's delay is corrected from its
# measured delay in later rounds.
foreach {macro_root macro_leaves} $macro_trees {
  feed_macro_clock_tree $macro_root $macro_leaves $macro_clock_pins clk $macro_clock_lead_ps 30 50 170 BUFx4_ASAP7_75t_L 20
}

# Read the constraints again now that the tree exists, so that the port
# delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_mode_sdc func

# Leave scan_en free while repairing, so that the shift paths into every SI
# pin get hold repair along with the functional paths.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_tree $build_dir/reports/clock_tree.txt
report_stage_timing tree

# repair setup, then hold at both corners, with delay cells for hold
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose
swap_paths_to_fastest ss [expr {$setup_margin_ps + $vt_window_ps}] 3000 $vt_slvt_max_pct
estimate_parasitics -placement
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_ps -verbose
set_dont_use $hold_cells
report_hold_buffers $build_dir/reports/hold_buffers_cts.txt

# legalize
join_fence_group register_block
detailed_placement
place_gated_roots 10
check_placement -verbose
estimate_parasitics -placement

report_clock_tree $build_dir/reports/clock_tree.txt
report_stage_timing cts
save_stage 4_cts
