# Shared setup of the layout stages

set build    $::env(FLOW_BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
set reports  $build/reports
file mkdir $reports

# Libraries at SS
# The standard cells come first, so that the session's units are ps and fF.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] 0]
  }
}
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Cell choice
# Logic stays RVT and repair may reach for SLVT. LVT is kept for clock cells.
# DFFHQN and DFFHQx4 have no place once the scan flops are in.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFHQN* DFFL* SDFL* *_ASAP7_75t_L}

# Hold repair in delay steps
# The kit's hold cells are barred with the rest of *xp*, but they give the
# most hold delay per area: at FF, HB4xp67 adds about 47 ps, HB2xp67 23 ps and
# HB1xp67 12 ps, against 12 ps from a BUFx2 of more area than HB1xp67.
# repair_timing takes one buffer cell per call, the one with the most delay per
# area, so each call is given one hold cell. The large steps go first and stop
# short of the margin, and HB1xp67 closes the last 12 ps, so that a path ends
# less than one small step over the margin.
set hold_steps {HB4xp67_ASAP7_75t_R 36 HB2xp67_ASAP7_75t_R 12 HB1xp67_ASAP7_75t_R 0}

proc repair_hold_stepped {margin args} {
  set buffers [get_lib_cells {*/BUF* */HB*}]
  foreach {cell short} $::hold_steps {
    set_dont_use $buffers
    unset_dont_use [get_lib_cells */$cell]
    repair_timing -hold -hold_margin [expr {$margin - $short}] {*}$args
  }
  unset_dont_use $buffers
  set_dont_use $::dont_use
}

proc load_netlist {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram7_256x32} {
    read_lef $::platform/lef/$macro.lef
  }
  read_verilog $::env(NETLIST_FILE)
  link_design pif
}

# The SDC sets the port budgets against the mean clock arrival at the
# registers, through a reference pin chosen when it is read. Read before any
# parasitics, that pin's arrival at FF was 16 ps later than with the extracted
# wires (run R2, map_data inputs), so the flow saw hold +5.7 ps where sign-off
# saw -4.1 ps. Each stage reads the constraints again once its parasitics are
# set, as sign-off does after reading its SPEF.
proc read_constraints {} {
  set ::env(PIF_MODE) $::env(STAGE_MODE)
  read_sdc $::env(STAGE_SDC)
}

proc load_stage {name} {
  read_db $::build/$name.odb
  read_constraints
  source $::platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M2-M7
  set_dont_use $::dont_use
}

proc report_stage {name {placed 0}} {
  set file $::reports/$name
  if {$placed} {
    estimate_parasitics -placement
  }
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $file.timing.rpt
  report_tns -digits 1 > $file.slack.rpt
  report_wns -digits 1 >> $file.slack.rpt
  tee -quiet -file $file.area.rpt {report_design_area}
  set vt_counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TAPCELL* $master] && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
      dict incr vt_counts $vt
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $vt_counts]]
  set report [open $file.area.rpt a]
  puts $report [format "Cells by Vt: RVT %d, LVT %d, SLVT %d (%.1f%% SLVT)" \
    [dict get $vt_counts R] [dict get $vt_counts L] [dict get $vt_counts SL] \
    [expr {100.0 * [dict get $vt_counts SL] / max($cells, 1)}]]
  close $report
  tee -quiet -file $file.cells.rpt {report_cell_usage -verbose}
  puts [exec cat $file.slack.rpt $file.area.rpt]
}

proc save_stage {name} {
  write_db $::build/$name.odb
}
