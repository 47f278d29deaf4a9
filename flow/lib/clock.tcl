# Clock tree queries and edits

# Latest rising arrival at a pin in ps, at the first corner loaded
proc clock_arrival_ps {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# Nets of one clock's tree, from its port through the tree's buffers. Nets
# behind clock gates are left out.
proc clock_tree_nets {port} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $port] getNet]]
  set nets {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend queue $next
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Mean rising arrival over the clock pins of one clock's flip-flops
proc mean_register_arrival_ps {clock} {
  sta::find_timing_cmd 0
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[string match *u_macro/* $name]} {
      continue
    }
    set arrival [clock_arrival_ps $name]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "mean_register_arrival_ps: no clocked registers on $clock"
  }
  return [expr {$total / $count}]
}

# Tree nets of one clock, each with its pins' locations and arrivals, and
# whether the pin drives the net.
# The delay chains that balance the gated trees and the macro clock nets
# are left out.
proc clock_net_candidates {port} {
  sta::find_timing_cmd 0
  set candidates {}
  foreach net [clock_tree_nets $port] {
    set driver [net_driver $net]
    if {$driver eq "" || [string match delaynet_* [$net getName]] || [string match clkbuf_macro_* [[$driver getInst] getName]]} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      set arrival [clock_arrival_ps [iterm_name $iterm]]
      if {$arrival ne ""} {
        lappend points [list {*}[iterm_xy $iterm] $arrival [$iterm isOutputSignal]]
      }
    }
    if {[llength $points]} {
      lappend candidates [list $net $points]
    }
  }
  return $candidates
}

# Delay in ps of a clock wire of the given length, cut into equal
# segments by repeaters, from the fitted clock wire RC and a 2 fF load
proc clock_wire_ps {length_um segments} {
  set resistance_ohm_per_um 45.4
  set capacitance_ff_per_um 0.159
  set load_ff 2.0
  set segment [expr {$length_um / double($segments)}]
  set each [expr {$resistance_ohm_per_um * $segment * (0.5 * $capacitance_ff_per_um * $segment + $load_ff) * 1e-3}]
  return [expr {$segments * $each}]
}

# Pin of a candidate net whose arrival, plus the wire from it, comes
# closest to the target at the point x y, within a radius, among the
# drivers only if asked; a list of net, arrival there, distance and the
# pin's location, or empty
proc closest_clock_net {candidates x y target_ps radius_um {segments 1} {skip ""} {drivers_only 0}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set best ""
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net points
    if {$net eq $skip} {
      continue
    }
    foreach point $points {
      lassign $point px py arrival driver
      if {$drivers_only && !$driver} {
        continue
      }
      set distance [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
      if {$distance > $radius_um} {
        continue
      }
      set reach [expr {$arrival + [clock_wire_ps $distance $segments]}]
      set cost [expr {abs($reach - $target_ps)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net $reach $distance [list $px $py]]
      }
    }
  }
  return $best
}

# Read the functional clocks again and propagate them
# The timer leaves a clock pin that was connected by odb out of its clock
# network, so that pin has no arrival until the clocks are read again.
proc reread_clocks {} {
  read_mode_sdc func
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::find_timing_cmd 0
}

# Feed a clock buffer from a tree net through a chain of delay buffers
# spread evenly from the net's pin at start_x start_y (dbu), after removing
# its old chain; returns the new chain
proc feed_macro_buffer {buffer chain net count start_x start_y delay_cell} {
  set block [ord::get_db_block]
  set name [$buffer getName]
  foreach cell $chain {
    set output [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
  lassign [$buffer getLocation] buffer_x buffer_y
  [$buffer findITerm A] disconnect
  set feed $net
  set cells {}
  for {set k 0} {$k < $count} {incr k} {
    set fraction [expr {($k + 1.0) / ($count + 1.0)}]
    set cell [odb::dbInst_create $block $delay_cell ${name}_delay_$k]
    $cell setLocation [expr {round($start_x + ($buffer_x - $start_x) * $fraction)}] \
      [expr {round($start_y + ($buffer_y - $start_y) * $fraction)}]
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_delaynet_$k]
    $output setSigType CLOCK
    [$cell findITerm A] connect $feed
    [$cell findITerm Y] connect $output
    set feed $output
    lappend cells $cell
  }
  [$buffer findITerm A] connect $feed
  return $cells
}

# Create a clock buffer at x y (um) that drives the given input pins
proc clock_driver {name master x y loads} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  return $buffer
}

# Build a balanced clock tree of its own for the macro column. Each macro
# gets a leaf buffer beside its clock pins. The west and east macros get
# mirrored trees in the channels on their sides: a driver serves the
# leaves of two rows, and drivers are paired up the column to one root at
# its middle, with a repeater on each wire longer than the wire limit.
# Each side's root is fed from the register tree on its own side, so that
# no clock wire crosses the column. Leaves fed across the column from the
# west had their wires sent round the column's end, since the tracks over
# the macros are taken by the buses to the east macros, and reached 86 ps
# of slew at SS. A root in the west channel for both sides cost a stage
# and left no feed point early enough for the lead. Every macro on a side
# sees the same stages and nearly the same wire. Returns each side's root
# and leaves.
proc build_macro_clock_tree {rows pins leaf_master node_master wire_um} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set leaf_width [expr {double([[[ord::get_db] findMaster $leaf_master] getWidth]) / $dbu}]
  set node_width [expr {double([[[ord::get_db] findMaster $node_master] getWidth]) / $dbu}]
  set gap 3.0

  # place a leaf buffer beside each macro's pins
  set leaves [dict create west {} east {}]
  set index 0
  set row_nodes [dict create west {} east {}]
  foreach {name west east} $rows {
    foreach side {west east} inst [list $west $east] {
      set box [$inst getBBox]
      lassign [iterm_xy [$inst findITerm [lindex $pins 0]]] pin_x pin_y
      if {$side eq "west"} {
        set x [expr {double([$box xMin]) / $dbu - $gap - $leaf_width}]
        dict set node_x $side [expr {$x - $gap - $node_width}]
      } else {
        set x [expr {double([$box xMax]) / $dbu + $gap}]
        dict set node_x $side [expr {$x + $leaf_width + $gap}]
      }
      set y [expr {double($pin_y) / $dbu}]
      set loads {}
      foreach pin $pins {
        lappend loads [$inst findITerm $pin]
      }
      set leaf [clock_driver clkbuf_macro_$index $leaf_master $x $y $loads]
      dict lappend leaves $side [list $inst $leaf]
      dict lappend row_nodes $side [list [$leaf findITerm A] $x $y]
      incr index
    }
  }

  # drive each pair of rows on each side, then pair the drivers up
  set trees {}
  foreach side {west east} {
    set x [dict get $node_x $side]
    set groups {}
    foreach {first second} [dict get $row_nodes $side] {
      lappend groups [lsearch -all -inline -not [list $first $second] {}]
    }
    set level 0
    while {1} {
      set drivers {}
      set index 0
      foreach group $groups {
        lappend drivers [clock_node clkbuf_macro_${side}_l${level}_$index $node_master $x $group $wire_um]
        incr index
      }
      if {[llength $drivers] == 1} {
        break
      }
      set groups {}
      foreach {first second} $drivers {
        lappend groups [lsearch -all -inline -not [list $first $second] {}]
      }
      incr level
    }
    lassign [lindex $drivers 0] root_input root_x root_y
    puts [format "build_macro_clock_tree: %s side, %d leaves, %d levels of drivers, root at %.1f %.1f um" \
      $side [llength [dict get $leaves $side]] [expr {$level + 1}] $root_x $root_y]
    lappend trees [$root_input getInst] [dict get $leaves $side]
  }
  return $trees
}

# Place a clock driver at x and the mean height of its children, each a
# list of input pin, x and y, with a repeater half way along each wire
# longer than the limit; returns the driver's input, x and y
proc clock_node {name master x children wire_um} {
  set total 0.0
  foreach child $children {
    set total [expr {$total + [lindex $child 2]}]
  }
  set y [expr {$total / [llength $children]}]
  set loads {}
  foreach child $children {
    lassign $child iterm child_x child_y
    set length [expr {abs($child_x - $x) + abs($child_y - $y)}]
    if {$length > $wire_um} {
      set repeater [clock_driver ${name}_r[llength $loads] $master \
        [expr {($x + $child_x) / 2}] [expr {($y + $child_y) / 2}] [list $iterm]]
      set iterm [$repeater findITerm A]
    }
    lappend loads $iterm
  }
  set driver [clock_driver $name $master $x $y $loads]
  return [list [$driver findITerm A] $x $y]
}

# Feed the macro tree's root from the register tree so that the macros
# arrive the lead ahead of the registers' mean. The root is first hung on
# the point nearby that arrives closest to the target less an estimate of
# the macro tree's delay, then moved, with up to four delay buffers ahead
# of it, as the measured delay asks. Without a delay buffer the point must
# be a driver's output, since the root's input, hung on the far end of a
# long trunk net, broke the 60 ps clock slew limit at SS. The best feed is
# kept. Each macro
# clock pin's arrival is printed, and one outside the tolerance stops the
# stage. The clocks must be read again after each change, since the timer
# leaves pins that odb connects out of its clock network until then.
proc feed_macro_clock_tree {root leaves pins port lead_ps tolerance_ps radius_um tree_ps delay_master delay_ps} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set target_ps [expr {[mean_register_arrival_ps $port] - $lead_ps}]
  lassign [$root getLocation] root_x root_y
  set input [$root findITerm A]
  set chain {}
  set best ""
  set best_error 1e9
  for {set round 1} {$round <= 4} {incr round} {

    # choose the feed point and the delay chain
    set candidates [clock_net_candidates $port]
    set choice ""
    set choice_cost 1e9
    foreach count {0 1 2 3 4} {
      set aim_ps [expr {$target_ps - $tree_ps - $count * $delay_ps}]
      set found [closest_clock_net $candidates $root_x $root_y $aim_ps $radius_um 1 "" [expr {$count == 0}]]
      if {$found eq ""} {
        continue
      }
      lassign $found net reach_ps distance point
      set cost [expr {abs($reach_ps - $aim_ps)}]
      if {$cost < $choice_cost - 2.0} {
        set choice_cost $cost
        set choice [list $net $count {*}$point]
      }
    }
    if {$choice eq ""} {
      error "feed_macro_clock_tree: no tree net within $radius_um um of the root"
    }
    set chain [feed_macro_buffer $root $chain {*}$choice [[ord::get_db] findMaster $delay_master]]
    reread_clocks

    # measure the macros against the target
    # The root's load delays the register tree a little, so the target
    # follows the registers' mean.
    set target_ps [expr {[mean_register_arrival_ps $port] - $lead_ps}]
    set total 0.0
    set count 0
    set worst 0.0
    foreach leaf $leaves {
      lassign $leaf inst buffer
      set arrival [clock_arrival_ps "[$inst getName]/[lindex $pins 0]"]
      if {$arrival eq ""} {
        error "feed_macro_clock_tree: [$inst getName] has no clock arrival"
      }
      set total [expr {$total + $arrival}]
      incr count
      set worst [expr {max($worst, abs($arrival - $target_ps))}]
    }
    set mean_ps [expr {$total / $count}]
    set root_ps [clock_arrival_ps [$root getName]/A]
    puts [format "feed_macro_clock_tree: round %d on %s with %d delay buffers, macros at %.1f ps on average, %.1f ps from the target at worst" \
      $round [[lindex $choice 0] getName] [lindex $choice 1] $mean_ps $worst]
    if {$worst < $best_error} {
      set best_error $worst
      set best $choice
    }
    if {$worst <= $tolerance_ps / 2.0} {
      break
    }
    set tree_ps [expr {$mean_ps - $root_ps}]
  }

  # go back to the best feed
  if {$best ne $choice} {
    set chain [feed_macro_buffer $root $chain {*}$best [[ord::get_db] findMaster $delay_master]]
    reread_clocks
  }
  set target_ps [expr {[mean_register_arrival_ps $port] - $lead_ps}]
  puts [format "feed_macro_clock_tree: registers' mean %.1f ps, target %.1f ps" [expr {$target_ps + $lead_ps}] $target_ps]

  # print each arrival
  set outside 0
  foreach leaf $leaves {
    lassign $leaf inst buffer
    foreach pin $pins {
      set arrival [clock_arrival_ps "[$inst getName]/$pin"]
      set error_ps [expr {$arrival - $target_ps}]
      set verdict ok
      if {abs($error_ps) > $tolerance_ps} {
        set verdict outside
        incr outside
      }
      puts [format "feed_macro_clock_tree: %s/%s at %.1f ps, %+.1f ps from the target, %s" \
        [$inst getName] $pin $arrival $error_ps $verdict]
    }
  }
  if {$outside} {
    error "feed_macro_clock_tree: $outside macro clock pins outside $tolerance_ps ps of the target"
  }
}

# Count the hold buffers that repair inserted, those among them that end
# on a macro input, and those on paths from a macro output
proc report_hold_buffers {path} {
  set block [ord::get_db_block]
  set total 0
  set macro 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    incr total
    set net [[$inst findITerm Y] getNet]
    foreach depth {1 2 3 4 5 6 7 8} {
      set next ""
      set into_macro 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
          set into_macro 1
        } elseif {[string match hold* [$load getName]]} {
          set next [[$load findITerm Y] getNet]
        }
      }
      if {$into_macro || $next eq ""} {
        break
      }
      set net $next
    }
    if {$into_macro} {
      incr macro
    }
  }

  # count those on paths from the macros' outputs, which the lead costs
  set seen {}
  set queue {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  set from_macro 0
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $seen $load] || [[$load getMaster] isBlock] || [$load findITerm CLK] ne "NULL"} {
        continue
      }
      dict set seen $load 1
      if {[string match hold* [$load getName]]} {
        incr from_macro
      }
      foreach other [$load getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  set channel [open $path w]
  puts $channel "hold_buffers $total"
  puts $channel "hold_buffers_to_macros $macro"
  puts $channel "hold_buffers_from_macros $from_macro"
  close $channel
  puts "report_hold_buffers: $total hold buffers, $macro of them on macro inputs, $from_macro on paths from macro outputs"
}

# Move the buffer that a clock port drives next to its pin, so that the
# port's own net stays short and its slew within the clock limit. A port
# whose tree builder left several pins on it (the roots of a register and
# a gate tree) gets a new buffer that takes them all.
proc place_clock_port_buffers {ports master} {
  set block [ord::get_db_block]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] > 1} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_port_$port]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block clknet_port_$port]
      $output setSigType CLOCK
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      puts "place_clock_port_buffers: $port drove [llength $loads] pins, now through [$buffer getName]"
      set loads [$net getITerms]
    }
    if {[llength $loads] != 1} {
      error "place_clock_port_buffers: $port drives [llength $loads] pins, not one buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$buffer getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [[$buffer getMaster] getHeight]))}]
    $buffer setLocation $x $y
    puts "place_clock_port_buffers: [$buffer getName] moved to the $port pin"
  }
}

# Move each leaf clock buffer that stands far from its registers, or on a
# macro, to the register nearest their centre, with its dummy loads. The tree builder moves a
# branch point that falls on a macro to the macro's nearest edge, which
# can leave a leaf buffer on the far side of the column from all its
# registers. One such leaf drove 45 um of wire round the column and broke
# the 60 ps clock slew limit at ten registers. A register's place, unlike
# the centre, never lies on the column.
proc center_clock_leaf_buffers {limit_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_boxes [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm ne $output} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set leaf 1
    set registers {}
    set dummies {}
    foreach iterm $loads {
      set load [$iterm getInst]
      if {[[$load getMaster] isSequential]} {
        lappend registers $iterm
        lassign [iterm_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      } elseif {[dummy_load $load]} {
        lappend dummies $load
      } else {
        set leaf 0
        break
      }
    }
    if {!$leaf || ![llength $registers]} {
      continue
    }
    set loads $registers
    set center_x [expr {$sum_x / [llength $loads]}]
    set center_y [expr {$sum_y / [llength $loads]}]
    lassign [$inst getLocation] old_x old_y
    set on_macro 0
    foreach box $macro_boxes {
      if {$old_x >= [$box xMin] && $old_x < [$box xMax] && $old_y >= [$box yMin] && $old_y < [$box yMax]} {
        set on_macro 1
      }
    }
    set distance [expr {(abs($center_x - $old_x) + abs($center_y - $old_y)) / $dbu}]
    if {$distance <= $limit_um && !$on_macro} {
      continue
    }
    set nearest ""
    set nearest_distance 1e18
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set load_distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
      if {$load_distance < $nearest_distance} {
        set nearest_distance $load_distance
        set nearest [list $x $y]
      }
    }
    $inst setLocation {*}$nearest
    foreach load $dummies {
      $load setLocation {*}$nearest
    }
    incr moved
    puts [format "center_clock_leaf_buffers: %s moved %.1f um to its %d registers" [$inst getName] $distance [llength $loads]]
  }
  puts "center_clock_leaf_buffers: $moved leaf buffers moved"
}

# Move each of the given clock repeaters that drives more than min_loads
# buffers to the buffer nearest their centre, or part of the way there where
# the whole way would make its input net longer than max_input_um. The
# repeater that repair_clock_nets puts on a long leaf net stands at the
# net's near end, so it drives as much wire as the net had. One such
# repeater drove 14 leaf buffers over 40 um, and the farthest read 60.1 ps
# of slew at SS against the 60 ps limit (run 040).
proc center_clock_repeaters {repeaters min_loads max_input_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set moved 0
  foreach name $repeaters {
    set inst [$block findInst $name]
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm ne $output} {
        lappend loads $iterm
        lassign [iterm_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {[llength $loads] <= $min_loads} {
      continue
    }
    set center_x [expr {$sum_x / [llength $loads]}]
    set center_y [expr {$sum_y / [llength $loads]}]
    set nearest ""
    set nearest_distance 1e18
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set load_distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
      if {$load_distance < $nearest_distance} {
        set nearest_distance $load_distance
        set nearest [list $x $y]
      }
    }

    # bound the input net by its box with the repeater at each trial place
    set xs {}
    set ys {}
    foreach iterm [[$input getNet] getITerms] {
      if {$iterm ne $input} {
        lassign [iterm_xy $iterm] x y
        lappend xs $x
        lappend ys $y
      }
    }
    lassign [$inst getLocation] old_x old_y
    lassign $nearest new_x new_y
    set place ""
    foreach fraction {1.0 0.75 0.5 0.25} {
      set x [expr {round($old_x + $fraction * ($new_x - $old_x))}]
      set y [expr {round($old_y + $fraction * ($new_y - $old_y))}]
      set box_xs [list {*}$xs $x]
      set box_ys [list {*}$ys $y]
      set length [expr {double([tcl::mathfunc::max {*}$box_xs] - [tcl::mathfunc::min {*}$box_xs] + [tcl::mathfunc::max {*}$box_ys] - [tcl::mathfunc::min {*}$box_ys]) / $dbu}]
      if {$length <= $max_input_um} {
        set place [list $x $y]
        break
      }
    }
    if {$place eq ""} {
      puts "center_clock_repeaters: $name stays, its input net would pass $max_input_um um"
      continue
    }
    $inst setLocation {*}$place
    incr moved
    puts [format "center_clock_repeaters: %s moved %.1f um toward its %d loads, input net %.1f um" $name [expr {(abs([lindex $place 0] - $old_x) + abs([lindex $place 1] - $old_y)) / $dbu}] [llength $loads] $length]
  }
  puts "center_clock_repeaters: $moved repeaters moved"
}

# The macro column's bounding box in database units: x and y low, x and y high
proc macro_column_box {} {
  set xl 1e18
  set xh -1e18
  set yl 1e18
  set yh -1e18
  foreach macro [macro_insts] {
    set box [$macro getBBox]
    set xl [expr {min($xl, [$box xMin])}]
    set xh [expr {max($xh, [$box xMax])}]
    set yl [expr {min($yl, [$box yMin])}]
    set yh [expr {max($yh, [$box yMax])}]
  }
  return [list $xl $yl $xh $yh]
}

# Give a clock gate whose registers lie on both sides of the macro column a
# copy on the far side, so that each side's gated tree stays on its side.
# Only M6 crosses the column, where the buses to the east macros take the
# tracks, so the read-port event tree's crossing wires went round the
# column's end and reached 151.8 ps of slew at SS. The copy shares the
# gate's clock, enable and test pins; the ungated clock tree then makes the
# crossing. Registers beyond the column's ends stay with the gate. Returns
# the copies.
proc split_gates_at_column {min_loads} {
  set block [ord::get_db_block]
  lassign [macro_column_box] xl yl xh yh
  set copies {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gclk [[$gate findITerm GCLK] getNet]
    set sides {west {} east {}}
    foreach iterm [$gclk getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {$y < $yl || $y > $yh} {
        continue
      }
      if {$x < $xl} {
        dict lappend sides west $iterm
      } elseif {$x > $xh} {
        dict lappend sides east $iterm
      }
    }
    lassign [$gate getLocation] gate_x gate_y
    set far [expr {$gate_x < ($xl + $xh) / 2 ? "east" : "west"}]
    set loads [dict get $sides $far]
    if {[llength $loads] < $min_loads} {
      continue
    }
    set name "[$gate getName]_$far"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "GCLK" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
        continue
      }
      [$copy findITerm $pin] connect [$iterm getNet]
    }
    set net [odb::dbNet_create $block "[$gclk getName]_$far"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    $copy setOrient [$gate getOrient]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend copies $copy
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "split_gates_at_column: %s takes %d of %s's %s registers at %.1f %.1f" $name [llength $loads] [$gate getName] $far [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  puts "split_gates_at_column: [llength $copies] gates copied"
  return $copies
}

# Give the clock nets that cross the macro column the non-default rule of
# the trees' root nets. The root nets, which carry that rule, crossed the
# column straight in every routed run, while crossing nets without it had
# their routes sent round the column's end or to the die's edge: in run
# 020 a repeater's net to a log gate on the far side went to x = 0 at
# global routing and read 91.5 ps of slew at SS after extraction, where
# run 019 routed the same net straight in 41.0 ps. Returns the nets.
proc rule_clock_crossings {} {
  set block [ord::get_db_block]
  lassign [macro_column_box] xl yl xh yh
  set rule NULL
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
      set rule [$net getNonDefaultRule]
      break
    }
  }
  if {$rule eq "NULL"} {
    error "rule_clock_crossings: no clock net has a non-default rule"
  }
  set ruled {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set west 0
    set east 0
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {$y < $yl || $y > $yh} {
        continue
      }
      if {$x < $xl} {
        incr west
      } elseif {$x > $xh} {
        incr east
      }
    }
    if {$west && $east} {
      $net setNonDefaultRule $rule
      lappend ruled [$net getName]
    }
  }
  puts "rule_clock_crossings: [llength $ruled] clock nets cross the column and take [$rule getName]: $ruled"
  return $ruled
}

# The most loads that a buffer on a clock net drives
proc clock_load_fanout {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "clock_load_fanout: no net $name"
  }
  set most 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        set most [expr {max($most, [llength [$out getITerms]] - 1)}]
      }
    }
  }
  return $most
}

# Give the buffers that a clock net drives another master
proc resize_clock_loads {name master} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "resize_clock_loads: no net $name"
  }
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr count
    }
  }
  if {!$count} {
    error "resize_clock_loads: $name drives no buffer"
  }
  puts "resize_clock_loads: $count buffers on $name are now $master"
}

# Put each gated tree's root buffer beside its clock gate when the two
# stand more than the limit apart, and legalize the cells around it. The
# root lands where the tree builder put it, and the legalizer had moved a
# root across the column from its gate, which then drove the wire to it
# in 97 ps of slew.
proc place_gated_roots {limit_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER} || [[$inst getMaster] isBlock]} {
      lappend fixed [$inst getBBox]
    }
  }
  set locked {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gate_box [$gate getBBox]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      set root [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$root getMaster] getName]]} {
        continue
      }
      lassign [$root getLocation] x y
      set distance [expr {double(abs($x - [$gate_box xMin]) + abs($y - [$gate_box yMin])) / $dbu}]
      if {$distance <= $limit_um} {
        continue
      }
      set width [[$root getMaster] getWidth]
      set height [[$root getMaster] getHeight]
      set place ""
      foreach try [list [$gate_box xMax] [expr {[$gate_box xMin] - $width}]] {
        if {$try < [$core xMin] || $try + $width > [$core xMax]} {
          continue
        }
        set free 1
        foreach box $fixed {
          if {$try < [$box xMax] && $try + $width > [$box xMin] && [$gate_box yMin] < [$box yMax] && [$gate_box yMin] + $height > [$box yMin]} {
            set free 0
          }
        }
        if {$free} {
          set place $try
          break
        }
      }
      if {$place eq ""} {
        puts "place_gated_roots: no free place beside [$gate getName] for [$root getName]"
        continue
      }
      $root setOrient [$gate getOrient]
      $root setLocation $place [$gate_box yMin]
      $root setPlacementStatus LOCKED
      lappend locked $root
      lappend fixed [$root getBBox]
      puts [format "place_gated_roots: %s moved %.1f um to its gate %s" [$root getName] $distance [$gate getName]]
    }
  }
  detailed_placement
  foreach root $locked {
    $root setPlacementStatus PLACED
  }
}

# A cell that the tree builder added as a load only, with no output net
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Registers on port paths, as CLK pin names on one clock: those whose D pin
# an input reaches through logic, and those that drive an output through
# logic. The search stops a few cells deep, since every port has its
# register next to the pin.
proc port_register_clock_pins {clock {depth 6}} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in {clk hclk scan_en test_mode} || $net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
      set next {}
      foreach each $nets {
        if {$input} {
          set iterms [$each getITerms]
        } else {
          set driver [net_driver $each]
          set iterms [expr {$driver eq "" ? {} : [list $driver]}]
        }
        foreach iterm $iterms {
          if {$input != [$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[$inst isBlock]} {
            continue
          }
          set clock_pin [$inst findITerm CLK]
          if {$clock_pin ne "NULL"} {
            if {!$input || [[$iterm getMTerm] getName] eq "D"} {
              dict set found [iterm_name $clock_pin] $inst
            }
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getSigType] eq "SIGNAL" && [$other isInputSignal] != $input && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets [lsort -unique $next]
    }
  }
  set pins {}
  dict for {name inst} $found {
    if {[scan_clock_port $inst] eq $clock} {
      lappend pins $name
    }
  }
  return $pins
}

# Write the tree's latency, the macro arrivals and the spread of the port
# registers about the mean arrival
proc report_clock_tree {path} {
  sta::find_timing_cmd 0
  set lines {}
  foreach clock {clk hclk} {
    set mean [mean_register_arrival_ps $clock]
    lappend lines [format "%s_mean_arrival_ps %.1f" $clock $mean]
    set low 1e9
    set high -1e9
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [clock_arrival_ps [get_full_name $pin]]
      if {$arrival eq ""} {
        continue
      }
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    lappend lines [format "%s_arrival_min_ps %.1f" $clock $low]
    lappend lines [format "%s_arrival_max_ps %.1f" $clock $high]
  }
  set mean [mean_register_arrival_ps clk]
  set low 1e9
  set high -1e9
  foreach inst [macro_insts] {
    foreach pin {wclk rclk} {
      set arrival [clock_arrival_ps "[$inst getName]/$pin"]
      if {$arrival eq ""} {
        continue
      }
      set low [expr {min($low, $arrival - $mean)}]
      set high [expr {max($high, $arrival - $mean)}]
    }
  }
  lappend lines [format "macro_offset_min_ps %.1f" $low]
  lappend lines [format "macro_offset_max_ps %.1f" $high]
  set low 1e9
  set high -1e9
  set worst ""
  foreach pin [port_register_clock_pins clk] {
    set arrival [clock_arrival_ps $pin]
    if {$arrival eq ""} {
      continue
    }
    set offset [expr {$arrival - $mean}]
    if {abs($offset) > max(abs($low), abs($high))} {
      set worst $pin
    }
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
  }
  lappend lines [format "port_register_offset_min_ps %.1f" $low]
  lappend lines [format "port_register_offset_max_ps %.1f" $high]
  lappend lines "port_register_worst $worst"
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}
