source [file dirname [info script]]/stage.tcl
load_stage 3_gpl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Netlist tracing
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# The clock port behind a clock pin, and the pin's clock region, which is the
# regional gate that it hangs from (lane0, lane1, table) or else the port
proc clock_root {iterm} {
  set net [$iterm getNet]
  set region ""
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set root [[lindex $ports 0] getName]
      return [list $root [expr {$region eq "" ? $root : $region}]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {$region eq "" && [regexp {^u_(lane0|lane1|table)_gate\.} [$inst getName] -> gate]} {
      set region $gate
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      set inputs [signal_inputs $inst]
      if {[llength $inputs] != 1} {
        error "the clock of [[$iterm getInst] getName] passes through [$inst getName]"
      }
      set clock [lindex $inputs 0]
    }
    set net [$clock getNet]
  }
  error "the clock pin of [[$iterm getInst] getName] reaches no port"
}

# The register behind a pin through buffers and inverters, or nothing
proc source_register {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return [$inst getName]
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# The pins that an output reaches through buffers and inverters, a port as
# "port"
proc reached_pins {iterm} {
  set pins {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set outputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend outputs $pin
        }
      }
      if {[llength [signal_inputs $inst]] == 1 && [llength $outputs] == 1} {
        lappend nets [[lindex $outputs 0] getNet]
      } else {
        lappend pins $load
      }
    }
    if {[$net getBTermCount]} {
      lappend pins port
    }
  }
  return $pins
}

# Ties, buffers and inverters that are left driving nothing are removed, up to
# the first other cell.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {![string match {TIE*} [[$inst getMaster] getName]] && [llength [signal_inputs $inst]] != 1} {
      return
    }
    set inputs [signal_inputs $inst]
    set next [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops
# A scan flop is any cell with an SI pin. The reset synchronizers' flops have
# none and stay out. The scan stage leaves each SI on its own flop's QN, as a
# stand-in load, and that connection is undone here.
set flops {}
set clock_flops [dict create]
set region_flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    error "QN of $name is unconnected"
  }
  set scan_input [$inst findITerm SI]
  set stand_in [$scan_input getNet]
  if {$stand_in ne "NULL"} {
    if {[source_register $scan_input] ne $name} {
      error "SI of $name is on [$stand_in getName], which its own QN doesn't drive"
    }
    $scan_input disconnect
    remove_unloaded $stand_in
  }
  lappend flops $name
  lassign [clock_root [$inst findITerm CLK]] clock($name) region($name)
  set location($name) [center $inst]
  dict incr clock_flops $clock($name)
  dict incr region_flops $region($name)
}
puts "scan flops by clock: $clock_flops"
puts "scan flops by clock region: $region_flops"

# Synchronizers
# A first stage samples a register of the other clock and feeds one flop of its
# own, the second stage. Each pair stays together in its chain, so that no chain
# ends on a first stage and a first stage feeds nothing but its second stage.
# Held data that the other clock samples feeds logic, and is not paired.
set first_stages {}
foreach name $flops {
  set inst [$block findInst $name]
  set source [source_register [$inst findITerm D]]
  if {$source eq "" || [lindex [clock_root [[$block findInst $source] findITerm CLK]] 0] eq $clock($name)} {
    continue
  }
  set loads [reached_pins [$inst findITerm QN]]
  if {[llength $loads] != 1 || $loads eq "port"} {
    continue
  }
  set load [lindex $loads 0]
  set next [[$load getInst] getName]
  if {[[$load getMTerm] getName] eq "D" && [info exists clock($next)] && $clock($next) eq $clock($name)} {
    lappend first_stages $name
    set second_stage($name) $next
  }
}
puts "synchronizer first stages: [llength $first_stages]"

set items {}
set second_stages [lmap name $first_stages {set second_stage($name)}]
foreach name $first_stages {
  lappend items [list $name $second_stage($name)]
}
foreach name $flops {
  if {$name ni $first_stages && $name ni $second_stages} {
    lappend items [list $name]
  }
}

# Blocks
# The scan ports are timed on core_clk, the clock with most flops, so every
# chain starts and ends on it. The flops of each other clock form one block,
# which goes whole into one chain, between two lockup latches. Every other
# block is a single flop or synchronizer pair, and is grouped by clock region.
set main_clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_flops] 0]
set region_items [dict create]
set other_items [dict create]
foreach item $items {
  set first [lindex $item 0]
  if {$clock($first) eq $main_clock} {
    dict lappend region_items $region($first) $item
  } else {
    dict lappend other_items $clock($first) $item
  }
}

proc block_size {entry} {
  return [llength [concat {*}[lindex $entry 0]]]
}

proc centre {items} {
  set names [concat {*}$items]
  set x 0
  set y 0
  foreach name $names {
    incr x [lindex $::location($name) 0]
    incr y [lindex $::location($name) 1]
  }
  return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

# Path building
# An item is a flop or a synchronizer pair, and stands at its first flop.
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc point {item} {
  return $::location([lindex $item 0])
}

proc order_nearest {items start} {
  set points [lmap item $items {point $item}]
  set ordered {}
  while {[llength $items]} {
    set best 0
    set best_distance inf
    set index 0
    foreach candidate $points {
      set length [distance $candidate $start]
      if {$length < $best_distance} {
        set best_distance $length
        set best $index
      }
      incr index
    }
    lappend ordered [lindex $items $best]
    set start [lindex $points $best]
    set items [lreplace $items $best $best]
    set points [lreplace $points $best $best]
  }
  return $ordered
}

# Columns about sqrt(3 A / n) wide give the shortest serpentine through n
# evenly spread points in an area A. The count is kept even, so the path
# returns to the south edge.
proc order_serpentine {items} {
  set xs [lmap item $items {lindex [point $item] 0}]
  set ys [lmap item $items {lindex [point $item] 1}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set pitch [expr {sqrt(3.0 * $width * $height / [llength $items])}]
  set columns [expr {max(2, 2 * round($width / $pitch / 2))}]
  set left [tcl::mathfunc::min {*}$xs]
  set column_items [lrepeat $columns {}]
  foreach item $items x $xs y $ys {
    set column [expr {min($columns - 1, int(($x - $left) * $columns / $width))}]
    lset column_items $column [concat [lindex $column_items $column] [list [list $item $y]]]
  }
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index 1 [lindex $column_items $column]] {
      lappend ordered [lindex $entry 0]
    }
  }
  return $ordered
}

# Segment reversal between fixed ends, tried within a window of positions,
# until no reversal shortens the path
proc shorten {items start end {window 40}} {
  set points [concat [list $start] [lmap item $items {point $item}] [list $end]]
  set last [expr {[llength $points] - 2}]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $last} {incr i} {
      set a [lindex $points $i]
      set b [lindex $points $i+1]
      set ab [distance $a $b]
      for {set j [expr {$i + 2}]} {$j <= min($last, $i + $window)} {incr j} {
        set c [lindex $points $j]
        set d [lindex $points $j+1]
        if {[distance $a $c] + [distance $b $d] < $ab + [distance $c $d]} {
          set points [lreplace $points $i+1 $j {*}[lreverse [lrange $points $i+1 $j]]]
          set items [lreplace $items $i $j-1 {*}[lreverse [lrange $items $i $j-1]]]
          set b [lindex $points $i+1]
          set ab [distance $a $b]
          set improved 1
        }
      }
    }
  }
  return $items
}

# Sequence
# The regions of the main clock follow one another from west to east by their
# centre, and each runs in a serpentine of its own. A chain cut from this
# sequence then holds one region, or the end of one and the start of the next.
# A hop between regions has no lockup latch, since both ends are on the main
# clock, but the regional gates skew it and hold repair buffers it.
set region_order {}
dict for {key group} $region_items {
  lappend region_order [list $key [lindex [centre $group] 0]]
}
set sequence {}
foreach entry [lsort -integer -index 1 $region_order] {
  foreach item [order_serpentine [dict get $region_items [lindex $entry 0]]] {
    lappend sequence [list [list $item] {*}[point $item]]
  }
}

# Another clock's block goes in between the two neighbouring blocks nearest
# its centre, at a region change if there is one, so that its lockup hops stand
# in for a crossing.
dict for {root group} $other_items {
  set middle [centre $group]
  set gaps {}
  set changes {}
  for {set index 0} {$index < [llength $sequence] - 1} {incr index} {
    lappend gaps $index
    if {$region([lindex $sequence $index 0 0 0]) ne $region([lindex $sequence $index+1 0 0 0])} {
      lappend changes $index
    }
  }
  if {[llength $changes]} {
    set gaps $changes
  }
  set best 0
  set best_distance inf
  foreach index $gaps {
    set length [expr {[distance [lrange [lindex $sequence $index] 1 2] $middle]
      + [distance [lrange [lindex $sequence $index+1] 1 2] $middle]}]
    if {$length < $best_distance} {
      set best_distance $length
      set best $index
    }
  }
  set sequence [linsert $sequence $best+1 [list $group {*}$middle]]
}

# Chain shares
# The sequence is cut into one share a chain, and chain lengths differ by one
# flop at most. A block that would overrun a chain waits for the next one, and
# the blocks after it fill its place.
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set total [llength $flops]
set queue $sequence
set parts {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set target [expr {$total / $chains + ($chain < $total % $chains)}]
  set part {}
  set count 0
  while {$count < $target} {
    set index 0
    while {$index < [llength $queue] && [block_size [lindex $queue $index]] > $target - $count} {
      incr index
    }
    if {$index == [llength $queue]} {
      error "chain $chain can't be filled to $target flops"
    }
    lappend part [lindex $queue $index]
    incr count [block_size [lindex $queue $index]]
    set queue [lreplace $queue $index $index]
  }
  lappend parts $part
}

# Order in each chain
# Each region's share of a chain is one piece. A piece runs in a serpentine,
# whichever way round ends nearer the next piece, and is then shortened between
# its ends. The pieces go in the order that gives the least wire from scan input
# to scan output, which leaves the count of region crossings as it is.
proc order_piece {items start end} {
  set forward [order_serpentine $items]
  set backward [lreverse $forward]
  set forward_cost [expr {[distance $start [point [lindex $forward 0]]]
    + [distance [point [lindex $forward end]] $end]}]
  set backward_cost [expr {[distance $start [point [lindex $backward 0]]]
    + [distance [point [lindex $backward end]] $end]}]
  if {$backward_cost < $forward_cost} {
    set forward $backward
  }
  return [shorten $forward $start $end]
}

proc path_length {points} {
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    incr length [distance $from $to]
  }
  return $length
}

proc permutations {list} {
  if {[llength $list] < 2} {
    return [list $list]
  }
  set result {}
  foreach element $list {
    foreach rest [permutations [lsearch -all -inline -not -exact $list $element]] {
      lappend result [concat [list $element] $rest]
    }
  }
  return $result
}

set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set pieces [dict create]
  set others {}
  foreach entry [lindex $parts $chain] {
    set first [lindex $entry 0 0 0]
    if {$clock($first) eq $main_clock} {
      dict lappend pieces $region($first) {*}[lindex $entry 0]
    } else {
      lappend others $entry
    }
  }
  if {[llength [concat {*}[dict values $pieces]]] < 2} {
    error "chain $chain has too few $main_clock flops to start and end on"
  }
  set input [port_center "scan_in\[$chain\]"]
  set output [port_center "scan_out\[$chain\]"]
  set best_length inf
  foreach regions [permutations [dict keys $pieces]] {
    set candidate {}
    set start $input
    foreach key $regions next [lrange $regions 1 end] {
      set end [expr {$next eq "" ? $output : [centre [dict get $pieces $next]]}]
      set piece [order_piece [dict get $pieces $key] $start $end]
      lappend candidate {*}$piece
      set start [point [lindex $piece end]]
    }
    set length [path_length [concat [list $input] [lmap item $candidate {point $item}] [list $output]]]
    if {$length < $best_length} {
      set best_length $length
      set sequence $candidate
    }
  }

  # Another clock's block goes in where it adds the least wire, at a region
  # change if the chain has one, so that it adds one crossing rather than two.
  # It is ordered by nearest neighbour from there and shortened.
  foreach entry $others {
    lassign $entry group x y
    set gaps {}
    set changes {}
    for {set index 0} {$index < [llength $sequence] - 1} {incr index} {
      lappend gaps $index
      if {$region([lindex $sequence $index end]) ne $region([lindex $sequence $index+1 0])} {
        lappend changes $index
      }
    }
    if {[llength $changes]} {
      set gaps $changes
    }
    set best 0
    set best_cost inf
    foreach index $gaps {
      set before [point [lindex $sequence $index]]
      set after [point [lindex $sequence $index+1]]
      set cost [expr {[distance $before [list $x $y]] + [distance [list $x $y] $after] - [distance $before $after]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $index
      }
    }
    set before [point [lindex $sequence $best]]
    set after [point [lindex $sequence $best+1]]
    set inserted [shorten [order_nearest $group $before] $before $after]
    set sequence [linsert $sequence $best+1 {*}$inserted]
  }
  lappend order [concat {*}$sequence]
}

# Stitching
# SI of each flop takes the net of the QN before it. Where the clock tree
# changes, a transparent-low latch on the launching flop's clock net holds the
# bit for the half period after the launching edge. It is placed on top of the
# launching flop and legalized by detailed placement.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set lockups {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $previous
  }
  set launch ""
  foreach name [lindex $order $chain] {
    set inst [$block findInst $name]
    if {$launch ne "" && $clock($launch) ne $clock($name)} {
      set launch_inst [$block findInst $launch]
      set latch_name scan_lockup_${chain}_[llength [lsearch -all -index 0 $lockups $chain]]
      set latch [odb::dbInst_create $block $lockup_master $latch_name]
      [$latch findITerm CLK] connect [[$launch_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block ${latch_name}_q]
      [$latch findITerm Q] connect $previous
      $latch setOrient [$launch_inst getOrient]
      $latch setLocation {*}[$launch_inst getLocation]
      $latch setPlacementStatus PLACED
      lappend lockups [list $chain $latch_name $launch $name]
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    set launch $name
  }

  # Port buffer
  # The chain ends on a buffer that drives scan_out alone: at the port, or
  # beside the last flop when its output has other loads, which then keep a
  # short net. It is made here, before any timing or routing state exists:
  # made after the global route (by the database or by insert_buffer), it
  # stopped the timer, the router's buffering or the parasitics estimate in
  # trials of the global route stage on run R11's tree database.
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set constant [$output_port getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] port_buffer_scan_out_${chain}_out]
  set core [$block getCoreArea]
  lassign [port_center "scan_out\[$chain\]"] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  if {[$previous getITermCount] > 1} {
    lassign [[$block findInst $launch] getLocation] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block port_buffer_scan_out_${chain}_net_out]
  [$buffer findITerm Y] connect $port_net
  $output_port connect $port_net
  if {$constant ne "NULL"} {
    remove_unloaded $constant
  }
}
global_connect

# Checks
set lengths [lmap names $order {llength $names}]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "chain lengths $lengths differ by more than one"
}
foreach names $order {
  if {$clock([lindex $names 0]) ne $main_clock || $clock([lindex $names end]) ne $main_clock} {
    error "a chain starts or ends off $main_clock"
  }
  if {[lindex $names end] in $first_stages} {
    error "a chain ends on the synchronizer stage [lindex $names end]"
  }
}
if {[llength $lockups] != 2 * [dict size $other_items]} {
  error "[llength $lockups] lockup latches for [dict size $other_items] other clocks"
}
foreach name $flops {
  if {[[[$block findInst $name] findITerm SI] getNet] eq "NULL"} {
    error "SI of $name is still open"
  }
}

# Chain description
# Each chain from its scan input, one flop or latch a line with its clock. The
# shift simulation reads it.
set description [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set names [lindex $order $chain]
  puts $description "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $names]"
  foreach name $names {
    foreach entry [lsearch -all -inline -index 3 -exact $lockups $name] {
      puts $description "lockup [lindex $entry 1] $clock([lindex $entry 2])"
    }
    puts $description "flop $name $clock($name)"
  }
}
close $description

# Report
# A crossing is a hop between flops of two clock regions, the lockup hops
# included.
set report [open $reports/scan_chains.rpt w]
puts $report "scan flops $total in $chains chains, lockup latches [llength $lockups]"
puts $report "scan flops by clock region: [join [lmap {key count} $region_flops {list $key $count}] {, }]"
puts $report ""
puts $report [format "%-5s %6s %7s %9s %8s  %-44s %s" chain length lockups crossings wire_um first last]
set crossings {}
set total_wire 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set names [lindex $order $chain]
  foreach launch [lrange $names 0 end-1] capture [lrange $names 1 end] {
    if {$region($launch) ne $region($capture)} {
      lappend crossings [list $chain $launch $capture]
    }
  }
  set points [concat [list [port_center "scan_in\[$chain\]"]] \
    [lmap name $names {set location($name)}] [list [port_center "scan_out\[$chain\]"]]]
  set wire [path_length $points]
  incr total_wire $wire
  puts $report [format "%-5d %6d %7d %9d %8.1f  %-44s %s" $chain [llength $names] \
    [llength [lsearch -all -index 0 $lockups $chain]] [llength [lsearch -all -index 0 $crossings $chain]] \
    [expr {double($wire) / $dbu}] [lindex $names 0] [lindex $names end]]
}
puts $report [format "%-5s %6d %7d %9d %8.1f" total $total [llength $lockups] [llength $crossings] \
  [expr {double($total_wire) / $dbu}]]

puts $report ""
puts $report "region crossings"
foreach entry $crossings {
  lassign $entry chain launch capture
  puts $report "  chain $chain: $launch ($region($launch)) to $capture ($region($capture))"
}

puts $report ""
puts $report "lockup latches (clocked by the launching flop)"
foreach entry $lockups {
  lassign $entry chain latch launch capture
  puts $report "  chain $chain $latch: $launch ($clock($launch)) to $capture ($clock($capture))"
}

puts $report ""
puts $report "synchronizer pairs kept together"
foreach name $first_stages {
  puts $report "  $name ($clock($name)) then $second_stage($name)"
}

puts $report ""
puts $report "registers left out"
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst findITerm SI] eq "NULL"} {
    puts $report "  [$inst getName] [[$inst getMaster] getName]"
  }
}
close $report
puts [exec cat $reports/scan_chains.rpt]

# The lockup exceptions in the constraints match latches by cell, so the
# constraints are read again now that the latches exist.
read_constraints
report_stage scan_stitch 1
save_stage 3_scan_chains
