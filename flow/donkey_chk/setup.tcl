# donkey_chk design settings

set design donkey_chk
# A scratch run can take another build folder and thread count.
set build_dir [expr {[info exists ::env(FLOW_BUILD_DIR)] ? $::env(FLOW_BUILD_DIR) : "build/flow"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set synth_area_file $build_dir/reports/synth_area.txt

# libraries
set synth_vts {RVT LVT}
set flop_vt LVT
set place_vts {RVT LVT SLVT}
set corners {ss tt ff}
set corner_lib_tag {ss SS tt TT ff FF}
set macro_master fakeregfile_128x64
set macro_lef $platform_dir/lef/fakeregfile_128x64.lef
set macro_lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib
set dont_use_synth {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFHQNx3*}
set dont_use_place {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICGx*DC*}
set tie_hi {TIEHIx1_ASAP7_75t_R H}
set tie_lo {TIELOx1_ASAP7_75t_R L}
set min_buffer {BUFx2_ASAP7_75t_R A Y}

# clk period
# Synthesis maps for the block's 1000 ps, which fixed the netlist and the
# outline at RTL freeze. The layout is built from the floorplan on for the
# 1.05 GHz grade's 952 ps, so that one layout signs off at both. A check or
# view session that judges one grade passes its own period.
set synth_period_ps 1000
set layout_period_ps 952
if {![info exists ::env(CLK_PERIOD_PS)]} {
  set ::env(CLK_PERIOD_PS) $layout_period_ps
}

# floorplan
# The outline was fixed at RTL freeze. The floorplan derives it again from
# the synthesis report and stops when the two disagree.
set core_width 63.936
set core_height 319.140
set start_utilization 0.52
set aspect_ratio 5.0
set core_margin 2.16
set grid_x 0.432
set grid_y 2.16
set macro_row_order {scb lvq boq}
set macro_pattern {^(?:.*\.)?(?:u_scb_bank(\d+)|g_lvq_bank\[(\d+)\]\.u_lvq_bank|u_(boq))\.u_(west|east)\.u_macro$}
set macro_halo_pins 2.16
set macro_halo_ends 1.08
set band_min_height 8.64
set south_logic {^u_(retire|regs|cfg|scb|rst_sync|hrst_sync)\.}
set north_logic {^u_(rdport|boqpush|release|log|lvq|boq)\.}
# The register block's fence lies in the south band below the column,
# over the AHB-Lite pins, at about half its area in cells.
set register_block_logic {^u_(regs|hresetn_station|rst_sync|hrst_sync)\.}
set register_block_fence {14.04 2.16 54.0 17.28}
# The registers of the SCB release loop are fenced together in the east
# channel beside LVQ bank 1, between the trailing queue below and the head
# window above, where the compare lies.
set scb_loop_registers {^u_scb\.(fifo_head_q|window_head_q|fifo_count_q|window_count_q|window_claim_q|head_seq_q|credit_q|link_ready_q|frozen_q|copy_a_q|copy_b_q|copy_b_present_q)}
set scb_loop_fence {45.36 143.64 60.48 147.96}

# pins
set pin_files {
  west  flow/donkey_chk/pins_west.txt
  east  flow/donkey_chk/pins_east.txt
  north flow/donkey_chk/pins_north.txt
  south flow/donkey_chk/pins_south.txt
}
set pin_pitch 0.192
set pin_length 0.24

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14.0

# routing
set min_route_layer M2
set max_route_layer M7
set min_clock_layer M4

# scan
set scan_enable scan_en
set scan_chains {clk 3 hclk 1}
set scan_end_exclude {*sync*.stage1_q*}

# spare cells
# A cluster holds what a small control fix needs. Every input is tied low
# except the NOR2 inputs, which are tied high so that their series p-stack
# is off. The clusters stand about 24.5 um apart up each channel, so that
# every register is within 25 um of one.
set spare_prefix spare
set spare_cells {
  nand2_0 NAND2x1_ASAP7_75t_R lo
  nand2_1 NAND2x1_ASAP7_75t_R lo
  nor2_0 NOR2x1_ASAP7_75t_R hi
  nor2_1 NOR2x1_ASAP7_75t_R hi
  inv_0 INVx2_ASAP7_75t_R lo
  inv_1 INVx2_ASAP7_75t_R lo
  buf BUFx12f_ASAP7_75t_L lo
  delay HB4xp67_ASAP7_75t_R lo
  xor2 XOR2x1_ASAP7_75t_R lo
  ao21 AO21x1_ASAP7_75t_R lo
  oa21 OA21x2_ASAP7_75t_R lo
  flop_0 SDFHx1_ASAP7_75t_L lo
  flop_1 SDFHx1_ASAP7_75t_L lo
}
set spare_tie_lo $tie_lo
set spare_tie_hi $tie_hi
set spare_pitch 24.5
set spare_fence_clusters 2
set spare_reach_um 25.0

# placement
set place_density 0.62
set setup_margin_ps 20
set hold_margin_ps 10

# threshold voltage
# Paths within this much of the setup margin take the fastest flavour of
# every cell before repair adds buffers. The cap keeps the SLVT share well
# under the specification's 32%, for the swap stage on the routed design.
set vt_window_ps 40
set vt_slvt_max_pct 20.0

# power
set supply_volts 0.7
set macro_power_mw 2.0
set ir_drop_limit_pct 3.0
