# Clock-path slew at one corner, mode and speed grade

# The check judges the grade whose SDC it reads, so the session must name
# the grade and its clk period. setup.tcl would otherwise fill in the
# flow's 952 ps.
foreach name {SLEW_GRADE CLK_PERIOD_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_slew: $name is not set"
  }
}
set grade $::env(SLEW_GRADE)
set clk_period_ps $::env(CLK_PERIOD_PS)

source flow/donkey_chk/setup.tcl
source flow/lib/libs.tcl
source flow/lib/stage.tcl

set database $::env(SLEW_DB)
set corner $::env(SLEW_CORNER)
set mode $::env(SLEW_MODE)
set parasitics [expr {[info exists ::env(SLEW_PARASITICS)] ? $::env(SLEW_PARASITICS) : "extract"}]
set sdc_file [expr {[info exists ::env(SLEW_SDC)] ? $::env(SLEW_SDC) : "constraints/$mode.sdc"}]
set out_dir [expr {[info exists ::env(SLEW_OUT)] ? $::env(SLEW_OUT) : "build/layout_checks/clock_slew"}]/${corner}_$mode
file mkdir $out_dir
set build_dir $out_dir
set tag "clock_slew: $grade $corner $mode"

# read the layout at one corner
puts "$tag: clk period $clk_period_ps ps"
puts "$tag: reading $database"
if {![file exists $database]} {
  error "$tag: $database does not exist"
}
read_physical
read_corners $corner
read_db $database
set block [ord::get_db_block]

# annotate the wires
switch -glob -- $parasitics {
  extract {
    set routed 0
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        incr routed
      }
    }
    if {!$routed} {
      error "$tag: $database has no routed wires to extract"
    }
    puts "$tag: extracting $routed routed nets with rcx_patterns.rules"
    # Extraction leaves a capacitance summary in the working folder, which
    # is removed unless it was there before.
    set summary_kept [file exists $design.totCap]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/$design.spef
    if {!$summary_kept} {
      file delete $design.totCap
    }
    read_spef $out_dir/$design.spef
  }
  placement {
    # Placement estimates serve only databases before routing.
    puts "$tag: estimating wires from placement"
    set_layer_parasitics
    estimate_parasitics -placement
  }
  default {
    puts "$tag: reading $parasitics"
    read_spef $parasitics
  }
}

# read the mode with the tree built
set ::clock_tree_built 1
read_mode_sdc $mode $sdc_file

# take the clock-path limits from the constraints as read
write_sdc $out_dir/constraints.sdc
set limits [dict create]
set channel [open $out_dir/constraints.sdc]
foreach line [split [read $channel] \n] {
  if {![regexp {^set_max_transition((?:\s+-\w+)*)\s+([\d.]+)\s+\[get_clocks\s+\{?([^\}\]]+)\}?\]} $line -> flags value clocks]} {
    continue
  }
  if {[string match *-data_path* $flags] && ![string match *-clock_path* $flags]} {
    continue
  }
  foreach clock $clocks {
    if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
      dict set limits $clock $value
    }
  }
}
close $channel
foreach clock [get_clocks *] {
  set name [get_name $clock]
  if {![dict exists $limits $name]} {
    error "$tag: the constraints set no clock-path transition limit on $name"
  }
  puts [format "%s: %s limit %.1f ps from the constraints" $tag $name [dict get $limits $name]]
}

# collect the tree pins from each clock source
# The tree is followed through the netlist and not through STA clock
# arrivals, so registers behind a clock gate that the mode holds open or
# shut are still listed.
proc tree_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* $name]} {
    return gate
  }
  if {[$master findMTerm CLK] ne "NULL"} {
    return register
  }
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  if {[regexp {^(CK)?INV} $name]} {
    return inverter
  }
  return logic
}

set pin_kind [dict create]
set pin_clock [dict create]
foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  set nets {}
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_name $source]]
    if {$bterm eq "NULL"} {
      error "$tag: $clock_name source [get_name $source] is not a port"
    }
    dict set pin_kind [get_name $source] port
    dict set pin_clock [get_name $source] $clock_name
    lappend nets [$bterm getNet]
  }
  array unset seen
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {$net eq "NULL" || [info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [tree_kind $inst]
      set name [$inst getName]/[[$iterm getMTerm] getName]
      dict set pin_kind $name $kind
      dict set pin_clock $name $clock_name
      if {$kind in {register macro}} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set name [$inst getName]/[[$output getMTerm] getName]
          dict set pin_kind $name $kind
          dict set pin_clock $name $clock_name
          lappend nets [$output getNet]
        }
      }
    }
  }
}
if {[info exists ::env(SLEW_LIST)]} {
  set channel [open $out_dir/tree_pins.txt w]
  dict for {name kind} $pin_kind {
    puts $channel "$kind $name"
  }
  close $channel
}
set counts [dict create]
dict for {name kind} $pin_kind {
  dict incr counts $kind
}
puts "$tag: [dict size $pin_kind] clock tree pins: [join [lmap {kind count} $counts {string cat $count " " $kind}] {, }]"

# read the slew at every tree pin
# A gate whose enable the mode holds passes no clock in STA, but its output
# still has a slew from delay calculation, which the pins behind it take up.
set worst [dict create]
set worst_kind [dict create]
set over [dict create]
set unclocked 0
set missing {}
dict for {name kind} $pin_kind {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    lappend missing $name
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$kind ne "port" && $slew <= 0.0} {
    lappend missing $name
    continue
  }
  if {$kind ne "port" && ![llength [get_property $pin clocks]]} {
    incr unclocked
  }
  if {![dict exists $worst_kind $kind] || $slew > [lindex [dict get $worst_kind $kind] 0]} {
    dict set worst_kind $kind [list $slew $name]
  }
  set clock_name [dict get $pin_clock $name]
  if {![dict exists $worst $clock_name] || $slew > [lindex [dict get $worst $clock_name] 1]} {
    dict set worst $clock_name [list $name $slew $kind]
  }
  if {$slew > [dict get $limits $clock_name]} {
    dict incr over $clock_name
    if {[dict get $over $clock_name] <= 5} {
      puts [format "%s:   over %-50s %-8s %6.1f ps" $tag $name $kind $slew]
    }
  }
}
if {$unclocked} {
  puts "$tag: $unclocked tree pins carry no clock in this mode, their slews come from delay calculation"
}
dict for {kind figures} $worst_kind {
  puts [format "%s: worst %-8s %6.1f ps at %s" $tag $kind {*}$figures]
}
if {[llength $missing]} {
  error "$tag: no slew at [llength $missing] tree pins, first [lindex $missing 0]"
}

# report the worst pin of each clock
set failed 0
dict for {clock_name limit} $limits {
  if {![dict exists $worst $clock_name]} {
    continue
  }
  lassign [dict get $worst $clock_name] name slew kind
  set count [expr {[dict exists $over $clock_name] ? [dict get $over $clock_name] : 0}]
  set total [llength [lsearch -all [dict values $pin_clock] $clock_name]]
  set line [format "%s %s %s %s: worst %.1f ps at %s (%s), %d of %d pins over the %.1f ps limit" \
    $grade $corner $mode $clock_name $slew $name $kind $count $total $limit]
  if {$count} {
    puts "clock_slew: FAIL $line"
    set failed 1
  } else {
    puts "clock_slew: $line"
  }
}
if {$failed} {
  error "$tag: clock pins over the limit"
}
puts "$tag: every clock tree pin is within its limit"
