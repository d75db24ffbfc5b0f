source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
load_stage 4_cts
set block [ord::get_db_block]

# Net names
# A SPEF reader takes the node net:12 of a net named like an instance for a
# pin of that instance, and drops the net's parasitics. Clock nets named after
# their buffers are renamed for that reason.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# Tie cells
# repair_design leaves constant nets alone, and one tie cell held the macros'
# write masks and the reset synchronizers (518 pins, 1.7 ns of slew at SS).
# Each load gets a tie cell of its own.
foreach port {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L} {
  repair_tie_fanout -separation 1.0 $port
}
detailed_placement

# Layers
# Clock wires stay on M5 and above, as the tree's wire estimate (M5) assumes,
# and M2 to M4 keep more room free for the pin escapes of the cells and the
# macros' pins. With M4 allowed, the feed from the copy gate's repeater to its
# far branch root took an M4 detour along the core's north edge, around the
# table macros, 95 um for a 34 um hop, and the branch ended 25 ps later than
# at the tree stage, at 371.0 ps, which the clock ECO could not take back
# (run R12).
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

# Routing
# Without -allow_congestion the stage stops on any overflow left.
tee -quiet -file $reports/global_route.grt.rpt {global_route -verbose \
  -congestion_report_file $reports/global_route.congestion.rpt}
estimate_parasitics -global_routing
read_constraints
report_corners global_route_before_repair

# Slew, load and fanout
# scan_en is freed from its case analysis, so that its net is buffered, and
# SLVT is kept for setup repair, as in placement. The margins cover the step
# from routed estimates to extraction, which put pins up to 57 ps over the
# slew limit of 320 ps.
proc repair_electrical {} {
  unset_case_analysis [get_ports scan_en]
  set_dont_use *_ASAP7_75t_SL
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis [expr {$::env(STAGE_MODE) eq "shift"}] [get_ports scan_en]
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use $::dont_use
}

# New and resized cells are legalized, and their nets routed again.
proc legalize {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::reports/global_route.congestion.rpt
  estimate_parasitics -global_routing
  read_constraints
}

repair_electrical
legalize

# Setup at SS, hold at FF
# Sign-off needs hold slack of 0 at FF over the constraints' 10 ps of
# uncertainty. The block keeps 10 ps over that, since the chip's flat timing
# reads hold inside a block up to 6 ps worse than the block alone, and the
# repair adds 5 ps for the step from routed estimates to extraction (6.2 ps
# at the worst endpoint in run R9), so the margin is 15 ps. Release 1.1 gave
# the table macros' clock pins 20 ps more, after the long staging wires into
# the training table lost 25 ps in that step in run R1. The staging flops now
# stand beside the table, and their paths took those 20 ps as overshoot (a
# median of 34.6 ps at FF in R9), so they get the common margin, and the hold
# ECO mends any that the extraction takes under. scan_en is freed for the
# hold repair, so that the chains' shift paths keep their buffers.
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_hold_stepped 15 -allow_setup_violations -max_buffer_percent 30
set_case_analysis [expr {$::env(STAGE_MODE) eq "shift"}] [get_ports scan_en]
legalize

# Port buffers
# Hold repair buffers most inputs by now, but the reset and map_valid inputs
# meet their synchronizers and flops directly. buffer_ports skips inputs under
# case analysis, so every input whose net does not feed only buffers or
# inverters gets a buffer at its pin. The outputs got theirs before: the scan
# chains end on port buffers made by the stitching stage, and every other
# output is driven by a buffer from synthesis or repair. Buffers made here for
# outputs, by the database or by insert_buffer -load_pins, moved the port to
# a new net and stopped the timer later (ORD-2018 while seeding input delays
# that count from a reference pin; trials of this stage on run R11's tree
# database), so a bare output stops the stage instead.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in {core_clk pclk} || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set cells {}
    foreach iterm [$net getITerms] {
      set cell_type [[$iterm getMTerm] getIoType]
      if {$input ? $cell_type eq "INPUT" : $cell_type eq "OUTPUT"} {
        lappend cells [[[$iterm getInst] getMaster] getName]
      }
    }
    if {[llength $cells] == 0 || [llength [lsearch -all -inline -not -regexp $cells {^(BUF|INV|HB)}]] == 0} {
      continue
    }
    if {!$input} {
      error "output [$bterm getName] is driven by $cells, not by a buffer"
    }
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax]) / $dbu}]
    set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax]) / $dbu}]
    set name port_buffer_[string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
      -buffer_name ${name}_ -net_name ${name}_net_ \
      -net [get_nets -regexp [string map {[ \\[ ] \\]} [$net getName]]]
    # The port's net now has the buffer alone on the cells' side.
    set cells [lmap iterm [[$bterm getNet] getITerms] {[$iterm getInst] getName}]
    if {[llength $cells] != 1 || ![string match ${name}_* [lindex $cells 0]]} {
      error "input [$bterm getName]: its net has $cells, not the buffer ${name}_ alone"
    }
    incr port_buffers
  }
  return $port_buffers
}
puts "input port buffers added: [buffer_bare_ports]"

# The hold buffers' legalization left nets up to 65 ps over the slew limit.
repair_electrical
legalize

# Hold repair with setup violations allowed left the pass-through inputs up to
# 36 ps short of setup, through hold buffers legalized away from their chains
# (170 ps of slew at one of them). Setup is repaired once more, and hold after
# it without giving up setup.
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_hold_stepped 10 -max_buffer_percent 30
set_case_analysis [expr {$::env(STAGE_MODE) eq "shift"}] [get_ports scan_en]
legalize

# Hold buffers past their need
# Taken out or made smaller down to the stage's hold margin at both corners.
lassign [trim_hold_buffers 15] removed swapped
estimate_parasitics -placement
puts "hold buffers taken out: [llength $removed], made smaller: [expr {[llength $swapped] / 2}]"
if {[llength $removed]} {
  set count [llength [get_cells *]]
  remove_buffers {*}$removed
  if {$count - [llength [get_cells *]] != [llength $removed]} {
    error "remove_buffers took out [expr {$count - [llength [get_cells *]]}] cells, not [llength $removed]"
  }
}
foreach {name master} $swapped {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}

# The incremental router stops (GRT-0267) on the nets merged by taking a
# buffer out, so the parasitics come from placement while cells change, and
# the design is routed again from the start.
detailed_placement
tee -quiet -file $reports/global_route.grt.rpt {global_route -verbose \
  -congestion_report_file $reports/global_route.congestion.rpt}
estimate_parasitics -global_routing
read_constraints

# The new routes differ from the incremental ones. In run R10 they took a
# crossbar select path from +3.6 to -33.7 ps and, left unrepaired, gave 117
# pins over the slew limit on the extracted wires, and in a trial on R9's
# tree database they left 228 of 12,077 endpoints under the hold margin again
# (42 under 5 ps). So slew, setup and then hold are repaired once more, hold
# in small steps and without giving up setup.
repair_electrical
legalize
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_hold_stepped 15 -max_buffer_percent 30
set_case_analysis [expr {$::env(STAGE_MODE) eq "shift"}] [get_ports scan_en]

# Hold in shift is mended by the hold ECO, from a session of its own (see
# eco_hold.tcl): one session holds one mode's constraints.

legalize
check_placement

# New buffers need their supply pins joined.
global_connect

report_stage global_route
report_corners global_route
tee -quiet -file $reports/global_route.wire.rpt {report_wire_length -global_route -summary}

# Detailed routing starts only from met hold and a setup miss within 5% of
# the shortest period, the budget before the first route.
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
set hold [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
if {$setup < -0.05 * $period || $hold < 0} {
  write_db $build/5_1_grt-failed.odb
  error [format "setup %.1f ps and hold %.1f ps after global routing" $setup $hold]
}
save_stage 5_1_grt
