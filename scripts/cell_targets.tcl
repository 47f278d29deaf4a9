# Cell, utilization and outline targets of the layout

source flow/donkey_chk/setup.tcl
source flow/lib/floorplan.tcl

set database $::env(CELL_TARGETS_DB)
if {[info exists ::env(SYNTH_AREA)]} {
  set synth_area_file $::env(SYNTH_AREA)
}

# targets
set targets [dict create \
  slvt_max_pct 32.0 \
  start_utilization_pct [expr {100.0 * $start_utilization}] \
  core_width_um 63.936 core_height_um 319.14 \
  die_width_um 68.256 die_height_um 323.46]
if {[info exists ::env(CELL_TARGETS)]} {
  puts "cell_targets: targets from $::env(CELL_TARGETS)"
  foreach line [read_lines $::env(CELL_TARGETS)] {
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    lassign $line key value
    if {![dict exists $targets $key] || ![string is double -strict $value]} {
      error "cell_targets: cannot use the line \"$line\" in $::env(CELL_TARGETS)"
    }
    dict set targets $key $value
  }
}

set failures 0
proc fail {text} {
  puts "cell_targets: FAIL $text"
  incr ::failures
}

puts "cell_targets: reading $database"
if {![file exists $database]} {
  error "cell_targets: $database does not exist"
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# count the cells and their flavours
puts "cell_targets: \[1/3\] SLVT share"
set cells 0
set slvt 0
set left_out 0
set macro_area 0.0
set cell_area_final 0.0
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(TAPCELL|DECAP|FILL)} $name]} {
    incr left_out
    continue
  }
  incr cells
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area_final [expr {$cell_area_final + $area}]
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}
if {!$cells} {
  error "cell_targets: $database holds no standard cells"
}
set slvt_pct [expr {100.0 * $slvt / $cells}]
puts [format "cell_targets:   %d of %d cells are SLVT, %.2f%% against at most %.1f%% (%d taps, fill and decap left out)" \
  $slvt $cells $slvt_pct [dict get $targets slvt_max_pct] $left_out]
if {$slvt_pct > [dict get $targets slvt_max_pct]} {
  fail [format "SLVT share %.2f%% is over %.1f%%" $slvt_pct [dict get $targets slvt_max_pct]]
}

# check the starting utilization
# The floorplan snaps the core width to the placement grid and its height to
# the row height, so the utilization may miss the target by the area of half
# a step in each direction.
puts "cell_targets: \[2/3\] starting utilization"
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set cell_area [synth_figure stdcell_area_um2]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set target [dict get $targets start_utilization_pct]
set tolerance [expr {$target * ($grid_x / 2 / $core_width + $row_height / 2 / $core_height)}]
puts [format "cell_targets:   cells %.3f um2 from %s, macros %.3f um2, core %.3f um2" \
  $cell_area $synth_area_file $macro_area [expr {$core_width * $core_height}]]
puts [format "cell_targets:   %.2f%% against %.1f%% within %.2f points (half of %.3f um in width and %.3f um in height)" \
  $utilization $target $tolerance $grid_x $row_height]
if {abs($utilization - $target) > $tolerance} {
  fail [format "starting utilization %.2f%% is more than %.2f points from %.1f%%" $utilization $tolerance $target]
}

# report the final utilization, spares counted
# The start figure stays the synthesized one that fixed the outline.
set final_utilization [expr {100.0 * ($cell_area_final + $macro_area) / ($core_width * $core_height)}]
puts [format "cell_targets:   final utilization %.2f%% with %d cells of %.3f um2, of which %d spares of %.3f um2" \
  $final_utilization $cells $cell_area_final $spares $spare_area]

# compare the outline
puts "cell_targets: \[3/3\] outline"
set die [$block getDieArea]
foreach {key box side} [list core_width_um $core dx core_height_um $core dy die_width_um $die dx die_height_um $die dy] {
  set measured [$box $side]
  set expected [expr {round([dict get $targets $key] * $dbu)}]
  puts [format "cell_targets:   %-15s %.3f um against %.3f um" $key [um $measured] [um $expected]]
  if {$measured != $expected} {
    fail [format "%s is %.3f um, not %.3f um" $key [um $measured] [um $expected]]
  }
}

if {$failures} {
  error "cell_targets: $failures failures"
}
puts "cell_targets: every target is met"
