source [file dirname [info script]]/stage.tcl
load_stage 2_scan

# Pass-through stages
# Both stages lie on the straight line from an rx pin to its fec pin, so wire
# length alone leaves them anywhere along it. Each register is set in the strip
# of its own edge at the height of its pin, in the first free slot of that row,
# and held there while the rest is placed. The slots are 1.512 um apart and
# start 0.54 um in from the core edge, clear of the row's end tap.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set inset [expr {round(0.54 * $dbu)}]
set slot [expr {round(1.512 * $dbu)}]
set held {}
foreach {direction prefix} {west rx east fec} {
  set used {}
  foreach bterm [$block getBTerms] {
    if {![string match ${prefix}_* [$bterm getName]]} {
      continue
    }
    set port [get_ports [$bterm getName]]
    if {$direction eq "west"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    set pin [$bterm getBBox]
    set row [expr {(([$pin yMin] + [$pin yMax]) / 2 - [$core yMin]) / $row_height}]
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      set column 0
      while {[dict exists $used $row,$column]} {
        incr column
      }
      dict set used $row,$column 1
      set width [[$inst getMaster] getWidth]
      if {$direction eq "west"} {
        set x [expr {[$core xMin] + $inset + $column * $slot}]
      } else {
        set x [expr {[$core xMax] - $inset - $column * $slot - $width}]
      }
      $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
}
puts "pass-through registers held at their pins: [llength $held]"

# Training table staging register
# Each staging flop drives one write data pin of the training table through an
# inverter. Placed freely, the flops of a word spread around the table over up
# to 57 by 34 um, and their clock clusters with them. Each flop is set in the
# channel in front of the pins instead, as a slice with the cell that drives
# its D pin and the inverter to its table pin: the inverter at the table's
# halo, then the flop, then the D cell. The slices follow the pins' order,
# three to a row, in the rows around the middle of the pins, two sites apart.
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
      return [$other getInst]
    }
  }
  error "[[$iterm getInst] getName] [[$iterm getMTerm] getName] has no driving cell"
}

proc output_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend loads {*}[lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
    }
  }
  return $loads
}

set training {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set training $inst
  }
}
if {$training eq {}} {
  error "no training table found"
}
set slices {}
foreach flop [$block getInsts] {
  if {![string match u_tables.g_stage*.stage_data* [$flop getName]]} {
    continue
  }
  set data_cell [driver_of [$flop findITerm D]]
  if {[lmap load [output_loads $data_cell] {$load getInst}] ne [list $flop]} {
    error "the cell at the D pin of [$flop getName] drives other pins too"
  }
  set slice {}
  foreach load [output_loads $flop] {
    foreach pin [output_loads [$load getInst]] {
      if {[$pin getInst] eq $training} {
        lassign [$pin getAvgXY] found x y
        set slice [list $y [$load getInst] $flop $data_cell]
      }
    }
  }
  if {![llength $slice]} {
    error "[$flop getName] drives no training table pin through one cell"
  }
  lappend slices $slice
}
if {[llength $slices] == 0} {
  error "no training table staging flops found"
}
set slices [lsort -integer -index 0 $slices]
set pin_middle [expr {([lindex $slices 0 0] + [lindex $slices end 0]) / 2}]

set table_box [$training getBBox]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= [$table_box xMin] && [$box xMax] > [$table_box xMin] - 5 * $dbu
      && [$box yMin] >= [$table_box yMin] && [$box yMax] <= [$table_box yMax]} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -index 0 $rows]
set per_row 3
set count [expr {([llength $slices] + $per_row - 1) / $per_row}]
set middle 0
foreach entry $rows {
  if {[lindex $entry 0] + $row_height / 2 < $pin_middle} {
    incr middle
  }
}
set first [expr {max(0, min([llength $rows] - $count, $middle - $count / 2))}]
set rows [lrange $rows $first [expr {$first + $count - 1}]]
if {[llength $rows] < $count} {
  error "the channel in front of the training table has [llength $rows] rows, the staging register needs $count"
}

# Endcaps and taps already in those rows, as x ranges by row
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set gap [expr {2 * [[[lindex $rows 0 1] getSite] getWidth]}]
set index 0
foreach entry $rows {
  lassign $entry y row
  set x [[$row getBBox] xMax]
  set taken [expr {[dict exists $fixed $y] ? [dict get $fixed $y] : {}}]
  foreach slice [lrange $slices $index [expr {$index + $per_row - 1}]] {
    foreach inst [lrange $slice 1 end] {
      set width [[$inst getMaster] getWidth]
      set x [expr {$x - $width}]
      foreach range [lsort -integer -decreasing -index 0 $taken] {
        lassign $range west east
        if {$x < $east && $x + $width > $west} {
          set x [expr {min($x, $west - $width)}]
        }
      }
      if {$x < [[$row getBBox] xMin]} {
        error "no room for the staging register in [$row getName]"
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
    set x [expr {$x - $gap}]
  }
  incr index $per_row
}
puts "staging slices held in front of the training table: [llength $slices] in [llength $rows] rows"

global_placement -timing_driven -routability_driven -density 0.55

foreach inst $held {
  $inst setPlacementStatus PLACED
}

# New buffers need their supply pins joined.
global_connect

report_stage global_place 1
save_stage 3_gpl
