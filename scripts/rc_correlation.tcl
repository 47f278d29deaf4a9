# Wire RC of the estimate against extraction

source flow/donkey_chk/setup.tcl
source flow/lib/libs.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
set_thread_count $threads

# RC_STEP extract runs on the routed database and must come first. RC_STEP
# estimate runs on the global-route database, whose guides it estimates on,
# with the layer values of RC_LAYER_FILE when that is given.
set step [expr {[info exists ::env(RC_STEP)] ? $::env(RC_STEP) : "extract"}]
set layer_file [expr {[info exists ::env(RC_LAYER_FILE)] ? $::env(RC_LAYER_FILE) : ""}]
set tag [expr {$layer_file eq "" ? "platform" : [file rootname [file tail $layer_file]]}]
set report_dir $build_dir/reports/rc
file mkdir $report_dir
set layers {M1 M2 M3 M4 M5 M6 M7}
set path_count 20
set bus_min_um 100.0
set fit_min_um 10.0
set path_listed_um 40.0

proc progress {text} {
  puts "rc_correlation: $text"
  flush stdout
}

# Total resistance (ohm), capacitance and coupling capacitance (fF) of every
# net in a SPEF, keyed by the database's net name
proc spef_totals {path} {
  set channel [open $path]
  set names {}
  set totals {}
  set r_scale 1.0
  set c_scale 1.0
  set section ""
  set net ""
  while {[gets $channel line] >= 0} {
    set first [lindex $line 0]
    switch -glob -- $first {
      *C_UNIT { set c_scale [expr {[lindex $line 1] * ([lindex $line 2] eq "PF" ? 1000.0 : 1.0)}] }
      *R_UNIT { set r_scale [expr {[lindex $line 1] * ([lindex $line 2] eq "KOHM" ? 1000.0 : 1.0)}] }
      *NAME_MAP { set section map }
      *D_NET {
        set net [lindex $line 1]
        if {[dict exists $names $net]} {
          set net [dict get $names $net]
        }
        set net [string map {\\ ""} $net]
        set cap [expr {[lindex $line 2] * $c_scale}]
        set coupling 0.0
        set res 0.0
      }
      *CAP { set section cap }
      *RES { set section res }
      *END {
        dict set totals $net [list $res $cap $coupling]
        set section ""
      }
      default {
        switch -- $section {
          map {
            if {[llength $line] == 2} {
              dict set names $first [lindex $line 1]
            }
          }
          cap {
            if {[llength $line] == 4} {
              set coupling [expr {$coupling + [lindex $line 3] * $c_scale}]
            }
          }
          res {
            if {[llength $line] == 4} {
              set res [expr {$res + [lindex $line 3] * $r_scale}]
            }
          }
        }
      }
    }
  }
  close $channel
  return $totals
}

# Length per layer and via count of every net from report_wire_length
proc wire_lengths {path} {
  set channel [open $path]
  gets $channel header
  set lengths {}
  while {[gets $channel line] >= 0} {
    lassign $line tool net total pins vias
    dict set lengths $net [list $total $vias {*}[lrange $line 5 11]]
  }
  close $channel
  return $lengths
}

# Least squares by the normal equations. Columns that hold no data are left
# out and reported as zero.
proc least_squares {rows values} {
  set width [llength [lindex $rows 0]]
  set used {}
  for {set column 0} {$column < $width} {incr column} {
    set sum 0.0
    foreach row $rows {
      set sum [expr {$sum + abs([lindex $row $column])}]
    }
    if {$sum > 0} {
      lappend used $column
    }
  }
  set size [llength $used]
  set matrix {}
  foreach i $used {
    set line {}
    foreach j $used {
      set sum 0.0
      foreach row $rows {
        set sum [expr {$sum + [lindex $row $i] * [lindex $row $j]}]
      }
      lappend line $sum
    }
    set sum 0.0
    foreach row $rows value $values {
      set sum [expr {$sum + [lindex $row $i] * $value}]
    }
    lappend line $sum
    lappend matrix $line
  }
  for {set k 0} {$k < $size} {incr k} {
    set pivot $k
    for {set i $k} {$i < $size} {incr i} {
      if {abs([lindex $matrix $i $k]) > abs([lindex $matrix $pivot $k])} {
        set pivot $i
      }
    }
    set swap [lindex $matrix $k]
    lset matrix $k [lindex $matrix $pivot]
    lset matrix $pivot $swap
    for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
      set factor [expr {[lindex $matrix $i $k] / [lindex $matrix $k $k]}]
      for {set j $k} {$j <= $size} {incr j} {
        lset matrix $i $j [expr {[lindex $matrix $i $j] - $factor * [lindex $matrix $k $j]}]
      }
    }
  }
  set solution [lrepeat $size 0.0]
  for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
    set sum [lindex $matrix $i $size]
    for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
      set sum [expr {$sum - [lindex $matrix $i $j] * [lindex $solution $j]}]
    }
    lset solution $i [expr {$sum / [lindex $matrix $i $i]}]
  }
  set result [lrepeat $width 0.0]
  foreach column $used value $solution {
    lset result $column $value
  }
  return $result
}

proc percent {estimate reference} {
  if {$reference == 0} {
    return 0.0
  }
  return [expr {100.0 * ($estimate - $reference) / $reference}]
}

proc read_table {path} {
  set channel [open $path]
  set table {}
  while {[gets $channel line] >= 0} {
    dict set table [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $table
}

if {$step eq "extract"} {
  # open the routed design
  progress "opening 5_2_route.odb"
  open_stage $build_dir/5_2_route.odb {ss ff}
  set ::clock_tree_built 1
  read_mode_sdc func
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

  # extract the routed wires
  progress "extracting"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_2_route.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/5_2_route.spef
  }
  report_stage_timing extracted
  lassign [scene_slack ss max] wns
  set channel [open $report_dir/extracted_wns.txt w]
  puts $channel $wns
  close $channel

  # list the worst setup endpoints and the nets on their paths
  progress "finding the $path_count worst setup paths at ss"
  set channel [open $report_dir/worst_paths.txt w]
  set path_ends [find_timing_paths -path_delay max -scenes ss -group_path_count $path_count \
                   -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $path_ends 0 [expr {$path_count - 1}]] {
    set nets {}
    foreach pin [[$path_end path] pins] {
      set net [$pin net]
      if {$net ne "NULL" && [get_full_name $net] ni $nets} {
        lappend nets [get_full_name $net]
      }
    }
    set slack [get_property $path_end slack]
    puts $channel [list [get_full_name [get_property $path_end endpoint]] $slack $nets]
  }
  close $channel

  # measure the routed wires
  progress "measuring routed wire lengths and vias"
  report_wire_length -net * -detailed_route -verbose -file $report_dir/routed_lengths.csv
  set routed [wire_lengths $report_dir/routed_lengths.csv]
  set decoder [odb::dbWireDecoder]
  set channel [open $report_dir/routed_nets.txt w]
  set totals [spef_totals $build_dir/5_2_route.spef]
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getWire] eq "NULL" || ![dict exists $totals $name] || ![dict exists $routed $name]} {
      continue
    }
    set vias {V1 0 V2 0 V3 0 V4 0 V5 0 V6 0 V7 0}
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      # A NULL via must not be dereferenced, since that crashes the shell.
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set bottom [[[$decoder getTechVia] getBottomLayer] getName]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        set bottom [[[$decoder getVia] getBottomLayer] getName]
      } else {
        continue
      }
      dict incr vias [string map {M V} $bottom]
    }
    set box [$net getTermBBox]
    set span [expr {double([$box dy]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    puts $channel [list $name [$net getSigType] $span {*}[dict get $totals $name] \
                     {*}[dict get $routed $name] {*}[dict values $vias]]
  }
  close $channel
  progress "wrote $report_dir/routed_nets.txt"
  exit
}

# open the global-route design with the layer values under test
progress "opening 5_1_grt.odb with the $tag layer values"
open_stage $build_dir/5_1_grt.odb {ss ff}
if {$layer_file ne ""} {
  source $layer_file
}
set ::clock_tree_built 1
read_mode_sdc func
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# estimate on the stored guides
progress "estimating on the global routes"
estimate_parasitics -global_routing -spef_file $report_dir/estimate_$tag.spef
report_stage_timing "estimate $tag"
lassign [scene_slack ss max] estimate_wns
report_wire_length -net * -global_route -verbose -file $report_dir/estimate_lengths.csv

# time the worst extracted endpoints on the estimate
set paths {}
set channel [open $report_dir/worst_paths.txt]
while {[gets $channel line] >= 0} {
  lassign $line endpoint extracted_slack nets
  set path_end [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max -scenes ss] 0]
  lappend paths [list $endpoint $extracted_slack [get_property $path_end slack] $nets]
}
close $channel

# read the wire values in use
set scene [sta::cmd_scene]
set tech [ord::get_db_tech]
set resistance {}
set capacitance {}
foreach layer $layers {
  lappend resistance [expr {[est::layer_resistance [$tech findLayer $layer] $scene] * 1e-6}]
  lappend capacitance [expr {[est::layer_capacitance [$tech findLayer $layer] $scene] * 1e9}]
}
set via_ohm {}
foreach via {V1 V2 V3 V4 V5 V6 V7} {
  lappend via_ohm [est::layer_resistance [$tech findLayer $via] $scene]
}
set wire_rc [list \
  signal [list [expr {[est::wire_signal_resistance $scene] * 1e-6}] [expr {[est::wire_signal_capacitance $scene] * 1e9}]] \
  clock [list [expr {[est::wire_clk_resistance $scene] * 1e-6}] [expr {[est::wire_clk_capacitance $scene] * 1e9}]]]

# estimate on placement with the set_wire_rc values
progress "estimating on placement"
estimate_parasitics -placement -spef_file $report_dir/placement_$tag.spef

# read both sides
progress "reading the parasitics"
set estimate [spef_totals $report_dir/estimate_${tag}_ss.spef]
set placement [spef_totals $report_dir/placement_${tag}_ss.spef]
set global [wire_lengths $report_dir/estimate_lengths.csv]
set routed [read_table $report_dir/routed_nets.txt]
set channel [open $report_dir/extracted_wns.txt]
set extracted_wns [string trim [read $channel]]
close $channel

# collect the nets of each group
set groups {paths {} buses {} clocks {} signals {}}
foreach path $paths {
  foreach name [lindex $path 3] {
    if {![dict exists $routed $name] || $name in [dict get $groups paths]} {
      continue
    }
    if {[lindex [dict get $routed $name] 0] eq "SIGNAL" && [lindex [dict get $routed $name] 5] >= $fit_min_um} {
      dict lappend groups paths $name
    }
  }
}
dict for {name row} $routed {
  if {![dict exists $estimate $name] || ![dict exists $global $name] || ![dict exists $placement $name]} {
    continue
  }
  lassign $row type span res cap coupling total
  if {$total < $fit_min_um} {
    continue
  }
  if {$type eq "CLOCK"} {
    dict lappend groups clocks $name
  } else {
    dict lappend groups signals $name
    if {$total >= $bus_min_um} {
      dict lappend groups buses $name
    }
  }
}

# fit per layer
# Routed via resistance is taken off with the values in use, because
# extraction and the estimate both take the via values from set_layer_rc.
progress "fitting per layer over [llength [dict get $groups signals]] signal nets of $fit_min_um um or more"
proc via_resistance {row} {
  set sum 0.0
  foreach count [lrange $row 14 20] ohm $::via_ohm {
    set sum [expr {$sum + $count * $ohm}]
  }
  return $sum
}
foreach kind {signals clocks} {
  set routed_rows {}
  set routed_r {}
  set routed_c {}
  set global_rows {}
  set global_r {}
  set global_c {}
  set placement_r {0.0 0.0}
  set placement_c {0.0 0.0}
  foreach name [dict get $groups $kind] {
    set row [dict get $routed $name]
    lassign $row type span res cap
    lappend routed_rows [lrange $row 7 13]
    lappend routed_r [expr {$res - [via_resistance $row]}]
    lappend routed_c $cap
    set lengths [dict get $global $name]
    lappend global_rows [list {*}[lrange $lengths 2 8] [lindex $lengths 1]]
    lassign [dict get $estimate $name] estimate_res estimate_cap
    lappend global_r $estimate_res
    lappend global_c $estimate_cap
    lassign [dict get $placement $name] placement_res placement_cap
    set placement_r [list [expr {[lindex $placement_r 0] + $res * $placement_res}] [expr {[lindex $placement_r 1] + $placement_res ** 2}]]
    set placement_c [list [expr {[lindex $placement_c 0] + $cap * $placement_cap}] [expr {[lindex $placement_c 1] + $placement_cap ** 2}]]
  }
  dict set fits $kind routed_r [least_squares $routed_rows $routed_r]
  dict set fits $kind routed_c [least_squares $routed_rows $routed_c]
  dict set fits $kind global_r [least_squares $global_rows $global_r]
  dict set fits $kind global_c [least_squares $global_rows $global_c]
  set in_use [dict get $wire_rc [expr {$kind eq "signals" ? "signal" : "clock"}]]
  dict set fits $kind wire [list \
    [expr {[lindex $in_use 0] * [lindex $placement_r 0] / [lindex $placement_r 1]}] \
    [expr {[lindex $in_use 1] * [lindex $placement_c 0] / [lindex $placement_c 1]}]]
}

# split each net's error into layer values, route and coupling
# Each part is a share of the extracted value, so the three add up to the
# error. Layer is the values in use against the extraction fit on the routed
# lengths, route is the estimate against the values in use on the routed
# lengths (guide topology, layer assignment and via count), and coupling is
# what the fit leaves on the net.
proc net_errors {name} {
  global routed estimate placement resistance capacitance fits
  set row [dict get $routed $name]
  lassign $row type span res cap coupling total
  set kind [expr {$type eq "CLOCK" ? "clocks" : "signals"}]
  lassign [dict get $estimate $name] estimate_res estimate_cap
  lassign [dict get $placement $name] placement_res placement_cap
  set use_r [via_resistance $row]
  set use_c 0.0
  set fit_r $use_r
  set fit_c 0.0
  foreach length [lrange $row 7 13] r $resistance c $capacitance \
          r_fit [dict get $fits signals routed_r] c_fit [dict get $fits signals routed_c] {
    set use_r [expr {$use_r + $r * $length}]
    set use_c [expr {$use_c + $c * $length}]
    set fit_r [expr {$fit_r + $r_fit * $length}]
    set fit_c [expr {$fit_c + $c_fit * $length}]
  }
  return [list \
    r [percent $estimate_res $res] c [percent $estimate_cap $cap] \
    r_layer [expr {100.0 * ($use_r - $fit_r) / $res}] r_route [expr {100.0 * ($estimate_res - $use_r) / $res}] \
    r_coupling [percent $fit_r $res] \
    c_layer [expr {100.0 * ($use_c - $fit_c) / $cap}] c_route [expr {100.0 * ($estimate_cap - $use_c) / $cap}] \
    c_coupling [percent $fit_c $cap] \
    r_placement [percent $placement_res $res] c_placement [percent $placement_cap $cap] \
    coupling_share [expr {100.0 * $coupling / $cap}]]
}

# write the report
set report $report_dir/rc_correlation_$tag.rpt
progress "writing $report"
set channel [open $report w]
puts $channel "RC correlation, estimate with the $tag values against extraction of 5_2_route.odb"
puts $channel "Signal fit over [llength [dict get $groups signals]] nets, clock fit over [llength [dict get $groups clocks]] nets, each $fit_min_um um or more"
puts $channel "R in kohm/um and C in fF/um, as set_layer_rc takes them\n"
puts $channel [format "%-5s %10s %10s %10s %10s | %8s %8s %8s %8s | %9s %9s %9s" \
  layer r_in_use r_routed r_global r_clock c_in_use c_routed c_global c_clock routed_um global_um clock_um]
set routed_length [lrepeat 7 0.0]
set global_length [lrepeat 7 0.0]
set clock_length [lrepeat 7 0.0]
foreach name [dict get $groups signals] {
  foreach index {0 1 2 3 4 5 6} {
    lset routed_length $index [expr {[lindex $routed_length $index] + [lindex [dict get $routed $name] [expr {7 + $index}]]}]
    lset global_length $index [expr {[lindex $global_length $index] + [lindex [dict get $global $name] [expr {2 + $index}]]}]
  }
}
foreach name [dict get $groups clocks] {
  foreach index {0 1 2 3 4 5 6} {
    lset clock_length $index [expr {[lindex $clock_length $index] + [lindex [dict get $routed $name] [expr {7 + $index}]]}]
  }
}
foreach layer $layers index {0 1 2 3 4 5 6} {
  if {[lindex $routed_length $index] == 0 && [lindex $global_length $index] == 0} {
    continue
  }
  puts $channel [format "%-5s %10.4e %10.4e %10.4e %10.4e | %8.5f %8.5f %8.5f %8.5f | %9.0f %9.0f %9.0f" $layer \
    [expr {[lindex $resistance $index] * 1e-3}] [expr {[lindex [dict get $fits signals routed_r] $index] * 1e-3}] \
    [expr {[lindex [dict get $fits signals global_r] $index] * 1e-3}] [expr {[lindex [dict get $fits clocks routed_r] $index] * 1e-3}] \
    [lindex $capacitance $index] [lindex [dict get $fits signals routed_c] $index] \
    [lindex [dict get $fits signals global_c] $index] [lindex [dict get $fits clocks routed_c] $index] \
    [lindex $routed_length $index] [lindex $global_length $index] [lindex $clock_length $index]]
}
set via_text {}
foreach ohm $via_ohm {
  lappend via_text [format %.1f $ohm]
}
puts $channel [format "vias V1 to V7 %s ohm in use, %.1f ohm a guide via in the estimate fit" \
  [join $via_text /] [lindex [dict get $fits signals global_r] 7]]
foreach kind {signal clock} group {signals clocks} {
  lassign [dict get $wire_rc $kind] r c
  lassign [dict get $fits $group wire] r_fit c_fit
  puts $channel [format "set_wire_rc -%s  in use %.4e %.5f, placement fit %.4e %.5f" $kind [expr {$r * 1e-3}] $c [expr {$r_fit * 1e-3}] $c_fit]
}

# summarize each group
puts $channel "\nError of the estimate against extraction in %, mean and rms over each group"
puts $channel [format "%-8s %5s | %14s %14s | %14s %14s" group nets R_global C_global R_placement C_placement]
foreach group {paths buses clocks signals} {
  set sums {}
  foreach name [dict get $groups $group] {
    set errors [net_errors $name]
    foreach key {r c r_placement c_placement} {
      dict lappend sums $key [dict get $errors $key]
    }
  }
  set line [format "%-8s %5d |" $group [llength [dict get $groups $group]]]
  foreach key {r c r_placement c_placement} {
    set values [dict get $sums $key]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set squares 0.0
    foreach value $values {
      set squares [expr {$squares + $value ** 2}]
    }
    append line [format " %+6.1f %6.1f " $mean [expr {sqrt($squares / [llength $values])}]]
  }
  puts $channel $line
}

# list the nets
puts $channel "\nSignal nets of $path_listed_um um or more on the worst paths, the 15 longest buses and the 10 longest clock nets"
puts $channel "Errors in %, each split into layer values, route and coupling (the rest)"
puts $channel [format "%-30s %-5s %6s %6s %6s | %6s %6s %6s | %6s %6s | %6s %6s %6s %5s | %6s %6s" \
  net kind um R_ohm R_err r_layer r_route r_rest C_fF C_err c_layer c_route c_coup cc_pct R_pl C_pl]
set listed {}
foreach name [dict get $groups paths] {
  if {[lindex [dict get $routed $name] 5] >= $path_listed_um} {
    lappend listed $name
  }
}
foreach group {buses clocks} count {15 10} {
  set ranked {}
  foreach name [dict get $groups $group] {
    lappend ranked [list $name [lindex [dict get $routed $name] 5]]
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$count - 1}]] {
    if {[lindex $entry 0] ni $listed} {
      lappend listed [lindex $entry 0]
    }
  }
}
foreach name $listed {
  lassign [dict get $routed $name] type span res cap coupling total
  set errors [net_errors $name]
  set kind [expr {$type eq "CLOCK" ? "clock" : ($name in [dict get $groups paths] ? "path" : "bus")}]
  puts $channel [format "%-30s %-5s %6.1f %6.0f %+6.1f | %+6.1f %+6.1f %+6.1f | %6.2f %+6.1f | %+6.1f %+6.1f %+6.1f %5.0f | %+6.1f %+6.1f" \
    $name $kind $total $res [dict get $errors r] \
    [dict get $errors r_layer] [dict get $errors r_route] [dict get $errors r_coupling] $cap [dict get $errors c] \
    [dict get $errors c_layer] [dict get $errors c_route] [dict get $errors c_coupling] [dict get $errors coupling_share] \
    [dict get $errors r_placement] [dict get $errors c_placement]]
}

# compare the worst paths
puts $channel "\nWorst setup endpoints at ss, slack in ps"
puts $channel [format "%-50s %9s %9s %8s" endpoint extracted estimate error]
set errors {}
foreach path $paths {
  lassign $path endpoint extracted estimated
  lappend errors [expr {$estimated - $extracted}]
  puts $channel [format "%-50s %9.1f %9.1f %+8.1f" $endpoint $extracted $estimated [lindex $errors end]]
}
set mean [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
puts $channel [format "mean error %+.1f ps, largest %+.1f ps over %d endpoints" $mean \
  [tcl::mathfunc::max {*}$errors] [llength $errors]]
puts $channel [format "worst slack at ss: estimate %.1f ps, extracted %.1f ps, error %+.1f ps" \
  $estimate_wns $extracted_wns [expr {$estimate_wns - $extracted_wns}]]
close $channel
progress "done"
