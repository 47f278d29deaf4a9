# Threshold-voltage swaps that keep every wire

# Master of the same cell in the next faster (+1) or slower (-1) flavour,
# or empty where there is none that placement may use
proc vt_flavour {master_name step} {
  set flavours {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> base flavour]} {
    return ""
  }
  set index [expr {[lsearch $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  set name $base[lindex $flavours $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  foreach pattern $::dont_use_place {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  return $name
}

# Pins over their slew limit in any scene, as the timer reports them
proc slew_violator_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Swap the drivers of pins over their slew limit to faster flavours, a
# step at a time, until none is over or no driver has a faster flavour.
# Returns the number of swaps.
proc repair_slew_by_swap {{rounds 3}} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins [slew_violator_pins]
    if {![llength $pins]} {
      break
    }
    set drivers {}
    foreach name $pins {
      set pin [get_pins $name]
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      }
      foreach each $driver {
        dict set drivers [[sta::sta_to_db_pin $each] getInst] 1
      }
    }
    set swapped 0
    foreach db_inst [dict keys $drivers] {
      set faster [vt_flavour [[$db_inst getMaster] getName] 1]
      if {$faster eq "" || [[$db_inst getMaster] isBlock]} {
        continue
      }
      replace_cell [get_cells [$db_inst getName]] $faster
      incr swapped
    }
    puts "repair_slew_by_swap: round $round, [llength $pins] pins over the limit, $swapped drivers swapped"
    incr swaps $swapped
    if {!$swapped} {
      break
    }
  }
  return $swaps
}

# Fix hold misses under the margin in one scene by swapping a cell on each
# missing path to a slower flavour, the launching flip-flop included. The
# cell taken is the one whose output has the most
# setup slack, and only while that slack stays above the setup margin plus
# the delay that the swap may add. Returns the number of swaps.
proc repair_hold_by_swap {scene hold_margin_ps setup_margin_ps swap_cost_ps {rounds 6}} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -scenes [sta::find_scene $scene] -slack_max $hold_margin_ps \
      -group_path_count 200 -endpoint_path_count 1]
    if {![llength $paths]} {
      break
    }
    # read every path's pins first, since a setup query leaves the paths stale
    set path_pins {}
    foreach path $paths {
      set pins {}
      foreach point [get_property $path points] {
        lappend pins [get_property $point pin]
      }
      lappend path_pins $pins
    }

    set swapped 0
    set done {}
    foreach pins $path_pins {
      set best ""
      set best_slack -1e9
      foreach pin $pins {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set db_inst [[sta::sta_to_db_pin $pin] getInst]
        set name [$db_inst getName]
        if {[dict exists $done $name] || [[$db_inst getMaster] isBlock]} {
          continue
        }
        set slower [vt_flavour [[$db_inst getMaster] getName] -1]
        if {$slower eq ""} {
          continue
        }
        set setup_slack [get_property $pin slack_max]
        if {$setup_slack > $best_slack} {
          set best_slack $setup_slack
          set best [list $slower $name]
        }
      }
      if {$best eq "" || $best_slack < $setup_margin_ps + $swap_cost_ps} {
        continue
      }
      lassign $best slower name
      dict set done $name $slower
    }

    # swap once every path is read
    dict for {name slower} $done {
      replace_cell [get_cells $name] $slower
      incr swapped
    }
    puts "repair_hold_by_swap: $scene round $round, [llength $paths] paths missing hold, $swapped cells swapped"
    incr swaps $swapped
    if {!$swapped} {
      break
    }
  }
  return $swaps
}

# Swap the cells of the worst setup paths in one scene to their fastest
# flavour, from the worst path on, while the SLVT share stays under its cap.
# Spares and macros keep theirs. Returns the number of swaps.
proc swap_paths_to_fastest {scene margin_ps max_paths slvt_max_pct} {
  set paths [find_timing_paths -path_delay max -scenes [sta::find_scene $scene] -slack_max $margin_ps \
    -group_path_count $max_paths -endpoint_path_count 1 -sort_by_slack]
  lassign [cell_figures] counted - slvt
  set slvt_max [expr {int($slvt_max_pct * $counted / 100.0)}]

  # read every path's drivers first, since a swap leaves the paths stale
  set chosen {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL"} {
        continue
      }
      set db_inst [$db_pin getInst]
      if {[$db_inst isFixed] || [[$db_inst getMaster] isBlock] || [dict exists $chosen $db_inst]} {
        continue
      }
      dict set chosen $db_inst 1
    }
  }

  set swaps 0
  foreach db_inst [dict keys $chosen] {
    set name [[$db_inst getMaster] getName]
    set fastest ""
    for {set faster [vt_flavour $name 1]} {$faster ne ""} {set faster [vt_flavour $faster 1]} {
      set fastest $faster
    }
    if {$fastest eq ""} {
      continue
    }
    if {[string match *_SL $fastest] && ![string match *_SL $name]} {
      if {$slvt >= $slvt_max} {
        puts "swap_paths_to_fastest: SLVT cap of $slvt_max_pct% reached"
        break
      }
      incr slvt
    }
    replace_cell [get_cells [$db_inst getName]] $fastest
    incr swaps
  }
  puts [format "swap_paths_to_fastest: %d paths under %.0f ps at %s, %d drivers on them, %d swapped, SLVT %.1f%%" \
    [llength $paths] $margin_ps $scene [dict size $chosen] $swaps [expr {100.0 * $slvt / $counted}]]
  return $swaps
}
