# Slow and fast corners for the routing stages

# OpenSTA takes no library without a corner once corners are defined, so each
# SS file that stage.tcl reads goes to the slow corner and its FF twin to the
# fast one. The macros have a typical view only, which serves both.
define_corners slow fast
rename read_liberty read_liberty_for_corner
proc read_liberty {file} {
  read_liberty_for_corner -corner slow $file
  read_liberty_for_corner -corner fast [string map {_SS_ _FF_} $file]
}
source [file dirname [info script]]/stage.tcl
rename read_liberty {}
rename read_liberty_for_corner read_liberty

# Setup at SS, hold at FF
proc report_corners {name} {
  set file $::reports/$name.corners.rpt
  set report [open $file w]
  foreach {corner check} {slow max fast min} {
    set scene [sta::find_scene $corner]
    puts $report [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" $corner \
      [expr {$check eq "max" ? "setup" : "hold"}] \
      [expr {[sta::worst_slack_scene $scene $check] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e12}]]
  }
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(TAPCELL|FILLER)} [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  puts $report "cells without taps and fill: $cells"
  close $report
  report_checks -scenes slow -path_delay max -group_path_count 20 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $::reports/$name.setup.rpt
  report_checks -scenes fast -path_delay min -group_path_count 20 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $::reports/$name.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/$name.electrical.rpt
  puts [exec cat $file]
}

# Extracted parasitics for both corners
# A SPEF node that the reader cannot place leaves its net without parasitics,
# so any such warning stops the stage. The constraints are read again after
# the parasitics, since the port budgets take their reference pin from the
# clock arrivals at that moment (see stage.tcl).
proc read_corner_spef {file} {
  foreach corner {slow fast} {
    tee -quiet -variable spef_log [list read_spef -corner $corner $file]
    if {[regexp {STA-1652} $spef_log]} {
      error "$file has nodes that match no pin: [lindex [split $spef_log \n] 0]"
    }
  }
  read_constraints
}

# Hold buffers past their need
# Hold repair adds whole cells, each repair stage on its own parasitics, so
# many paths end one or more cells over the margin. A hold buffer is taken
# out, or swapped for a smaller hold cell, where every endpoint that it reaches
# keeps the margin at both corners. A buffer's share of a path is read off the
# endpoint's worst hold path at each corner, from the driver of its input net
# to its output, which counts its input wire as well and so overstates what
# the change gives back. Endpoints whose worst path does not pass through a
# buffer keep their own slack in the sums. The first cell behind an input port
# stays, as the port's buffer, and so does any buffer that drives a port.
# Returns the names taken out and the swaps made.
set hold_cell_delays {HB4xp67_ASAP7_75t_R {47.3 105.4} HB2xp67_ASAP7_75t_R {22.7 50.7}
  HB1xp67_ASAP7_75t_R {12.2 27.1}}

proc hold_endpoint_slacks {scene} {
  set slacks [dict create]
  set delays [dict create]
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 1000] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    set previous {}
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      lappend previous $pin [get_property $point arrival]
      set previous [lrange $previous end-5 end]
      if {[regexp {^((hold|eco_hold_)\d+)/Y$} $pin -> name] && [llength $previous] == 6} {
        set delay [expr {[lindex $previous 5] - [lindex $previous 1]}]
        if {![dict exists $delays $name] || $delay > [dict get $delays $name]} {
          dict set delays $name $delay
        }
      }
    }
  }
  return [list $slacks $delays]
}

# Endpoints reached from a net through combinational cells, or nothing when
# there are more than the limit. The walk is iterative, since a recursive one
# overran the stack in the crossbar's cones.
proc hold_cone {net {limit 64}} {
  set found {}
  set seen [dict create [get_full_name $net] 1]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend found [get_full_name $port]
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [[sta::sta_to_db_inst $cell] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend found [get_full_name $pin]
        continue
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next] && ![dict exists $seen [get_full_name $next]]} {
          dict set seen [get_full_name $next] 1
          lappend nets $next
        }
      }
    }
    if {[llength $found] > $limit} {
      return {}
    }
  }
  return [lsort -unique $found]
}

# The estimate can fall short on the routed database, where the driver also
# loses the removed cell's wire and the next cell sees a sharper edge: a trial
# of the hold ECO on R9's database lost 59 ps at one endpoint where it
# expected 38. The hold ECO therefore scales the estimate (factor) and keeps
# every buffer that a hold cell drives (keep_weak), since taking it out makes
# the weak cell drive the longer net, which broke the slew limit in run R10.
# Hold is read in the stage's mode only. A session holds the constraints of
# one mode: read over those of func, the shift constraints keep func's
# exceptions (its false hold paths between the clocks among them) and its
# case analysis, and the timer stopped on them (ORD-2018 or a segmentation
# fault while seeding the port budgets' arrivals, in the dev run and in
# trials of the global route stage). An endpoint without a hold check in the
# mode keeps every buffer in its cone (room -1 below), and a buffer is a
# candidate only where it lies on an endpoint's worst hold path in the mode,
# so the buffers of paths that only shift times mostly stay. The hold ECO
# mends shift from a session of its own.
proc trim_hold_buffers {margin {factor 1.0} {keep_weak 0}} {
  set fast [hold_endpoint_slacks fast]
  set slow [hold_endpoint_slacks slow]
  lassign $fast fast_slacks fast_delays
  lassign $slow slow_slacks slow_delays
  set candidates {}
  dict for {name delay} $fast_delays {
    if {[dict exists $slow_delays $name]} {
      lappend candidates [list $name $delay [dict get $slow_delays $name]]
    }
  }
  set removed {}
  set swapped {}
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate name delay_fast delay_slow
    set cell [get_cells $name]
    set input [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    if {[llength [get_ports -quiet -of_objects $input]] || [llength [get_ports -quiet -of_objects $output]]} {
      continue
    }
    set cone [hold_cone $output]
    if {![llength $cone]} {
      continue
    }
    if {$keep_weak} {
      set driver [get_pins -quiet -of_objects $input -filter "direction == output"]
      if {[llength $driver] && [string match HB* [get_property [get_lib_cells -of_objects \
          [get_cells -of_objects [lindex $driver 0]]] name]]} {
        continue
      }
    }
    set delay_fast [expr {$delay_fast * $factor}]
    set delay_slow [expr {$delay_slow * $factor}]
    set room_fast 1e9
    set room_slow 1e9
    foreach endpoint $cone {
      if {![dict exists $fast_slacks $endpoint] || ![dict exists $slow_slacks $endpoint]} {
        set room_fast -1
        break
      }
      set room_fast [expr {min($room_fast, [dict get $fast_slacks $endpoint] - $margin)}]
      set room_slow [expr {min($room_slow, [dict get $slow_slacks $endpoint] - $margin)}]
    }
    set master [get_property [get_lib_cells -of_objects $cell] name]
    set change {}
    if {$delay_fast <= $room_fast && $delay_slow <= $room_slow} {
      set change [list remove $delay_fast $delay_slow]
    } elseif {[dict exists $::hold_cell_delays $master]} {
      lassign [dict get $::hold_cell_delays $master] lib_fast lib_slow
      foreach {smaller figures} $::hold_cell_delays {
        lassign $figures small_fast small_slow
        if {$small_fast >= $lib_fast} {
          continue
        }
        set gain_fast [expr {$delay_fast * (1.0 - $small_fast / $lib_fast)}]
        set gain_slow [expr {$delay_slow * (1.0 - $small_slow / $lib_slow)}]
        if {$gain_fast <= $room_fast && $gain_slow <= $room_slow} {
          set change [list $smaller $gain_fast $gain_slow]
          break
        }
      }
    }
    if {![llength $change]} {
      continue
    }
    lassign $change action gain_fast gain_slow
    foreach endpoint $cone {
      dict set fast_slacks $endpoint [expr {[dict get $fast_slacks $endpoint] - $gain_fast}]
      dict set slow_slacks $endpoint [expr {[dict get $slow_slacks $endpoint] - $gain_slow}]
    }
    if {$action eq "remove"} {
      lappend removed $name
    } else {
      lappend swapped $name $action
    }
  }
  return [list $removed $swapped]
}
