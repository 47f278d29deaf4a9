# Edits on the routed database and the checks that they keep its wires

# Extract the routed wires, write them as $name.spef and read them in
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  read_spefs $name
}

# Read $name.spef into each corner on its own, since one read serves only
# the first corner's hold.
proc read_spefs {name} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::build_dir/$name.spef
  }
}

# Setup slack at SS and hold slack at SS and FF in ps
proc eco_slacks {} {
  lassign [scene_slack ss max] setup
  lassign [scene_slack ss min] hold_ss
  lassign [scene_slack ff min] hold_ff
  return [list $setup $hold_ss $hold_ff]
}

proc slacks_text {slacks} {
  return [format "setup %.1f ps, hold %.1f ps at SS and %.1f ps at FF" {*}$slacks]
}

# Sum of the ps by which the slacks of eco_slacks fall short of their margins
proc margin_shortfall {slacks margins} {
  set total 0.0
  foreach slack $slacks margin $margins {
    set total [expr {$total + max(0.0, $margin - $slack)}]
  }
  return $total
}

# Repair setup with the given moves only, on the parasitics already read.
# On a routed design repair_timing takes the parasitics to come from
# detailed routing and has the global router follow every edit, which it
# has not been set up for on a database read from disk: OpenROAD 26Q2 stops
# with signal 11 in grt::GlobalRouter::addDirtyNet on the first swap. The
# resizer's command under repair_timing is therefore called directly, with
# no parasitics source, so that the nets of a swapped cell also keep their
# extracted parasitics.
proc repair_setup_in_place {margin_ps sequence skip_flags} {
  set known {-skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal
             -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap}
  set skip {}
  foreach flag $skip_flags {
    if {$flag ni $known} {
      error "repair_setup_in_place: unknown flag $flag"
    }
  }
  foreach flag $known {
    lappend skip [expr {$flag in $skip_flags}]
  }
  # margin, TNS end (every endpoint), passes, iterations, repairs a pass,
  # matching footprint, verbose, moves, phases (the tool's), skips
  return [rsz::repair_setup [sta::time_ui_sta $margin_ps] 1.0 10000 -1 1 1 1 $sequence "" {*}$skip]
}

# Write the kept swaps as instance and new master, one a line
proc write_eco_swaps {changes} {
  set channel [open $::build_dir/5_3_eco_swaps.txt w]
  foreach change $changes {
    lassign $change name old new
    puts $channel [list $name $new]
  }
  close $channel
  puts "eco: [llength $changes] swaps written to $::build_dir/5_3_eco_swaps.txt"
}

# Every instance's place, orientation, status and master, by name
proc eco_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] [[$inst getMaster] getName]]
  }
  return $snapshot
}

# A master's outline, pin shapes and obstructions, in its own coordinates.
# The implant layers, where the threshold-voltage flavours differ, are left
# out, since no wire sees them.
proc master_shapes {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [box_shape $box]
      }
    }
    lappend pins [list [$mterm getName] [lsort $boxes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] in {ROUTING CUT}} {
      lappend obstructions [box_shape $box]
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort -index 0 $pins] [lsort $obstructions]]
}

proc box_shape {box} {
  set layer [$box getTechLayer]
  set layer_name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
  return [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Compare the design with a snapshot and return the cell changes as
# {instance old new} triples, with "-" for an added or removed cell. A cell
# that kept its master must keep its place. In place, the wires must fit
# every cell as they are: then no cell may be added, removed or moved, and
# a new master must have the old one's outline, pins and obstructions.
# Anything else is an error.
proc eco_cell_changes {before in_place} {
  set changes {}
  set problems {}
  set after [eco_snapshot]
  set db [ord::get_db]
  dict for {name new} $after {
    if {![dict exists $before $name]} {
      lappend changes [list $name - [lindex $new 4]]
      if {$in_place} {
        lappend problems "$name is new"
      }
    }
  }
  dict for {name old} $before {
    if {![dict exists $after $name]} {
      lappend changes [list $name [lindex $old 4] -]
      if {$in_place} {
        lappend problems "$name was removed"
      }
      continue
    }
    set new [dict get $after $name]
    set old_master [lindex $old 4]
    set new_master [lindex $new 4]
    set moved [expr {[lrange $old 0 2] ne [lrange $new 0 2]}]
    if {$moved && ($in_place || $old_master eq $new_master)} {
      lappend problems "$name moved from {[lrange $old 0 2]} to {[lrange $new 0 2]}"
    }
    if {$old_master eq $new_master} {
      continue
    }
    lappend changes [list $name $old_master $new_master]
    if {$in_place && [master_shapes [$db findMaster $old_master]] ne [master_shapes [$db findMaster $new_master]]} {
      lappend problems "$name changed from $old_master to $new_master, whose outline or pins differ"
    }
  }
  if {[llength $problems]} {
    foreach problem [lrange $problems 0 9] {
      puts "eco: $problem"
    }
    error "eco: [llength $problems] edits do not keep the routing, the first: [lindex $problems 0]"
  }
  return $changes
}

# Write the changed cells, old and new master, under a few lines of notes
proc write_eco_changes {path notes changes} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  foreach note $notes {
    puts $channel $note
  }
  puts $channel "cells changed: [llength $changes]"
  foreach change $changes {
    puts $channel [join $change "\t"]
  }
  close $channel
  puts "eco: [llength $changes] cells changed, listed in $path"
}
