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

# Clock tree buffers whose own output or any load pin is over the aim get the next stronger buffer
# of their Vt, a round at a time, since a stronger buffer loads the net above it more. The tree
# builder bounds the slew at register pins alone, and inner pins of both trees reached 61 to 76 ps
# at SS on the Release 1.3 layout, against the 60 ps limit of every tree pin. The parasitics are
# estimated again after each round from the placement or the global routes, or on routed wires
# (none) the extracted ones stay, and the caller routes again the nets of the resized cells. With
# split 1 on global routes, a net that the strongest buffer can't bring under the aim gets a second
# buffer of that cell halfway from its driver to the middle of its loads, which takes them all
# over. Such a net is a long wire, whose resistance sets the slew (the top's roots of clk and hclk,
# about 115 um each, at 64 and 67 ps at SS on extracted wires of a trial layout), and every load
# behind it gains the same delay. Placement estimates read the top's long clock wires far too
# slow, so no net is split on them. Cells under dont_touch are left alone.
proc sharpen_clock_drivers {aim estimate {split 0}} {
  set drives {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set resized 0
  for {set round 1} {$round <= 4} {incr round} {
    set changed 0
    set short {}
    foreach inst [$::block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUFx\d+f?)_ASAP7_75t_(\w+)$} $master -> drive tag]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$inst isDoNotTouch]} continue
      set worst [get_property [get_pins [$inst getName]/Y] slew_max]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {![llength $pin]} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst <= $aim} continue
      set index [lsearch -exact $drives $drive]
      set stronger "NULL"
      foreach next [lrange $drives [expr {$index + 1}] end] {
        set stronger [[ord::get_db] findMaster ${next}_ASAP7_75t_$tag]
        if {$stronger ne "NULL"} break
      }
      if {$stronger eq "NULL"} {
        lappend short [list $inst $worst]
        continue
      }
      $inst swapMaster $stronger
      incr changed
    }
    incr resized $changed
    if {!$changed} break
    estimate_again $estimate
  }
  puts "clock slew: $resized tree buffers made stronger for an aim of $aim ps"
  foreach entry $short {
    lassign $entry inst worst
    if {!$split || $estimate ne "global_routing"} {
      puts [format "clock slew: %s (%.1f ps) has the strongest buffer and stays over the aim" [$inst getName] $worst]
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    lassign [$inst getLocation] driver_x driver_y
    set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
    set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
    set name [$inst getName]_half
    set repeater [odb::dbInst_create $::block [$inst getMaster] $name]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set below [odb::dbNet_create $::block clknet_$name]
    $below setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $below
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $below
    puts [format "clock slew: %s (%.1f ps) hands its %d loads to %s, halfway to them" [$inst getName] $worst \
      [llength $loads] $name]
  }
  if {[llength $short] && $split && $estimate eq "global_routing"} {
    detailed_placement
    estimate_again $estimate
  }
}
proc estimate_again {estimate} {
  if {$estimate ne "none"} {
    estimate_parasitics -$estimate
  }
}
