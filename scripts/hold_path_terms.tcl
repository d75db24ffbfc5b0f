# Hold paths at FF term by term, for the path with the median hold buffer count of each class

proc stop {message} {
  puts "hold_path_terms: FAIL $message"
  exit 1
}

# Inputs
foreach name {HOLD_DB HOLD_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    stop "$name is not set or names no file"
  }
}

# FF libraries
# The same views as the hold buffer classes, with the FF twin of the SS SIMPLE file.
suppress_message STA 1212
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set platform $::env(FLOW_HOME)/platforms/asap7
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {RVT LVT SLVT} {
  foreach {group release} $releases {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      stop "no single $group $vt FF Liberty file"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Database, parasitics and constraints
# The SPEF goes first, since the SDC takes the reference pin of the port
# budgets from the clock arrivals. scan_en is freed as in the hold buffer
# classes.
read_db $::env(HOLD_DB)
tee -quiet -variable spef_log [list read_spef $::env(HOLD_SPEF)]
if {[regexp {STA-1652} $spef_log]} {
  stop "$::env(HOLD_SPEF) has nodes that match no pin"
}
set ::clock_tree_built 1
set ::env(PIF_MODE) func
read_sdc [file dirname [file normalize [info script]]]/../flow/pif.sdc
unset_case_analysis [get_ports scan_en]

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Early or late arrival of a rising clock at a pin
proc clock_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    stop "no clock arrives at [get_full_name $pin]"
  }
  return [ps [$path arrival]]
}

# Reference pins of the port budgets
# The arrivals are read off the timing graph, so it is searched first.
sta::worst_slack_cmd min
puts "hold_path_terms func FF: [file tail $::env(HOLD_DB)], [file tail $::env(HOLD_SPEF)]"
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set pin $::clock_arrival::chosen($key)
  dict set references $clock $pin
  puts [format "  %s input and output delays from %s: %.1f ps early, %.1f ps late, mean of the registers %.1f ps" \
    $clock $label [clock_arrival $pin min] [clock_arrival $pin max] [mean_clock_arrival $clock]]
}

proc class {start end} {
  if {[get_property $start is_port]} {
    foreach {class pattern} {rx {^rx_data\[} map {^map_data\[}} {
      if {[regexp $pattern [get_full_name $start]]} {
        return $class
      }
    }
    return port
  }
  if {[get_property $end is_port]} {
    return output
  }
  set master [get_property [get_cells -of_objects $end] ref_name]
  if {$master eq "fakeregfile_64x64"} {
    return regfile
  }
  if {$master eq "fakeram7_64x256" && [regexp {/wd_in\[} [get_full_name $end]]} {
    return training
  }
  if {[string match fakeram7* $master]} {
    return table
  }
  return register
}

proc launching_clock {start} {
  return [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock"]
}

# Worst hold path of every endpoint with hold buffers
# The figures are copied out, since a later report can free the path ends.
set by_class {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  set buffers 0
  foreach point [get_property $path points] {
    if {[regexp {^(hold|eco_hold_)\d+/Y$} [get_full_name [get_property $point pin]]]} {
      incr buffers
    }
  }
  if {$buffers == 0} {
    continue
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set capture [ps [[$path target_clk_path] arrival]]
  dict lappend by_class [class $start $end] [dict create start $start end $end buffers $buffers \
    slack [ps [$path slack]] capture $capture capture_pin [[$path target_clk_path] pin] \
    uncertainty [expr {[ps [$path data_required_time]] - $capture - [ps [$path margin]]}]]
}

# Terms of one path
proc terms {path buffers} {
  set points [get_property $path points]
  set first [get_property [lindex $points 0] arrival]
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    set launch [clock_arrival [dict get $::references core_clk] min]
    set launch_label "reference pin clock (early)"
    set source_label "input delay"
    set driver [expr {[get_property [lindex $points 1] arrival] - $first}]
  } else {
    set launch [clock_arrival [launching_clock $start] min]
    set launch_label "launching clock (early)"
    set source_label "clock to output"
    set driver 0.0
  }
  set buffer_delay 0.0
  set previous {}
  foreach point $points {
    if {[regexp {^(hold|eco_hold_)\d+/Y$} [get_full_name [get_property $point pin]]] && $previous ne ""} {
      set buffer_delay [expr {$buffer_delay + [get_property $point arrival] - [get_property $previous arrival]}]
    }
    set previous $point
  }
  set capture [ps [[$path target_clk_path] arrival]]
  set arrival [ps [$path data_arrival_time]]
  set required [ps [$path data_required_time]]
  set margin [ps [$path margin]]
  set slack [ps [$path slack]]
  set lines [list $launch_label $launch $source_label [expr {$first - $launch}]]
  if {[get_property $start is_port]} {
    lappend lines "port driver and its wire" $driver
  }
  foreach {label value} [list {*}$lines \
    "hold buffers ($buffers, cell delay)" $buffer_delay \
    "other cells and wires" [expr {$arrival - $first - $driver - $buffer_delay}] \
    "data arrival" $arrival \
    "capturing clock (late)" $capture \
    "uncertainty less CRPR" [expr {$required - $capture - $margin}] \
    "library hold time" $margin \
    "data required" $required \
    "slack" $slack \
    "buffer delay needed for zero slack" [expr {$buffer_delay - $slack}]] {
    puts [format "  %-40s %8.1f" $label $value]
  }
}

# Median path of each class
# The median buffer count first, then the median slack among the paths with that count
set titles {
  rx "input port rx_data"
  map "input port map_data"
  training "register to training table data input"
  regfile "register to regfile input"
}
foreach {class title} $titles {
  if {![dict exists $by_class $class]} {
    stop "no $title path with a hold buffer"
  }
  set entries [dict get $by_class $class]
  set counts [lsort -integer [lmap entry $entries {dict get $entry buffers}]]
  set median [lindex $counts [expr {[llength $counts] / 2}]]
  set same [lsort -real -index 0 [lmap entry $entries {
    if {[dict get $entry buffers] != $median} continue
    list [dict get $entry slack] $entry
  }]]
  set entry [lindex $same [expr {[llength $same] / 2}] 1]
  set from [dict get $entry start]
  if {![get_property $from is_port]} {
    set from [launching_clock $from]
  }
  set to [dict get $entry end]
  puts ""
  puts "$title: [llength $entries] paths with hold buffers, median $median buffers,\
    [get_full_name [dict get $entry start]] to [get_full_name $to]"
  report_checks -path_delay min -from $from -to $to -format full_clock_expanded -fields {slew cap input_pins} -digits 1
  terms [lindex [find_timing_paths -path_delay min -from $from -to $to] 0] $median
}

# Launching clock against the macro clock
# Early launch less late capture at the macro clock pin, as hold sees them, and
# the same for the midpoints of the early and late arrivals. The uncertainty
# column is the hold uncertainty less the pessimism removed on the common clock
# path.
proc class_entries {class} {
  if {[dict exists $::by_class $class]} {
    return [dict get $::by_class $class]
  }
  return {}
}

proc spread {values} {
  set values [lsort -real $values]
  return [list [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}

proc midpoint {pin} {
  return [expr {([clock_arrival $pin min] + [clock_arrival $pin max]) / 2.0}]
}

set groups [list "register to regfile input" [class_entries regfile] \
  "register to table input" [concat [class_entries training] [class_entries table]]]
puts ""
puts "launching clock less macro clock, ps (min, median, max)"
puts [format "  %-28s %9s %26s %26s %12s" class endpoints "early less late" "midpoint less midpoint" uncertainty]
foreach {title entries} $groups {
  if {![llength $entries]} {
    stop "no $title path with a hold buffer"
  }
  set hold {}
  set nominal {}
  set uncertainties {}
  foreach entry $entries {
    set launch_pin [launching_clock [dict get $entry start]]
    lappend hold [expr {[clock_arrival $launch_pin min] - [dict get $entry capture]}]
    lappend nominal [expr {[midpoint $launch_pin] - [midpoint [dict get $entry capture_pin]]}]
    lappend uncertainties [dict get $entry uncertainty]
  }
  puts [format "  %-28s %9d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %12.1f" $title [llength $entries] \
    {*}[spread $hold] {*}[spread $nominal] [lindex [spread $uncertainties] 1]]
}
