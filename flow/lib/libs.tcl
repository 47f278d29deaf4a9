# Library and corner loading

proc vt_tag {vt} {
  return [string map {SLVT SL LVT L RVT R} $vt]
}

proc lib_files {corner vts} {
  set tag [dict get $::corner_lib_tag $corner]
  set dir $::platform_dir/lib/NLDM
  set files {}
  foreach vt $vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
    }
    lappend files [seq_lib_file $corner $vt]
  }
  return $files
}

proc seq_lib_file {corner vt} {
  set tag [dict get $::corner_lib_tag $corner]
  return $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}

proc read_physical {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::place_vts {
    read_lef [glob $::platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_*.lef]
  }
  read_lef $::macro_lef
}

# Every corner holds all the flavours that repair may use, and the macro's
# only (typical) view.
proc read_corners {{corners ""}} {
  if {$corners eq ""} {
    set corners $::corners
  }
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [lib_files $corner $::place_vts] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $::macro_lib
  }
}

# The platform's values first, for the vias and M1, then the layers as
# fitted to this design's extraction
proc set_layer_parasitics {} {
  source $::platform_dir/setRC.tcl
  source flow/lib/layer_rc.tcl
}
