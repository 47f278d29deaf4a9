# Instances, nets and pins for the layout picture

read_db $::env(PICTURE_DB)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set channel [open $::env(PICTURE_TSV) w]

proc microns {box} {
  set scale [expr {double($::dbu)}]
  return [format "%.3f\t%.3f\t%.3f\t%.3f" [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
    [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

set die [$block getDieArea]
puts $channel "die\t[microns $die]"

# Sort instances into macros, flip-flops, clock-tree cells and logic
# Fillers, taps and end caps are left out. A cell with any pin on a clock
# net that is not a flip-flop is counted as clock tree (buffers, gates and
# the dummy loads), so it stays grey.
set index {}
set count 0
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {SPACER|WELLTAP|ENDCAP} [$master getType]]} {
    continue
  }
  set on_clock 0
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
      if {[$iterm isOutputSignal]} {
        set drives_clock 1
      }
    }
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$inst findITerm CLK] ne "NULL" && !$drives_clock} {
    set kind flop
  } elseif {$on_clock} {
    set kind clock
  } else {
    set kind cell
  }
  dict set index $inst $count
  dict incr kinds $kind
  incr count
  puts $channel "inst\t[$inst getName]\t$kind\t[microns [$inst getBBox]]"
}

# Write each signal net as its driver and the input pins it feeds
# Clock, scan-enable and scan-in pins are skipped, as in unit_cells, so the
# scan chain does not join the units. A macro sink is written with its pin,
# because each macro input counts as one endpoint.
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $index $inst]} {
      continue
    }
    set id [dict get $index $inst]
    if {[$iterm isOutputSignal]} {
      set driver $id
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      if {[[$inst getMaster] isBlock]} {
        lappend sinks "$id:[[$iterm getMTerm] getName]"
      } else {
        lappend sinks $id
      }
    }
  }
  if {$driver ne "" && [llength $sinks]} {
    puts $channel "net\t$driver\t[join $sinks \t]"
    incr nets
  }
}

# Write the pins with the die edge each sits on
set x_min [$die xMin]
set y_min [$die yMin]
set x_max [$die xMax]
set y_max [$die yMax]
set edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set gaps [list [expr {[$box xMin] - $x_min}] west [expr {$x_max - [$box xMax]}] east \
      [expr {$y_max - [$box yMax]}] north [expr {[$box yMin] - $y_min}] south]
    set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
    dict incr edges $edge
    puts $channel "pin\t[$bterm getName]\t$edge\t[microns $box]"
  }
}
close $channel

puts "dump_instances: $count instances, $nets nets"
set kind_names {cell {logic cells} clock {clock-tree cells} flop flip-flops macro macros}
dict for {kind number} $kinds {
  puts "dump_instances: $number [dict get $kind_names $kind]"
}
dict for {edge number} $edges {
  puts "dump_instances: $number pins on the $edge edge"
}
puts "dump_instances: wrote $::env(PICTURE_TSV)"
