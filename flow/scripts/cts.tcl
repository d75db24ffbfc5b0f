source [file dirname [info script]]/stage.tcl
load_stage 3_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires and cells
# Clock nets are estimated on M5. Only LVT buffers build the tree, and the
# stage's cell list bars them everywhere else.
set_wire_rc -clock -layer M5
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set trunk_buffer BUFx16f_ASAP7_75t_L
set leaf_buffer BUFx12_ASAP7_75t_L
set macro_buffer BUFx24_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set trim_buffers {BUFx5_ASAP7_75t_L BUFx3_ASAP7_75t_L}
unset_dont_use [concat $tree_buffers $trim_buffers BUFx6f_ASAP7_75t_L]

# Targets
# Insertion delay is 280 ps or more early and 350 ps or less late at every
# flop and macro clock pin. Regional gates keep 15 ps of their 130 ps for the
# routed wires.
set insertion_min 280.0
set insertion_max 350.0
set gate_limit 115.0

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [microns $x] [microns $y]]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc distance {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend result $iterm
    }
  }
  return $result
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

proc is_gate {iterm} {
  return [string match ICG* [[[$iterm getInst] getMaster] getName]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc input_pin {name} {
  return [[$::block findInst $name] findITerm A]
}

# A point inside a macro or its halo moves out to the nearest edge of the
# halo, or to its north edge if asked. Clock wires may still cross the macros
# on M5 to M7.
set halo 2.0
proc clear_of_macros {x y {side nearest}} {
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set west [expr {[microns [$box xMin]] - $::halo - 0.5}]
    set east [expr {[microns [$box xMax]] + $::halo + 0.5}]
    set south [expr {[microns [$box yMin]] - $::halo - 0.5}]
    set north [expr {[microns [$box yMax]] + $::halo + 0.5}]
    if {$x <= $west || $x >= $east || $y <= $south || $y >= $north} {
      continue
    }
    set moves [list [expr {$north - $y}] [list $x $north]]
    if {$side eq "nearest"} {
      lappend moves [expr {$x - $west}] [list $west $y] [expr {$east - $x}] [list $east $y] \
        [expr {$y - $south}] [list $x $south]
    }
    lassign [lindex [lsort -real -stride 2 $moves] 1] x y
  }
  return [list $x $y]
}

proc place_at {inst x y {side nearest}} {
  lassign [clear_of_macros $x $y $side] x y
  set master [$inst getMaster]
  $inst setLocation \
    [expr {round($x * $::dbu) - [$master getWidth] / 2}] \
    [expr {round($y * $::dbu) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# A new buffer at (x, y) takes its input from net and drives a new net of its
# own name, which takes over the given loads.
proc add_buffer {name master x y net loads {side nearest}} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  place_at $inst $x $y $side
  set output [new_net ${name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $output
}

# Delay buffers go in front of a clock input pin, as a chain at the pin, so
# that each drives only the next one.
set delay_chains 0
proc add_delay {count iterm} {
  if {$count <= 0} {
    return {}
  }
  set name clock_delay_[incr ::delay_chains]
  lassign [pin_xy $iterm] x y
  set input [$iterm getNet]
  $iterm disconnect
  set chain {}
  for {set index 1} {$index <= $count} {incr index} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::delay_buffer] ${name}_$index]
    place_at $inst [expr {$x + 0.4 * $index}] $y
    [$inst findITerm A] connect $input
    set input [new_net ${name}_${index}_net]
    [$inst findITerm Y] connect $input
    lappend chain $inst
  }
  $iterm connect $input
  return $chain
}

proc find_gate {prefix} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match $prefix.* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one clock gate under $prefix, found [llength $found]"
  }
  return [lindex $found 0]
}

# Regions
# The lane and table gates are found by their RTL names. Macro clock pins are
# taken off their nets here and hung on the finished tree, since the tree
# builder would otherwise give them a macro tree of their own, clocked early.
set core_port [$block findBTerm core_clk]
set core_net [$core_port getNet]
set regional_gates {}
set macro_pins {}
foreach region {lane0 lane1 tables} prefix {u_lane0_gate u_lane1_gate u_table_gate} {
  set gate [find_gate $prefix]
  dict set regional_gates $region $gate
  set region_pins {}
  foreach iterm [loads [[$gate findITerm GCLK] getNet]] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend region_pins $iterm
      $iterm disconnect
    }
  }
  dict set macro_pins $region $region_pins
}
set regional_clock_pins [lmap gate [dict values $regional_gates] {$gate findITerm CLK}]

# Ungated groups
# Fine gates, the pass-through strips west and east of every macro, and the
# rest north and south of the middle.
set macro_west 1e9
set macro_east -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_west [expr {min($macro_west, [microns [[$inst getBBox] xMin]])}]
    set macro_east [expr {max($macro_east, [microns [[$inst getBBox] xMax]])}]
  }
}
set core [$block getCoreArea]
set core_south [microns [$core yMin]]
set core_height [microns [$core dy]]

set ungated {gates {} west {} east {} north {} south {}}
foreach iterm [loads $core_net] {
  if {$iterm in $regional_clock_pins} {
    continue
  }
  lassign [pin_xy $iterm] x y
  if {[is_gate $iterm]} {
    dict lappend ungated gates $iterm
  } elseif {$x < $macro_west} {
    dict lappend ungated west $iterm
  } elseif {$x > $macro_east} {
    dict lappend ungated east $iterm
  } elseif {$y >= $core_south + $core_height / 2} {
    dict lappend ungated north $iterm
  } else {
    dict lappend ungated south $iterm
  }
}

# Taps
# Lane gates at the centroids of their lanes' clock pins, the table gate
# between the two table clock pins, the ungated tap at the centroid of the fine
# gates among the scheduler and control registers.
foreach region {lane0 lane1} {
  set gate [dict get $regional_gates $region]
  set pins [concat [loads [[$gate findITerm GCLK] getNet]] [dict get $macro_pins $region]]
  dict set tap $region [centroid $pins]
}
dict set tap tables [centroid [dict get $macro_pins tables]]
dict set tap ungated [centroid [dict get $ungated gates]]
dict for {region gate} $regional_gates {
  place_at $gate {*}[dict get $tap $region]
}

# Trunk
# Root buffer under the port, split buffer on the line through the port at
# the height of the lane taps, or just north of the training table when that
# is in the way. The split drives the three regional gates and the ungated tap.
set port_x [microns [[$core_port getBBox] xCenter]]
set port_y [microns [[$core_port getBBox] yCenter]]
set lane_y [expr {([lindex [dict get $tap lane0] 1] + [lindex [dict get $tap lane1] 1]) / 2}]
set trunk_loads [concat $regional_clock_pins {*}[dict values $ungated]]
set root_net [add_buffer clock_root $trunk_buffer $port_x [expr {$port_y - 3.0}] $core_net $trunk_loads]
set split_net [add_buffer clock_split $trunk_buffer $port_x $lane_y $root_net $trunk_loads north]

# Branches below the taps
# Each branch has a root buffer at the centroid of its pins and is delayed on
# its own. The builder balances a compact branch to about 10 ps but a whole
# lane only to 30, so a lane buffer at the gate feeds one branch for each
# third of the core's height on either side of the lane's buffer column.
# A branch more than 60 um from its tap gets a repeater half way. A record
# holds the taps above the branch, its name and its net. The fine gates' own
# root is a tap for the gates' branches.
set branches {}
proc add_branch {taps name tap_net tap_location pins {master ""}} {
  if {$master eq ""} {
    set master $::trunk_buffer
  }
  set location [centroid $pins]
  set net $tap_net
  if {[distance $location $tap_location] > 60.0} {
    lassign $tap_location tap_x tap_y
    lassign $location x y
    set net [add_buffer ${name}_repeater $::trunk_buffer \
      [expr {($tap_x + $x) / 2}] [expr {($tap_y + $y) / 2}] $net $pins]
  }
  set net [add_buffer $name $master {*}$location $net $pins]
  if {![is_gate [lindex $pins 0]]} {
    lappend ::branches [list $taps $name $net]
  }
}

# Clusters
# A spread branch is split at the median of its longer side until each part
# holds 125 pins or fewer and spans 50 um or less, width plus height. The span
# limit holds at any size, and only a part of fewer than 16 pins is left whole,
# so that no branch root drives fewer than 8. A subtree that the builder
# stretches over a wider area comes out 20 to 25 ps wider than a compact one
# (run R3). Table staging clusters of 16 pins over 57 by 34 um were 50 to 63 ps
# wide at SS and left the window after routing in run R7. With 250 pins, lane
# 1's inner middle branch (182 sinks) grew from 58.2 to 68.7 ps wide in
# routing, which no chain can centre in the 70 ps window, and ended at
# 351.0 ps in run R11.
proc span {pins} {
  set xs [lmap pin $pins {lindex [pin_xy $pin] 0}]
  set ys [lmap pin $pins {lindex [pin_xy $pin] 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc clusters {pins} {
  lassign [span $pins] width height
  if {[llength $pins] < 16 || ([llength $pins] <= 125 && $width + $height <= 50.0)} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -command [list compare_along $axis] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 $half-1]] [clusters [lrange $sorted $half end]]]
}

proc compare_along {axis first second} {
  return [expr {[lindex [pin_xy $first] $axis] < [lindex [pin_xy $second] $axis] ? -1 : 1}]
}

proc add_branches {taps name tap_net tap_location pins} {
  set parts [clusters $pins]
  if {[llength $parts] == 1} {
    add_branch $taps $name $tap_net $tap_location $pins
    return
  }
  set index 0
  foreach part $parts {
    add_branch $taps ${name}_[incr index] $tap_net $tap_location $part
  }
}

# Column crossings
# The routed feed of a branch west of lane 0's column or east of lane 1's
# took the long way round the column's north end in run R3 (83 um for 41,
# 30 ps late). The outer branches of a lane now hang on one crossing buffer
# just outside the column, level with the gap between regfiles nearest the
# lane gate, so that the one net that crosses runs straight through the gap
# or over it.
proc nearer {target first second} {
  return [expr {abs($first - $target) < abs($second - $target) ? -1 : 1}]
}

proc column_gaps {west east} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[microns [$box xMax]] > $west && [microns [$box xMin]] < $east} {
      lappend boxes [list [microns [$box yMin]] [microns [$box yMax]]]
    }
  }
  set boxes [lsort -real -index 0 $boxes]
  set gaps {}
  foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
    lappend gaps [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
  }
  return $gaps
}

foreach region {lane0 lane1} {
  set output [[dict get $regional_gates $region] findITerm GCLK]
  set flops [loads [$output getNet]]
  set lane_net [add_buffer clock_$region $trunk_buffer {*}[pin_xy $output] [$output getNet] $flops]
  set parts {}
  foreach iterm $flops {
    lassign [pin_xy $iterm] x y
    set side [expr {$x < $macro_west || $x > $macro_east ? "outer" : "inner"}]
    set band [lindex {south middle north} [expr {min(2, int(3 * ($y - $core_south) / $core_height))}]]
    dict lappend parts ${side}_$band $iterm
  }

  set column_pins [dict get $macro_pins $region]
  set column_west [tcl::mathfunc::min {*}[lmap pin $column_pins {microns [[[$pin getInst] getBBox] xMin]}]]
  set column_east [tcl::mathfunc::max {*}[lmap pin $column_pins {microns [[[$pin getInst] getBBox] xMax]}]]
  lassign [pin_xy $output] gate_x gate_y
  set gap_y [lindex [lsort -real -command [list nearer $gate_y] [column_gaps $column_west $column_east]] 0]
  set outer_x [expr {$region eq "lane0" ? $column_west - $halo - 1.0 : $column_east + $halo + 1.0}]
  set outer_pins [concat {*}[lmap {part pins} $parts {expr {[string match outer_* $part] ? $pins : {}}}]]
  set outer_net [add_buffer clock_${region}_crossing $trunk_buffer $outer_x $gap_y $lane_net $outer_pins]

  dict for {part pins} $parts {
    if {[string match outer_* $part]} {
      add_branches [list core $region] clock_${region}_$part $outer_net [list $outer_x $gap_y] $pins
    } else {
      add_branches [list core $region] clock_${region}_$part $lane_net [pin_xy $output] $pins
    }
  }
}

set ungated_pins [concat {*}[dict values $ungated]]
set ungated_net [add_buffer clock_tap_ungated $trunk_buffer {*}[dict get $tap ungated] $split_net $ungated_pins]
dict for {group pins} $ungated {
  if {$group eq "gates"} {
    add_branch {core ungated} clock_ungated_$group $ungated_net [dict get $tap ungated] $pins
  } else {
    add_branches {core ungated} clock_ungated_$group $ungated_net [dict get $tap ungated] $pins
  }
}

# Spread gates
# A fine gate whose flops lie far apart drives one branch root for each
# cluster of them through a fanout buffer beside it.
# Driven by the gate alone, the long feeds came 40 ps late.
set split_gates {}
foreach iterm [dict get $ungated gates] {
  set gate [$iterm getInst]
  set output [$gate findITerm GCLK]
  set pins [loads [$output getNet]]
  if {[llength [clusters $pins]] > 1} {
    set name clock_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
    set fanout_net [add_buffer ${name}_fanout $trunk_buffer {*}[pin_xy $output] [$output getNet] $pins]
    add_branches {core ungated ungated_gates} $name $fanout_net [pin_xy $output] $pins
    lappend split_gates $gate
  }
}

# pclk
# The APB tree has a root buffer at its port and a tap at the centroid of its
# pins, with the flops and the fine gates on branches of their own.
set apb_port [$block findBTerm pclk]
set apb_pins [loads [$apb_port getNet]]
set apb_groups {gates {} flops {}}
foreach iterm $apb_pins {
  dict lappend apb_groups [expr {[is_gate $iterm] ? "gates" : "flops"}] $iterm
}
set apb_port_x [microns [[$apb_port getBBox] xCenter]]
set apb_port_y [microns [[$apb_port getBBox] yCenter]]
set apb_location [centroid $apb_pins]
set apb_root_net [add_buffer apb_clock_root $trunk_buffer [expr {$apb_port_x - 3.0}] $apb_port_y \
  [$apb_port getNet] $apb_pins]
set apb_tap_net [add_buffer apb_clock_tap $trunk_buffer {*}$apb_location $apb_root_net $apb_pins]
dict for {group pins} $apb_groups {
  add_branch apb apb_clock_$group $apb_tap_net $apb_location $pins
}

detailed_placement

# Subtrees
# Every branch net is named, the fine gates' outputs too, since a gated net
# that is not named gets no tree. Leaf buffers are BUFx12, with half the input
# load of a BUFx16f, and each branch point splits its pins evenly, so that
# sibling buffers drive like loads. Dummy loads are left out because the
# builder takes them from any Vt.
set fine_gates [lmap iterm [concat [dict get $ungated gates] [dict get $apb_groups gates]] {$iterm getInst}]
set tree_nets [lmap branch $branches {lindex $branch 2}]
foreach gate $fine_gates {
  if {$gate ni $split_gates} {
    lappend tree_nets [[$gate findITerm GCLK] getNet]
  }
}
clock_tree_synthesis -buf_list $tree_buffers -root_buf $trunk_buffer -sink_clustering_buffer $leaf_buffer \
  -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -clustering_unbalance_ratio 0.5

# Macro clock pins
# A regfile's two clock pins get a BUFx24 beside the macro, as a branch of
# their own under the lane buffer. The table gate drives a split buffer and
# one such buffer for each table macro, at equal distances.
proc macro_buffer_name {iterm} {
  return clock_[string map {. _} [[$iterm getInst] getName]]
}

foreach region {lane0 lane1} {
  set lane_buffer [$block findInst clock_$region]
  set pins_by_macro {}
  foreach pin [dict get $macro_pins $region] {
    dict lappend pins_by_macro [macro_buffer_name $pin] $pin
  }
  dict for {name pins} $pins_by_macro {
    add_branch [list core $region] $name [[$lane_buffer findITerm Y] getNet] \
      [pin_xy [$lane_buffer findITerm Y]] $pins $macro_buffer
  }
}
set table_gate [dict get $regional_gates tables]
set table_net [add_buffer clock_tables $trunk_buffer {*}[pin_xy [$table_gate findITerm GCLK]] \
  [[$table_gate findITerm GCLK] getNet] {}]
foreach pin [dict get $macro_pins tables] {
  add_buffer [macro_buffer_name $pin] $macro_buffer {*}[pin_xy $pin] $table_net [list $pin]
}
lappend branches [list {core tables} clock_tables $table_net]
foreach iterm [dict get $ungated gates] {
  set gate [$iterm getInst]
  if {$gate ni $split_gates} {
    lappend branches [list {core ungated ungated_gates} [$gate getName] [[$gate findITerm GCLK] getNet]]
  }
}
foreach iterm [dict get $apb_groups gates] {
  set gate [$iterm getInst]
  lappend branches [list {apb apb_gates} [$gate getName] [[$gate findITerm GCLK] getNet]]
}

# Balance
# Delay buffers make up what each branch lacks: on the trunk as far as the
# regional gates allow, at each tap as far as all its branches agree, then on
# each branch, in front of a fine gate's clock pin or a branch root buffer.
set ::clock_tree_built 1
read_constraints
detailed_placement

proc clock_sinks {net} {
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set reference [get_property $cell ref_name]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[string match BUF* $reference] || ([string match ICG* $reference]
        && [get_property $pin lib_pin_name] eq "CLK")} {
      lappend sinks {*}[clock_sinks [get_nets -of_objects $outputs]]
    } elseif {![string match ICG* $reference]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Earliest early and latest late arrival below a net, and the ratio of early
# to late arrivals, by which a delay also moves the early ones.
proc window {net} {
  set early {}
  set late {}
  foreach pin [clock_sinks [get_nets [$net getName]]] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathop::+ {*}$early] / [tcl::mathop::+ {*}$late]}]]
}

# Delay that leaves a branch as far above the lower limit as below the upper
proc shortfall {net} {
  lassign [window $net] early late ratio
  return [expr {($::insertion_min + $::insertion_max - $early - $late) / (1 + $ratio)}]
}

proc shortfalls {tap} {
  estimate_parasitics -placement
  set result {}
  foreach branch $::branches {
    if {$tap in [lindex $branch 0]} {
      lappend result [shortfall [lindex $branch 2]]
    }
  }
  return $result
}

proc delay_pin {branch} {
  set name [lindex $branch 1]
  set inst [$::block findInst $name]
  if {[is_buffer $inst]} {
    return [$inst findITerm A]
  }
  return [$inst findITerm CLK]
}

proc swap {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

proc settle {pin} {
  estimate_parasitics -placement
  return [arrival $pin]
}

# Steps
# The APB tap always needs a long delay. In a chain of three BUFx4 there, the
# third gives the delay of a BUFx4, the second, swapped for a BUFx5 or a
# BUFx3, the delays of the two faster cells inside a chain, and the third,
# swapped likewise, their delays at the end of a chain, where the cell's slew
# also sets the delay of the root buffer or gate that it drives.
set chain [add_delay 2 [input_pin apb_clock_tap]]
set before [settle apb_clock_tap/A]
lappend chain {*}[add_delay 1 [input_pin apb_clock_tap]]
set after [settle apb_clock_tap/A]
set step [expr {$after - $before}]
set cell_delays [dict create $delay_buffer $step]
set last_delays [dict create $delay_buffer $step]
foreach master $trim_buffers {
  foreach position {1 2} table {cell_delays last_delays} {
    swap [lindex $chain $position] $master
    dict set $table $master [expr {$step + [settle apb_clock_tap/A] - $after}]
    swap [lindex $chain $position] $delay_buffer
  }
}
dict for {master delay} $cell_delays {
  puts [format "%s in a delay chain: %.1f ps, %.1f ps at its end" $master $delay [dict get $last_delays $master]]
}

# Shared delays
# Whole BUFx4 steps, three fewer than the least that a branch below needs, so
# that every branch keeps a chain of two cells or more even when its
# neighbours' chains shift it. From there on the chains cover every delay in
# steps of 3 or 4 ps.
set gate_pins [lmap pin $regional_clock_pins {string cat [[$pin getInst] getName] /CLK}]
set gate_arrival [tcl::mathfunc::max {*}[lmap pin $gate_pins {arrival $pin}]]
set shared [tcl::mathfunc::min {*}[shortfalls core] [expr {$gate_limit - $gate_arrival}]]
add_delay [expr {int($shared / $step) - 3}] [input_pin clock_split]
foreach {tap buffer} {lane0 clock_lane0 lane1 clock_lane1 ungated clock_tap_ungated
    ungated_gates clock_ungated_gates apb apb_clock_tap apb_gates apb_clock_gates} {
  set shared [tcl::mathfunc::min {*}[shortfalls $tap]]
  add_delay [expr {int($shared / $step) - 3}] [input_pin $buffer]
}

# Branch delays
# Each branch gets the chain that comes nearest its need: BUFx4 cells, some of
# them swapped for a BUFx5 or a BUFx3.
proc chain_delay {masters} {
  if {![llength $masters]} {
    return 0.0
  }
  return [tcl::mathop::+ [dict get $::last_delays [lindex $masters end]] \
    {*}[lmap master [lrange $masters 0 end-1] {dict get $::cell_delays $master}]]
}

proc best_chain {need} {
  set cells [concat $::trim_buffers $::delay_buffer]
  set best {}
  set best_error [expr {abs($need)}]
  for {set count 1} {($count - 1) * [dict get $::cell_delays [lindex $cells 1]] <= $need} {incr count} {
    foreach last $cells {
      for {set fast 0} {$fast < $count} {incr fast} {
        for {set medium 0} {$fast + $medium < $count} {incr medium} {
          set masters [concat [lrepeat $fast [lindex $cells 1]] [lrepeat $medium [lindex $cells 0]] \
            [lrepeat [expr {$count - 1 - $fast - $medium}] $::delay_buffer] $last]
          set error [expr {abs([chain_delay $masters] - $need)}]
          if {$error < $best_error - 0.3} {
            set best $masters
            set best_error $error
          }
        }
      }
    }
  }
  return $best
}

# A delay buffer leaves its chain by handing its loads to its input net.
proc remove_delay {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach load [loads $output] {
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Every shortfall is measured before any chain changes, since a new chain
# drops the estimated wires of the net it joins, which may feed other
# branches. A cell's delay also depends on its neighbours and legalization
# moves cells, so the rounds go on, each on a legal placement, until every
# branch is within 2 ps of its middle or no chain changes.
set chains [lmap branch $branches {list}]
for {set round 1} {$round <= 8} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set needs [lmap branch $branches {shortfall [lindex $branch 2]}]
  set worst [lindex [lsort -real -decreasing -index 0 [lmap need $needs branch $branches {
    list [expr {abs($need)}] [lindex $branch 1]
  }]] 0]
  puts [format "balance round %d: worst shortfall %.1f ps at %s" $round {*}$worst]
  if {[lindex $worst 0] < 2.0 || $round == 8} {
    break
  }
  set changed 0
  set index -1
  foreach branch $branches shortfall $needs {
    incr index
    if {abs($shortfall) < 1.5} {
      continue
    }
    set chain [lindex $chains $index]
    set current [lmap inst $chain {[$inst getMaster] getName}]
    set masters [best_chain [expr {[chain_delay $current] + $shortfall}]]
    if {$masters eq $current} {
      continue
    }
    set changed 1
    while {[llength $chain] > [llength $masters]} {
      remove_delay [lindex $chain 0]
      set chain [lrange $chain 1 end]
    }
    lappend chain {*}[add_delay [expr {[llength $masters] - [llength $chain]}] [delay_pin $branch]]
    foreach inst $chain master $masters {
      swap $inst $master
    }
    lset chains $index $chain
  }
  if {!$changed} {
    break
  }
}

# Root sizes
# A branch whose chain cannot come within 1.5 ps of its middle, such as one
# that needs more than one delay cell and less than two, tries its root
# buffer in each size and keeps the best, which moves it by up to 4 ps either
# way.
set root_sizes {BUFx6f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx24_ASAP7_75t_L}
foreach branch $branches shortfall $needs {
  set root [$block findInst [lindex $branch 1]]
  if {abs($shortfall) < 1.5 || ![is_buffer $root]} {
    continue
  }
  set best [list [expr {abs($shortfall)}] [[$root getMaster] getName]]
  foreach master $root_sizes {
    swap $root $master
    estimate_parasitics -placement
    set error [expr {abs([shortfall [lindex $branch 2]])}]
    if {$error < [lindex $best 0]} {
      set best [list $error $master]
    }
  }
  swap $root [lindex $best 1]
  puts [format "%s root %s, %.1f ps off" [lindex $branch 1] {*}[lreverse $best]]
}
detailed_placement
estimate_parasitics -placement

# Report
# Late arrivals at the trunk cells and the regional gates, then each branch's
# delay cells and the earliest early and latest late arrival at its sinks.
set report [open $reports/cts.clock.rpt w]
puts $report [format "%-40s %14s %8s" "trunk cell or gate" "location (um)" "late ps"]
foreach pin [concat {clock_root/A clock_split/A clock_tap_ungated/A} $gate_pins \
    {clock_lane0/A clock_lane1/A clock_tables/A apb_clock_root/A apb_clock_tap/A}] {
  set inst [$block findInst [file dirname $pin]]
  puts $report [format "%-40s %6.1f, %6.1f %8.1f" $pin {*}[pin_xy [$inst findITerm [file tail $pin]]] [arrival $pin]]
}
puts $report ""
puts $report [format "%-40s %6s %6s %8s %8s" branch sinks delays "early" "late"]
foreach branch $branches chain $chains {
  lassign $branch taps name net
  lassign [window $net] early late
  puts $report [format "%-40s %6d %6d %8.1f %8.1f" $name \
    [llength [clock_sinks [get_nets [$net getName]]]] [llength $chain] $early $late]
}
close $report
puts [exec cat $reports/cts.clock.rpt]

global_connect
report_stage cts
save_stage 4_cts_tree
