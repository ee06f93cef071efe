# ASAP7 platform and libraries

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $lef_dir/fakeregfile_128x64.lef]

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# Liberty corners: slow for setup, fast for hold
set corner_tag {slow SS fast FF typical TT}
set corner_seq_date 220123

# The platform's list, and DFFHQx4, which has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Cell and macro views of one corner, LVT first, then SLVT
proc corner_libraries {corner} {
  global lib_dir corner_tag corner_seq_date
  set tag [dict get $corner_tag $corner]
  set files {}
  foreach vt {LVT SLVT} {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_${corner_seq_date}.lib
  }
  # The register file has only a typical view
  lappend files $lib_dir/fakeregfile_128x64.lib
  return $files
}

# Read the technology, the LVT and SLVT cells and the register file
proc read_platform_lefs {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Read Liberty for one or more corners
proc read_corner_libraries {corners} {
  source $::platform_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [corner_libraries $corner] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file [corner_libraries [lindex $corners 0]] {
      read_liberty $file
    }
  }
}

# Wire estimates, with the clock on M5 since the platform figure for clock wires is pessimistic.
# A level's wire_cap_scale raises the signal layers' capacitance: the
# router's routed and extracted wires carried 10% more capacitance than the
# global-route estimate of the same nets (12% on nets over 5 fF), and a
# crossbar path went from +20.4 ps at global route to -37.1 ps (run 32).
proc set_wire_estimates {} {
  set scale [expr {[info exists ::wire_cap_scale] ? $::wire_cap_scale : 1.0}]
  set handle [open $::platform_dir/setRC.tcl]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(set_layer_rc -layer M[2-9]|set_wire_rc -signal)\s+(.*)-capacitance\s+(\S+)} $line -> command rest capacitance]} {
      set line "$command $rest -capacitance [expr {$capacitance * $scale}]"
    }
    eval $line
  }
  close $handle
  set_wire_rc -clock -layer M5
}
