# Corners
# stage.tcl reads each SS Liberty file with no corner, which a session with
# corners refuses, so each read goes to the slow corner and its FF twin to the
# fast one. The macros have one view only, which serves both.
define_corners slow fast
rename read_liberty read_liberty_for_corner
proc read_liberty {file} {
  read_liberty_for_corner -corner slow $file
  read_liberty_for_corner -corner fast [string map {_SS_ _FF_} $file]
}
source [file dirname [info script]]/stage.tcl
rename read_liberty {}
rename read_liberty_for_corner read_liberty

set ::clock_tree_built 1
load_stage 4_cts_tree
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints

# Worst and total negative slack of each check at each corner, in ps
proc corner_slack {} {
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach check {max min} name {setup hold} {
      lappend lines [format "%-5s %-5s wns %8.1f ps  tns %10.1f ps" $corner $name \
        [expr {min(0.0, 1e12 * [sta::worst_slack_scene $scene $check])}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $check]}]]
    }
  }
  return [join $lines \n]
}
set report [open $reports/cts_repair.corners.rpt w]
puts $report "before repair\n[corner_slack]"

# Clock cells
# The tree's buffers and gates are held in place, so that legalizing the hold
# buffers leaves the balanced tree as it is.
proc hold_clock_cells {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getIoType] ne "INPUT"
        || !([string match BUF* $master] || [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      continue
    }
    $inst setPlacementStatus FIRM
    hold_clock_cells [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
  }
}
foreach port {core_clk pclk} {
  hold_clock_cells [[[ord::get_db_block] findBTerm $port] getNet]
}

# Timing repair
# Setup is repaired at SS, and hold at both corners with the 15 ps margin of
# the global route stage (see there), in delay steps. On placement estimates
# this repair leaves some paths short and others over; a margin of 5 ps here
# left 650 more hold cells after the global route stage's repair than 15 ps
# did, since that stage closes in small steps what this one leaves. scan_en
# is freed from its case analysis for the hold repair, so that the chains'
# shift paths get hold buffers too. The fakeram inputs need 50 ps of hold at
# every corner, and the keep-outs in front of the macro pins leave room for
# those buffers. The cap of hold buffers is 30% of the instances, since
# release 1.1 needed about 8,000 BUFx2.
repair_timing -setup -repair_tns 100 -setup_margin 0
unset_case_analysis [get_ports scan_en]
repair_hold_stepped 15 -allow_setup_violations -max_buffer_percent 30
set_case_analysis [expr {$::env(STAGE_MODE) eq "shift"}] [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
puts $report "after repair\n[corner_slack]"
close $report
puts [exec cat $reports/cts_repair.corners.rpt]

report_stage cts_repair
save_stage 4_cts
