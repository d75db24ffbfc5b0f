source [file dirname [info script]]/stage.tcl
source [file dirname [info script]]/eco_route.tcl
set ::clock_tree_built 1
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
load_stage $input
tee -quiet -variable spef_log [list read_spef $build/$input.spef]
if {[regexp {STA-1652} $spef_log]} {
  error "$input.spef has nodes that match no pin: [lindex [split $spef_log \n] 0]"
}
read_constraints
set block [ord::get_db_block]

# Clock latency ECO
# The tree stage centres each branch on the M5 estimate of its wires, and the
# routed branches came 2 ps early to 30 ps late in run R3. Here each branch is
# timed at SS on the extracted wires and the delay chain in front of its root
# is changed to centre it in the insertion window: cells removed, swapped for
# a faster or slower size, or added at the root's end. The chain's first cell
# and the net that feeds it stay as routed, so that only short nets beside the
# root are routed again.
set insertion_min 280.0
set insertion_max 350.0
set tolerance 2.0
set room 3.0
set delay_buffers {BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L}
unset_dont_use $delay_buffers

proc arrival {pin which} {
  set value [get_property $pin arrival_${which}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Branches
# A sink belongs to the nearest tree buffer above it that the tree stage named
# for a branch, or to the nearest fine gate, as in the clock check.
proc branch_of {net} {
  set key [get_full_name $net]
  if {[dict exists $::branch_cache $key]} {
    return [dict get $::branch_cache $key]
  }
  set result ""
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1} {
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set name [get_full_name $cell]
    set reference [get_property $cell ref_name]
    if {([string match ICG* $reference] && ![regexp {^u_(lane0|lane1|table)_gate\.} $name])
        || ([regexp {^(apb_)?clock_} $name] && ![regexp {^clock_delay_|_repeater$} $name])} {
      set result $name
      set ::branch_roots($name) [sta::sta_to_db_inst $cell]
    } else {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[llength [get_property $pin clocks]]} {
          set result [branch_of [get_nets -of_objects $pin]]
          break
        }
      }
    }
  }
  dict set ::branch_cache $key $result
  return $result
}

proc clock_sinks {} {
  set sinks [all_registers -edge_triggered -clock_pins]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock] && $pin ni $sinks} {
          lappend sinks $pin
        }
      }
    }
  }
  return $sinks
}

# Earliest early and latest late arrival of each branch, and the ratio of its
# early to its late arrivals, by which a delay also moves the early ones.
proc windows {} {
  set ::branch_cache {}
  set result {}
  foreach pin [clock_sinks] {
    if {![llength [get_property $pin clocks]]} {
      continue
    }
    set name [branch_of [get_nets -of_objects $pin]]
    if {$name eq ""} {
      continue
    }
    set early [arrival $pin min]
    set late [arrival $pin max]
    if {![dict exists $result $name]} {
      dict set result $name [list $early $late 0 0.0 0.0]
    }
    lassign [dict get $result $name] low high count early_sum late_sum
    dict set result $name [list [expr {min($low, $early)}] [expr {max($high, $late)}] [incr count] \
      [expr {$early_sum + $early}] [expr {$late_sum + $late}]]
  }
  return $result
}

proc shortfall {window} {
  lassign $window early late count early_sum late_sum
  return [expr {($::insertion_min + $::insertion_max - $early - $late) / (1 + $early_sum / $late_sum)}]
}

proc report_windows {file title} {
  set report [open $file a]
  puts $report $title
  puts $report [format "%-52s %6s %8s %8s %8s %8s" branch sinks "early" "late" "width" "off"]
  dict for {name window} [windows] {
    lassign $window early late count
    puts $report [format "%-52s %6d %8.1f %8.1f %8.1f %8.1f" $name $count $early $late \
      [expr {$late - $early}] [expr {-[shortfall $window]}]]
  }
  close $report
}

# Delay chains
# The chain of a branch runs from the first clock_delay_ cell in front of the
# root's clock input, each cell driving only the next.
proc root_input {name} {
  set inst $::branch_roots($name)
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc chain_of {name} {
  set chain {}
  set iterm [root_input $name]
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach pin [$net getITerms] {
      if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match clock_delay_* [$driver getName]] || [llength [$net getITerms]] != 2} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set iterm [$driver findITerm A]
  }
  return $chain
}

# Sinks of each branch, and its window alone, for timing one branch at a time
proc branch_sinks {} {
  set ::branch_cache {}
  set result {}
  foreach pin [clock_sinks] {
    if {[llength [get_property $pin clocks]]} {
      set name [branch_of [get_nets -of_objects $pin]]
      if {$name ne ""} {
        dict lappend result $name $pin
      }
    }
  }
  return $result
}

proc branch_window {name} {
  set early {}
  set late {}
  foreach pin [dict get $::sinks $name] {
    lappend early [arrival $pin min]
    lappend late [arrival $pin max]
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] 0 \
    [tcl::mathop::+ {*}$early] [tcl::mathop::+ {*}$late]]
}

proc offset {name} {
  return [expr {-[shortfall [branch_window $name]]}]
}

# Room left inside the window at the branch's nearer end
proc margin {name} {
  lassign [branch_window $name] early late
  return [expr {min($early - $::insertion_min, $::insertion_max - $late)}]
}

set report_file $reports/$output.clock.rpt
close [open $report_file w]
report_windows $report_file "before the ECO ($input.spef)"

set sinks [branch_sinks]
set chains [dict map {name pins} $sinks {chain_of $name}]
set original [dict map {name chain} $chains {lmap inst [lrange $chain 1 end] {[$inst getMaster] getName}}]
set routed_masters {}
foreach inst [concat {*}[dict values $chains] [lmap name [dict keys $sinks] {set ::branch_roots($name)}]] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}

# Edits
# A cell's delay in a chain follows its load and its neighbours (a BUFx3 that
# drives a BUFx24 is slower than one inside the chain), so each change is
# tried and timed. Every step tries each cell after the first in each other
# size that fits its site, one cell less and one more, and the root in each
# size that fits, and keeps the change that brings the branch nearest its
# middle, until it is within 2 ps or no change helps. The
# branch is timed on the extracted wires of every net that kept its pins.
set before [net_signatures]
global_route -start_incremental
set placed [lock_placed]

# Cells taken out of a chain are kept aside, unconnected, and go back in the
# order they left, in their own places, before any new cell is made. Only
# cells still aside at the end are removed.
set aside {}
proc change_chain {name masters} {
  set chain [dict get $::chains $name]
  set first [lindex $chain 0]
  set tail [lrange $chain 1 end]

  # Extra cells leave from the root's end, handing their loads back.
  while {[llength $tail] > [llength $masters]} {
    set inst [lindex $tail end]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbNet_destroy $output
    dict lappend ::aside $name $inst
    set tail [lrange $tail 0 end-1]
  }

  # Cells join at the root's end: those set aside first, then new ones beside
  # the last cell of the chain.
  set root_pin [root_input $name]
  while {[llength $tail] < [llength $masters]} {
    set last [expr {[llength $tail] ? [lindex $tail end] : $first}]
    set spare [expr {[dict exists $::aside $name] ? [dict get $::aside $name] : {}}]
    if {[llength $spare]} {
      set inst [lindex $spare end]
      dict set ::aside $name [lrange $spare 0 end-1]
    } else {
      incr ::added
      set inst [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] \
        clock_delay_${::output}_$::added]
      if {$inst eq "NULL"} {
        error "could not make delay cell clock_delay_${::output}_$::added"
      }
      $inst setLocation {*}[$last getLocation]
      $inst setPlacementStatus PLACED
    }
    set net [odb::dbNet_create $::block [$inst getName]_net]
    if {$net eq "NULL"} {
      error "could not make net [$inst getName]_net"
    }
    $net setSigType CLOCK
    set input [$root_pin getNet]
    $root_pin disconnect
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $root_pin connect $net
    lappend tail $inst
  }

  # A cell back in its routed size stays where it is.
  foreach inst $tail master $masters {
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    if {[dict exists $::routed_masters [$inst getName]]} {
      $inst setPlacementStatus [expr {[dict get $::routed_masters [$inst getName]] eq $master ? "LOCKED" : "PLACED"}]
    }
  }
  dict set ::chains $name [concat $first $tail]
}

set root_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
unset_dont_use $root_buffers

# A routed cell may take another size only if that fits its own site, so
# that legalization moves only new cells. In the first trials a root resized
# to a BUFx24 was moved 9 um and its branch came 15 ps late.
proc fits {inst master} {
  if {![dict exists $::routed_masters [$inst getName]]} {
    return 1
  }
  set routed [[ord::get_db] findMaster [dict get $::routed_masters [$inst getName]]]
  return [expr {[[[ord::get_db] findMaster $master] getWidth] <= [$routed getWidth]}]
}

proc resize {inst master} {
  if {[[$inst getMaster] getName] eq $master} {
    return
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  if {[dict get $::routed_masters [$inst getName]] eq $master} {
    $inst setPlacementStatus LOCKED
  } else {
    $inst setPlacementStatus PLACED
  }
}

proc tail_masters {name} {
  return [lmap inst [lrange [dict get $::chains $name] 1 end] {[$inst getMaster] getName}]
}

# Far sinks
# A branch wider than the window less the room at both ends cannot be centred.
# In such a branch, the sinks that lie more than 40 um from the tree buffer
# driving them move to a BUFx4 of their own beside them, fed from that
# buffer's input. In run R16 one leaf buffer of a copy gate branch drove five
# flops 20 um away and one 52 um away, its wire was routed 140 um long, and
# the branch came 71 ps wide with 93 ps of slew at the five flops.
set width_max [expr {$insertion_max - $insertion_min - 2 * $room}]
set far_limit 40.0
set far_buffers {}
set dbu [$block getDbUnitsPerMicron]

proc width {name} {
  lassign [branch_window $name] early late
  return [expr {$late - $early}]
}

proc tree_buffers {name} {
  set nets {}
  foreach iterm [$::branch_roots($name) getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lappend nets [$iterm getNet]
    }
  }
  set result {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [string match clkbuf_* [$inst getName]]} {
        lappend result $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $result
}

proc centre_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc split_far_sinks {name} {
  set made 0
  foreach buffer [tree_buffers $name] {
    lassign [centre_xy $buffer] x y
    set output [[$buffer findITerm Y] getNet]
    set far {}
    foreach iterm [$output getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || [string match *BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [centre_xy $inst] sink_x sink_y
      if {abs($sink_x - $x) + abs($sink_y - $y) > $::far_limit} {
        lappend far $iterm
      }
    }
    if {![llength $far]} {
      continue
    }
    set far_x 0.0
    set far_y 0.0
    foreach iterm $far {
      lassign [centre_xy [$iterm getInst]] sink_x sink_y
      set far_x [expr {$far_x + $sink_x / [llength $far]}]
      set far_y [expr {$far_y + $sink_y / [llength $far]}]
    }
    set cell_name clkbuf_far_${::output}_[llength $::far_buffers]
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $cell_name]
    if {$inst eq "NULL"} {
      error "could not make $cell_name"
    }
    $inst setLocation [expr {round($far_x * $::dbu)}] [expr {round($far_y * $::dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${cell_name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect [[$buffer findITerm A] getNet]
    [$inst findITerm Y] connect $net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $net
    }
    lappend ::far_buffers [list $name [$buffer getName] $cell_name [llength $far]]
    incr made
  }
  return $made
}

proc centre {name} {
  set off [offset $name]
  for {set step 1} {abs($off) >= $::tolerance && $step <= 12} {incr step} {
    set current [tail_masters $name]
    set candidates {}
    set tail [lrange [dict get $::chains $name] 1 end]
    foreach index [lsearch -all $current *] {
      foreach master $::delay_buffers {
        if {$master ne [lindex $current $index] && [fits [lindex $tail $index] $master]} {
          lappend candidates [lreplace $current $index $index $master]
        }
      }
    }
    if {[llength $current]} {
      lappend candidates [lrange $current 0 end-1]
    }
    if {[llength $current] < 8} {
      foreach master $::delay_buffers {
        lappend candidates [concat $current $master]
      }
    }
    set best [list [expr {abs($off) - 0.2}] $current $off]
    foreach masters $candidates {
      change_chain $name $masters
      set trial [offset $name]
      if {abs($trial) < [lindex $best 0]} {
        set best [list [expr {abs($trial)}] $masters $trial]
      }
    }
    change_chain $name [lindex $best 1]

    # Root sizes move a branch by a few ps, finer than any chain cell.
    set root $::branch_roots($name)
    set root_master [[$root getMaster] getName]
    set best_root $root_master
    if {[string match BUF* $root_master]} {
      foreach master $::root_buffers {
        if {$master eq $root_master || ![fits $root $master]} {
          continue
        }
        resize $root $master
        set trial [offset $name]
        if {abs($trial) < [lindex $best 0]} {
          set best [list [expr {abs($trial)}] [lindex $best 1] $trial]
          set best_root $master
        }
      }
      resize $root $best_root
    }
    if {[lindex $best 1] eq $current && $best_root eq $root_master} {
      break
    }
    set off [lindex $best 2]
  }

  # Pairs
  # One change at a time can stop short: in run R17 taking out a chain cell
  # put a late branch 10.6 ps early and a smaller root 16.9 ps late, against
  # 9.3 ps late as it was, while the two together would centre it. A branch
  # still off is tried once more with every chain change and root size
  # together.
  set root $::branch_roots($name)
  if {abs($off) >= $::tolerance && [string match BUF* [[$root getMaster] getName]]} {
    set current [tail_masters $name]
    set root_master [[$root getMaster] getName]
    set best [list [expr {abs($off) - 0.2}] $current $root_master $off]
    set tail [lrange [dict get $::chains $name] 1 end]
    set candidates {}
    foreach index [lsearch -all $current *] {
      foreach master $::delay_buffers {
        if {$master ne [lindex $current $index] && [fits [lindex $tail $index] $master]} {
          lappend candidates [lreplace $current $index $index $master]
        }
      }
    }
    if {[llength $current]} {
      lappend candidates [lrange $current 0 end-1]
    }
    if {[llength $current] < 8} {
      foreach master $::delay_buffers {
        lappend candidates [concat $current $master]
      }
    }
    foreach masters $candidates {
      change_chain $name $masters
      foreach master $::root_buffers {
        if {![fits $root $master]} {
          continue
        }
        resize $root $master
        set trial [offset $name]
        if {abs($trial) < [lindex $best 0]} {
          set best [list [expr {abs($trial)}] $masters $master $trial]
        }
      }
    }
    change_chain $name [lindex $best 1]
    resize $root [lindex $best 2]
    set off [lindex $best 3]
  }
  return $off
}

# Only a branch with less than 3 ps of room is changed, so that every other
# clock arrival, and the data paths timed against it, stays as routed.
set added 0
dict for {name chain} $chains {
  if {[width $name] > $width_max} {
    set wide [width $name]
    set made [split_far_sinks $name]
    puts [format "%s: %.1f ps wide, %d far sink buffers, %.1f ps wide after" $name $wide $made [width $name]]
  }
  set off [offset $name]
  if {[margin $name] >= $room} {
    continue
  }
  if {![llength $chain]} {
    puts [format "%s is %.1f ps off and has no delay chain" $name $off]
    continue
  }
  puts [format "%s: %.1f ps off, %.1f ps after its chain changed" $name $off [centre $name]]
}

dict for {name cells} $aside {
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
}

set changes {}
dict for {name chain} $chains {
  set root $::branch_roots($name)
  set masters [concat [lmap inst [lrange $chain 1 end] {[$inst getMaster] getName}] "root [[$root getMaster] getName]"]
  set routed [concat [dict get $original $name] "root [dict get $routed_masters [$root getName]]"]
  if {$masters ne $routed} {
    dict set changes $name [list $routed $masters]
  }
}
global_connect
puts "branches changed: [dict size $changes], delay cells made: $added, far sink buffers made: [llength $far_buffers]"

set report [open $report_file a]
puts $report "\nchain changes (cells after the first)"
dict for {name change} $changes {
  lassign $change current masters
  puts $report [format "%-52s %s -> %s" $name \
    [join [lmap master $current {regsub {_ASAP7_75t_L} $master {}}] ,] \
    [join [lmap master $masters {regsub {_ASAP7_75t_L} $master {}}] ,]]
}
puts $report "\nfar sink buffers"
foreach far $far_buffers {
  lassign $far name buffer cell count
  puts $report [format "%-52s %s: %d sinks from %s" $name $cell $count $buffer]
}
close $report

# Legal places for new cells only, two sites clear of their neighbours as in
# the hold ECO. Resized cells keep theirs, since no size wider than the
# routed one is tried.
set new_cells [get_cells -quiet [list clock_delay_${output}_* clkbuf_far_${output}_*]]
if {[llength $new_cells]} {
  set_placement_padding -instances $new_cells -left 2 -right 2
}
detailed_placement
check_placement -verbose
unlock $placed

set rerouted [drop_changed_wires $before]
global_route -end_incremental
global_connect
if {[dict size $changes] || [llength $far_buffers]} {
  route_eco $output $rerouted
}
save_stage $output

# Extracted timing after the ECO
if {[dict size $changes] || [llength $far_buffers]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$output.spef
  read_spef $build/$output.spef
  read_constraints
} else {
  file copy -force $build/$input.spef $build/$output.spef
}
report_windows $report_file "\nafter the ECO ($output.spef)"
puts [exec cat $report_file]
