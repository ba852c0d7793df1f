# Kit, libraries and shared procs for both levels

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set macro_masters {fakeregfile_128x64 fakeram_32x46}
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}

# Liberty of one corner (SS, TT or FF) in every Vt; the macros have a typical view only.
proc read_corner_libraries {corner} {
  foreach vt $::vt_names {
    read_liberty $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  foreach macro $::macro_masters {
    read_liberty $::lib_dir/$macro.lib
  }
}

proc read_kit_lefs {} {
  read_lef $::lef_dir/asap7_tech_1x_201209.lef
  foreach tag $::vt_tags {
    read_lef $::lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $::macro_masters {
    read_lef $::lef_dir/$macro.lef
  }
}

# Cells the flow must not add: the smallest drives (pin access), scan flops and clock gates
# outside their own steps, and flops without a scan twin.
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx* DFFLQ* DFFASR* DHLx* DLLx*}

# Hold repair with the kit's delay cells, which give the most delay for their area and are kept
# from every other step by the *xp* pattern above. The repair tool's own options come from the
# make include (PNR_HOLD_OPTIONS), so that ends which already meet the margin get no padding.
proc repair_hold {margin} {
  set options {}
  if {[info exists ::env(PNR_HOLD_OPTIONS)]} {
    set options $::env(PNR_HOLD_OPTIONS)
  }
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  repair_timing -hold -hold_margin $margin {*}$options
  set_dont_use $::flow_dont_use
}

# Both modes hold scan_en and test_mode constant, and no slew passes a constant, so the nets behind
# them show no slew to repair. The sign-off judges their slews all the same: an inverter of the
# partition's scan_en tree drove 21 fF at 410 ps against a 320 ps limit. The constants are taken
# off for the slew repair, and the next reread of the constraints puts them back.
proc lift_test_constants {folder modes} {
  set file $folder/lift_test_constants.sdc
  set output [open $file w]
  puts $output {unset_case_analysis [get_ports {scan_en test_mode}]}
  close $output
  foreach mode $modes {
    read_sdc -mode $mode $file
  }
}

proc write_stage {directory name} {
  write_db $directory/$name.odb
  write_def $directory/$name.def
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}
