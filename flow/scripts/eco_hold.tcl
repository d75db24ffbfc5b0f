source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_route.tcl
set ::clock_tree_built 1
load_stage 5_2_clock
read_corner_spef $build/5_2_clock.spef
report_corners eco_before

# Hold buffers past their need
# The global route stage trims hold buffers on its own estimates. On the
# extracted wires some paths still keep a whole cell over the need, and those
# buffers are taken out here while every endpoint that they reach keeps 20 ps
# at both corners, 8 ps over the mend threshold below, so that a path that is
# trimmed is not mended again. Cells are only taken out here, never swapped,
# with the estimate of each cell's delay scaled by 1.5 and no buffer taken
# from behind a hold cell (see trim_hold_buffers).
lassign [trim_hold_buffers 20 1.5 1] trimmed
puts "hold buffers to take out: [llength $trimmed]"

# Hold repair at FF
# Each endpoint within 12 ps of missing hold at FF gets two small buffers in
# front of its pin, if its setup slack at SS leaves room for them (80 ps; two
# BUFx2 and their wires took 56 to 73 ps there in run R2). In run R1 these
# were the training table's data pins, which want 50 ps of hold at every
# corner; in run R2 the map_data inputs. The 12 ps keep release 1.0's hold
# margin (9.7 ps): the first routed M7 grid left regfile data pins at 7.8 ps.
# An endpoint without setup room is listed and left for timing repair.
#
# Hold in shift
# In shift one test clock drives both ports, so the paths from pclk registers
# into core_clk registers, which are false in func, are timed, and in run R11
# four of them missed hold at FF by up to 8.9 ps (u_apb_slave.request_wdata to
# u_control.access_data). A session holds one mode's constraints (see
# corners.tcl), so a session of its own lists the endpoints within 12 ps in
# shift on this stage's input database (shift_hold_endpoints.tcl), and they
# are mended with the func endpoints, against their setup room in func.
set shift_file $build/5_3_eco.shift_hold.txt
file delete $shift_file
set ::env(SHIFT_STAGE) 5_2_clock
set ::env(SHIFT_THRESHOLD) 12
set ::env(SHIFT_OUTPUT) $shift_file
exec openroad -no_init -no_splash -threads [thread_count] -exit \
  [file dirname [info script]]/shift_hold_endpoints.tcl > $build/logs/eco_hold_shift.log 2>@1
set shift_endpoints {}
set input [open $shift_file]
set lines [split [string trim [read $input]] "\n"]
close $input
if {![regexp {^end (\d+)$} [lindex $lines end] -> count] || $count != [llength $lines] - 1} {
  error "$shift_file does not end on the count of its lines"
}
foreach line [lrange $lines 0 end-1] {
  lappend shift_endpoints [lindex $line 0]
}
puts "shift hold endpoints within 12 ps at FF: [llength $shift_endpoints]"

proc mend_endpoints {} {
  set endpoints $::shift_endpoints
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max 12] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set mendable {}
  foreach endpoint [lsort -unique $endpoints] {
    set setup_paths [find_timing_paths -path_delay max -scenes slow -to [get_pins $endpoint]]
    set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e6}]
    if {$setup >= 80} {
      lappend mendable $endpoint
    } else {
      puts [format "hold endpoint left, setup slack %.1f ps: %s" $setup $endpoint]
    }
  }
  return $mendable
}
set endpoints [mend_endpoints]
puts "hold endpoints to mend: [llength $endpoints]"

# Setup at SS
# The routed lane paths through high-fanout enable nets came up to 23 ps
# short of setup on extracted wires where global routing saw +8.8 ps (run R4).
# Timing repair sizes their drivers and buffers their loads, and every cell
# that it leaves in its own site keeps its place. The block keeps 30 ps of
# setup at SS, and run R10 ended at +28.0 ps on a lane 0 head update path, so
# endpoints under 30 ps are repaired, with 5 ps over that as the margin.
set setup_misses [llength [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max 30]]
puts "setup endpoints to mend: $setup_misses"

# Slew at SS
# Seven pins on routed high-fanout nets came 0.3 to 29 ps over the 320 ps
# limit on extracted wires in run R4, after repair at global route with a
# 20 ps margin. repair_design mends them on the routed database.
proc slew_misses {} {
  tee -quiet -variable slew_report {report_check_types -max_slew -violators}
  return [regexp -all {VIOLATED} $slew_report]
}
set slew_misses [slew_misses]
puts "slew pins to mend: $slew_misses"

# With nothing to mend, the routed database passes on as it is.
if {[llength $trimmed] || [llength $endpoints] || $setup_misses || $slew_misses} {
  set before [net_signatures]
  set block [ord::get_db_block]

  # Hold buffers are taken out before the incremental global router starts,
  # since it stops (GRT-0703) when it merges the routes of a buffer's two nets
  # on this database. Both nets lose their wires first, and each former load
  # is moved off its net and back once the router has started, so that the
  # merged net is routed again. remove_buffers takes each name as a word of
  # its own. Given one list, or nothing, it strips every buffer of the design,
  # the clock tree too.
  set loads {}
  foreach name $trimmed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load getInst] ne [$iterm getInst]} {
            lappend loads [list [[$load getInst] getName] [[$load getMTerm] getName]]
          }
        }
      }
    }
  }
  if {[llength $trimmed]} {
    puts "hold buffers taken out: [join $trimmed]"
    set count [llength [get_cells *]]
    remove_buffers {*}$trimmed
    if {$count - [llength [get_cells *]] != [llength $trimmed]} {
      error "remove_buffers took out [expr {$count - [llength [get_cells *]]}] cells, not [llength $trimmed]"
    }
  }
  global_route -start_incremental
  foreach load $loads {
    set inst [$block findInst [lindex $load 0]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [lindex $load 1]]
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }

  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  if {$slew_misses} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  if {$setup_misses} {
    repair_timing -setup -setup_margin 35 -skip_pin_swap -skip_gate_cloning
  }

  # The endpoints are found again once slew and setup are repaired, since a
  # resized buffer can give back hold delay. In run R10 repair_design swapped
  # a hold cell that drove a long map_data wire for a BUFx2, and the path
  # ended at -3.2 ps with no mend.
  if {$slew_misses || $setup_misses || [llength $trimmed]} {
    set endpoints [mend_endpoints]
    puts "hold endpoints to mend after slew and setup repair: [llength $endpoints]"
  }
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]
        && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  set added 0
  foreach endpoint $endpoints {
    foreach step {1 2} {
      incr added
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $endpoint] \
        -buffer_name eco_hold_$added -net_name eco_hold_${added}_net
    }
  }
  puts "hold buffers added: $added"

  # Legalize the new buffers only
  # Each buffer keeps two sites free on either side, so that its pins and those
  # of its neighbours keep their access. In run R2's first try the violations
  # at the new cells lay where buffers stood flush against each other.
  set buffers [get_cells -quiet eco_hold_*]
  if {[llength $buffers]} {
    set_placement_padding -instances $buffers -left 2 -right 2
  }
  detailed_placement
  check_placement -verbose
  unlock $placed

  set rerouted [drop_changed_wires $before]
  global_route -end_incremental
  global_connect

  route_eco eco_hold $rerouted
  save_stage 5_3_eco

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_3_eco.spef
  read_corner_spef $build/5_3_eco.spef
  report_corners eco_hold
  puts "slew pins over the limit after the ECO: [slew_misses]"
} else {
  save_stage 5_3_eco
  file copy -force $build/5_2_clock.spef $build/5_3_eco.spef
}
