# donkey_chk hand-off views

# A view that reads the constraints judges one speed grade, so its session
# must name the grade and the clk period. setup.tcl would otherwise fill in
# the flow's 952 ps. The grade is the name of its sign-off configuration.
set view $::env(VIEW)
set timed [expr {$view in {liberty ports sdc}}]
if {$timed} {
  foreach name {VIEWS_GRADE CLK_PERIOD_PS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "views: the $view view needs $name"
    }
  }
  set grade $::env(VIEWS_GRADE)
  set clk_period_ps $::env(CLK_PERIOD_PS)
}

source flow/donkey_chk/setup.tcl
source flow/lib/libs.tcl
source flow/lib/stage.tcl

set views_db $::env(VIEWS_DB)
set views_dir $::env(VIEWS_DIR)
if {[info exists ::env(VIEWS_THREADS)] && $::env(VIEWS_THREADS) ne ""} {
  set threads $::env(VIEWS_THREADS)
}
set_thread_count $threads
file mkdir $views_dir

# read_mode_sdc keeps its log under the build folder, so each session gets
# its own to let sessions run side by side.
set session $view
if {$view in {liberty ports}} {
  set corner $::env(CORNER)
  append session _${grade}_$corner
}
if {$view eq "sdc"} {
  set mode $::env(MODE)
  append session _${grade}_$mode
}
set build_dir $views_dir/work/$session
if {$timed} {
  puts "views: $session, $grade at a clk period of $clk_period_ps ps"
}

# Each view is written under a temporary name and renamed once it is complete
# and not empty, so that a failed session never leaves a view that make
# takes for finished.
proc publish {path} {
  if {![file exists $path.tmp] || [file size $path.tmp] == 0} {
    error "views: $path was not written or is empty"
  }
  file rename -force $path.tmp $path
  puts "views: wrote $path, [file size $path] bytes"
}

proc read_views_db {} {
  log_step "reading $::views_db"
  read_db $::views_db
}

# Read one mode without the block's own drivers and loads, which the top
# replaces with its cells and wires. Kept, the driving cell counts a buffer
# into every arc twice and set_load adds the assumed wire to every output
# table and input capacitance of the model.
proc left_out {command args} {
  puts "views: left out $command [lrange $args 0 end-1] on [llength [lindex $args end]] ports"
}

proc read_mode_for_top {mode} {
  foreach command {set_driving_cell set_load} {
    rename ::$command ::views_$command
    interp alias {} ::$command {} left_out $command
  }
  set ::clock_tree_built 1
  set failed [catch {read_mode_sdc $mode} message]
  foreach command {set_driving_cell set_load} {
    interp alias {} ::$command {}
    rename ::views_$command ::$command
  }
  if {$failed} {
    error $message
  }
}

switch $view {
  lef {
    read_views_db
    set block [ord::get_db_block]

    # add the M8 straps to the supply pins
    # pdn.tcl makes pins on M9 only, and the top can meet the block on
    # either layer. The pins are added in this session, not in the database.
    set strap_layer [[ord::get_db_tech] findLayer M8]
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      set bterm [$block findBTerm $net_name]
      if {$net eq "NULL" || $bterm eq "NULL"} {
        error "views: no supply net or pin $net_name in $views_db"
      }
      set on_strap_layer 0
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $strap_layer} {
            incr on_strap_layer
          }
        }
      }
      if {$on_strap_layer} {
        puts "views: $net_name already has $on_strap_layer pin shapes on M8"
        continue
      }
      set added 0
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getTechLayer] ne $strap_layer || [$wire getWireShapeType] ne "STRIPE"} {
            continue
          }
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $strap_layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
          $bpin setPlacementStatus FIRM
          incr added
        }
      }
      if {!$added} {
        error "views: $net_name has no M8 straps"
      }
      puts "views: $net_name gets $added pin shapes on M8"
    }

    # cover the signal layers
    # Whole-layer covers on M1 to M7 keep the top's wires out of the gaps
    # between the block's own. The writer also covers M8, M9 and the implant
    # layers, which would bury the supply pins, so those covers are dropped.
    set path $views_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $path.full
    set channel [open $path.full]
    set lines [split [read $channel] \n]
    close $channel
    set covered {M1 M2 M3 M4 M5 M6 M7}
    set kept {}
    set dropped {}
    set in_obstruction 0
    set keep_layer 1
    foreach line $lines {
      set word [lindex $line 0]
      if {$word eq "OBS"} {
        set in_obstruction 1
      } elseif {$in_obstruction && $word eq "END"} {
        set in_obstruction 0
      } elseif {$in_obstruction && $word eq "LAYER"} {
        set layer [lindex $line 1]
        set keep_layer [expr {$layer in $covered}]
        if {!$keep_layer} {
          lappend dropped $layer
        }
      }
      if {!$in_obstruction || $word eq "OBS" || $keep_layer} {
        lappend kept $line
      }
    }
    file delete $path.full
    puts "views: obstructions left out on [join $dropped {, }]"
    set channel [open $path.tmp w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    publish $path
  }

  netlist {
    read_views_db

    # find the physical-only masters
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set type [$master getType]
        if {[$master isFiller] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
          lappend physical [$master getName]
        }
      }
    }
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] in $physical} {
        incr removed
      }
    }
    puts "views: $removed taps, fill and other physical-only instances of [llength $physical] masters"

    # write the logical netlist without them
    set path $views_dir/$design.v
    write_verilog -remove_cells $physical $path.tmp
    publish $path

    # write the netlist with supplies
    # It keeps every cell, because top-level LVS compares it with the GDS,
    # which holds the taps and fill.
    set path $views_dir/${design}_pg.v
    write_verilog -include_pwr_gnd $path.tmp
    publish $path
  }

  spef {
    read_views_db

    # extract the parasitics, or estimate them for a placed database
    set first $views_dir/${design}_[lindex $corners 0].spef
    set parasitics $::env(VIEWS_PARASITICS)
    switch $parasitics {
      extract {
        if {![design_is_routed]} {
          error "views: $views_db is not fully routed, so it cannot be extracted"
        }
        # Extraction leaves a capacitance summary in the working folder,
        # which is removed unless it was there before.
        set summary_kept [file exists $design.totCap]
        log_step "extracting with the platform rules"
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $first.tmp
        if {!$summary_kept} {
          file delete $design.totCap
        }
      }
      placement {
        # A database that is not routed has nothing to extract, so its
        # views can only come from placement estimates.
        log_step "estimating parasitics from placement"
        read_corners [lindex $corners 0]
        set_layer_parasitics
        estimate_parasitics -placement -spef_file $first.tmp
      }
      default {
        error "views: VIEWS_PARASITICS is $parasitics, not extract or placement"
      }
    }
    publish $first

    # copy the parasitics to the other corners
    # The platform has one set of extraction rules, so every timing corner
    # gets the same parasitics.
    foreach corner [lrange $corners 1 end] {
      set path $views_dir/${design}_$corner.spef
      file copy -force $first $path.tmp
      publish $path
    }
  }

  liberty -
  ports {
    # load one corner
    # With several corners loaded, the model takes every delay from the
    # slowest one, so the fast view would carry the slow delays and hide
    # hold misses at the top.
    read_corners $corner
    read_views_db
    read_spef $views_dir/${design}_$corner.spef
    read_mode_for_top func

    # report the block at this corner
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    # report the worst port paths of each interface
    set interfaces [list \
      west_in [get_ports -filter "direction == input" lead_*] \
      west_out [get_ports -filter "direction == output" lead_*] \
      east_in [get_ports -filter "direction == input" trail_*] \
      east_out [get_ports -filter "direction == output" trail_*] \
      north_in [get_ports {l2_credit* l2_link_rst_n}] \
      north_out [get_ports {l2_st_* fault}] \
      ahb_in [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata* hresetn}] \
      ahb_out [get_ports {hreadyout hresp hrdata*}]]
    set report_dir $views_dir/reports/$grade
    file mkdir $report_dir
    set report $report_dir/ports_$corner.txt
    set channel [open $report.tmp w]
    puts $channel "# interface, worst setup and hold slack (ps) at $corner, functional mode, clk period $clk_period_ps ps"
    dict for {name ports} $interfaces {
      set slacks {}
      foreach side {max min} {
        if {[string match *_in $name]} {
          set ends [find_timing_paths -from $ports -path_delay $side -sort_by_slack -group_path_count 1]
        } else {
          set ends [find_timing_paths -to $ports -path_delay $side -sort_by_slack -group_path_count 1]
        }
        if {![llength $ends]} {
          error "views: no $side paths for $name"
        }
        lappend slacks [format %.1f [get_property [lindex $ends 0] slack]]
      }
      puts $channel [format "%-10s %8s %8s" $name {*}$slacks]
    }
    close $channel
    publish $report

    # write the timing model
    if {$view eq "liberty"} {
      set path $views_dir/${design}_$corner.lib
      write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $path.tmp
      publish $path
    }
  }

  sdc {
    # load every corner with its parasitics, as sign-off does
    read_corners
    read_views_db
    foreach corner $corners {
      read_spef -corner $corner $views_dir/${design}_$corner.spef
    }

    # write the mode for the top
    read_mode_for_top $mode
    set path $views_dir/${grade}_$mode.sdc
    write_sdc -no_timestamp $path.tmp
    publish $path
  }

  default {
    error "views: VIEW is $view, not lef, netlist, spef, liberty, ports or sdc"
  }
}
