# Hold buffers of a routed database by class of the endpoints they serve, with hold slack at FF

proc stop {message} {
  puts "hold_buffer_classes: FAIL $message"
  exit 1
}

# Inputs
foreach name {HOLD_DB HOLD_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    stop "$name is not set or names no file"
  }
}
set mode func
if {[info exists ::env(HOLD_MODE)] && $::env(HOLD_MODE) ne ""} {
  set mode $::env(HOLD_MODE)
}
if {$mode ni {func shift}} {
  stop "HOLD_MODE is $mode, expected func or shift"
}

# Activity of the three power points
# Full load and idle are the gate-level simulations of the idle-power check,
# timed at SS as it does. The workload is the sign-off activity of the
# testbench workload, timed at TT as the sign-off power run does.
set points {
  full {SS HOLD_FULL_ACTIVITY}
  workload {TT HOLD_WORKLOAD_ACTIVITY}
  idle {SS HOLD_IDLE_ACTIVITY}
}
dict for {point setting} $points {
  set name [lindex $setting 1]
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    stop "$name is not set or names no file"
  }
}
set scope power_tb/dut
if {[info exists ::env(HOLD_ACTIVITY_SCOPE)] && $::env(HOLD_ACTIVITY_SCOPE) ne ""} {
  set scope $::env(HOLD_ACTIVITY_SCOPE)
}
set min_annotated 0.95

# Libraries of one corner
# A session holds one corner only, so hold is timed with the FF views alone
# and each power point gets a session of its own. The kit has two FF releases
# of SIMPLE, and the flow times with the twin of its SS file.
suppress_message STA 1212
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeregfile_64x64 fakeram7_64x256 fakeram7_256x32}

proc read_corner {corner} {
  set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach vt {RVT LVT SLVT} {
    foreach {group release} $releases {
      set found [glob -nocomplain $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
      if {[llength $found] != 1} {
        stop "no single $group $vt $corner Liberty file"
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach macro $::macros {
    read_liberty $::platform/lib/NLDM/$macro.lib
  }
}

proc read_parasitics {} {
  tee -quiet -variable spef_log [list read_spef $::env(HOLD_SPEF)]
  if {[regexp {STA-1652} $spef_log]} {
    stop "$::env(HOLD_SPEF) has nodes that match no pin"
  }
}

# Power session of one point
# It prints the standard-cell power of the session and that of every hold
# buffer, in W, for the FF session that started it.
if {[info exists ::env(HOLD_POWER_POINT)]} {
  set point $::env(HOLD_POWER_POINT)
  if {![dict exists $points $point]} {
    stop "HOLD_POWER_POINT is $point, expected one of [dict keys $points]"
  }
  lassign [dict get $points $point] corner name
  set activity $::env($name)
  read_corner $corner
  read_db $::env(HOLD_DB)

  # The idle-power check reads the SDC on ideal clocks ahead of the SPEF, and
  # the sign-off power run sets only the port drivers and loads, so each point
  # is timed as the figure it is compared with. The sign-off run also reads
  # its own copies of the macro views, with combinational clock-to-output
  # arcs, which puts the cells behind the macro outputs 37 uW higher at TT on
  # run R9 and leaves the hold buffers as they are.
  if {$corner eq "SS"} {
    set ::env(PIF_MODE) func
    read_sdc [file dirname [file normalize [info script]]]/../flow/pif.sdc
    read_parasitics
  } else {
    read_parasitics
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    set_load 4.0 [all_outputs]
  }

  switch -glob $activity {
    *.vcd {
      read_vcd -scope $scope $activity
    }
    *.saif {
      read_saif -scope $scope $activity
    }
    *.tcl {
      # The sign-off activity script fills ::so::activity and sets every pin
      # and port from it.
      namespace eval ::so {}
      source $activity
    }
    default {
      stop "$activity is no VCD, SAIF or sign-off activity script"
    }
  }

  # The session reads one file, so every annotated pin is its own.
  tee -quiet -variable annotation report_activity_annotation
  set annotated 0
  set unannotated 0
  foreach {line origin count} [regexp -all -inline -line {^(\w+)\s+(\d+)\s*$} $annotation] {
    if {$origin eq "unannotated"} {
      set unannotated $count
    } else {
      incr annotated $count
    }
  }
  set pins [expr {$annotated + $unannotated}]
  if {$pins == 0 || $annotated < $min_annotated * $pins} {
    stop "$activity annotates $annotated of $pins pins, below [expr {round($min_annotated * 100)}]%,\
      so it is no activity of this netlist (VCD and SAIF under $scope)"
  }
  puts "hold_power annotated $annotated $pins"

  set scene [sta::cmd_scene]
  set cells 0.0
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] ni $macros} {
      set cells [expr {$cells + [lindex [sta::instance_power $inst $scene] 3]}]
    }
  }
  puts "hold_power cells $cells"
  foreach inst [get_cells -regexp {(hold|eco_hold_)\d+}] {
    puts "hold_power [get_full_name $inst] [lindex [sta::instance_power $inst $scene] 3]"
  }
  exit 0
}

# Power sessions
# They run beside this one, on one thread each, until the FF timing starts.
set sessions {}
dict for {point setting} $points {
  set ::env(HOLD_POWER_POINT) $point
  set command [list [info nameofexecutable] -no_init -no_splash -threads 1 -exit [file normalize [info script]]]
  dict set sessions $point [open "|$command 2>@1"]
}
unset ::env(HOLD_POWER_POINT)

# FF libraries
read_corner FF

# Hold buffers
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set buffers {}
set kinds {hold 0 eco_hold_ 0}
foreach inst [$block getInsts] {
  if {[regexp {^(hold|eco_hold_)\d+$} [$inst getName] -> kind]} {
    lappend buffers $inst
    dict incr kinds $kind
  }
}
if {[llength $buffers] == 0} {
  stop "no hold buffer (hold<N> or eco_hold_<N>) in $::env(HOLD_DB)"
}

# Power of every hold buffer
set power {}
set annotation {}
dict for {point channel} $sessions {
  set output [read $channel]
  if {[catch {close $channel}]} {
    set lines [lsearch -all -inline -regexp [split $output \n] {FAIL|ERROR|Error}]
    if {![llength $lines]} {
      set lines [lrange [split [string trimright $output] \n] end-5 end]
    }
    stop "power session $point failed\n[join $lines \n]"
  }
  foreach {line name watts} [regexp -all -inline -line {^hold_power (\S+) (\S+)$} $output] {
    dict set power $point $name $watts
  }
  if {![regexp -line {^hold_power annotated (\d+) (\d+)$} $output -> annotated pins]} {
    stop "power session $point gave no annotation count"
  }
  dict set annotation $point "$annotated of $pins pins"
  if {![dict exists $power $point cells] || [dict get $power $point cells] <= 0} {
    stop "power session $point gave no standard-cell power"
  }
  foreach inst $buffers {
    set name [$inst getName]
    if {![dict exists $power $point $name] || ![string is double [dict get $power $point $name]]
        || [dict get $power $point $name] <= 0} {
      stop "power session $point gave no power for $name"
    }
  }
}

# Parasitics and constraints
# The SPEF goes first, since the port budgets take their reference pin from
# the clock arrivals when the SDC is read.
read_parasitics
set ::clock_tree_built 1
set ::env(PIF_MODE) $mode
read_sdc [file dirname [file normalize [info script]]]/../flow/pif.sdc
# The hold repairs ran with scan_en free, so the shift paths are timed
# together with the functional ones here as well.
unset_case_analysis [get_ports scan_en]

# Worst hold path of every endpoint
set worst {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    set endpoint [get_full_name $pin]
  } else {
    set endpoint [[sta::sta_to_db_pin $pin] getName]
  }
  dict set worst $endpoint [list [get_property $path startpoint] [get_property $path slack]]
}

# Endpoints reached from a net through combinational cells
set net_endpoints {}

proc endpoints {net} {
  set key [$net getName]
  if {[dict exists $::net_endpoints $key]} {
    return [dict get $::net_endpoints $key]
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found [$iterm getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[endpoints [$output getNet]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [$bterm getName]
    }
  }
  set found [lsort -unique $found]
  dict set ::net_endpoints $key $found
  return $found
}

# Clock region of a clock net: the regional gate above it, else ungated
# core_clk or pclk.
set net_region {}

proc region {net} {
  set key [$net getName]
  if {[dict exists $::net_region $key]} {
    return [dict get $::net_region $key]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    set result [expr {"pclk" in $ports ? "pclk" : "ungated"}]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_(lane0|lane1|table)_gate\.} [$inst getName] -> gate]} {
      set result $gate
    } else {
      set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
      if {$input eq "NULL"} {
        stop "clock net $key is driven by [$inst getName] ($master), which has no clock input"
      }
      set result [region [$input getNet]]
    }
  }
  dict set ::net_region $key $result
  return $result
}

proc clock_net {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    stop "[$inst getName] has no clock net"
  }
  return [$clock getNet]
}

# Class of an endpoint, from its worst hold path
# A scan hop crosses clock regions when the SI pin's flop and the flop that
# launches into it lie below different regional gates (lane 0, lane 1,
# tables), or one of them lies on the ungated core_clk tree or on pclk. Hops
# between two leaf nets of one region count as register to register.
set classes {
  rx "input ports rx_data, rx_valid"
  map "input ports map_data, map_valid"
  apb "input ports apb_*"
  port "other input ports"
  regfile "register to regfile input"
  table "register to table input"
  scan "scan hop across clock regions"
  register "other register to register"
  output "register to output port"
}

proc class {endpoint} {
  lassign [dict get $::worst $endpoint] start
  set start_name [get_full_name $start]
  if {[get_property $start is_port]} {
    foreach {class pattern} {rx {^rx_(data\[|valid$)} map {^map_(data\[|valid\[)} apb {^apb_}} {
      if {[regexp $pattern $start_name]} {
        return $class
      }
    }
    return port
  }
  set end_inst [$::block findInst [regsub {/[^/]*$} $endpoint ""]]
  if {$end_inst eq "NULL"} {
    return output
  }
  set end_master [[$end_inst getMaster] getName]
  if {[string match fakeregfile* $end_master]} {
    return regfile
  }
  if {[string match fakeram7* $end_master]} {
    return table
  }
  set start_inst [[sta::sta_to_db_pin $start] getInst]
  if {[string match */SI $endpoint]
      && [region [clock_net $start_inst]] ne [region [clock_net $end_inst]]} {
    return scan
  }
  return register
}

# Area and power of every hold buffer
set micron [$block getDbUnitsPerMicron]
set cost {}
foreach inst $buffers {
  set master [$inst getMaster]
  set figures [list area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]]
  foreach point [dict keys $points] {
    lappend figures $point [dict get $power $point [$inst getName]]
  }
  dict set cost [$inst getName] $figures
}

proc add_cost {class inst share} {
  dict for {key value} [dict get $::cost [$inst getName]] {
    if {![dict exists $::class_cost $class $key]} {
      dict set ::class_cost $class $key 0.0
    }
    dict set ::class_cost $class $key [expr {[dict get $::class_cost $class $key] + $share * $value}]
  }
}

# Buffers and endpoints by class
# A buffer that serves endpoints of several classes is split evenly between
# them, with its area and power.
set class_endpoints {}
set class_buffers {}
set class_cost {}
set unreached 0
set shared 0
foreach inst $buffers {
  add_cost total $inst 1.0
  set served {}
  foreach endpoint [endpoints [[$inst findITerm Y] getNet]] {
    if {![dict exists $worst $endpoint]} {
      dict lappend served none $endpoint
      continue
    }
    dict lappend served [class $endpoint] $endpoint
  }
  if {[dict size $served] == 0} {
    incr unreached
    continue
  }
  if {[dict size $served] > 1} {
    incr shared
  }
  dict for {class endpoints} $served {
    if {![dict exists $class_buffers $class]} {
      dict set class_buffers $class 0.0
    }
    dict set class_buffers $class [expr {[dict get $class_buffers $class] + 1.0 / [dict size $served]}]
    add_cost $class $inst [expr {1.0 / [dict size $served]}]
    foreach endpoint $endpoints {
      dict set class_endpoints $class $endpoint 1
    }
  }
}

# Report
puts "hold_buffer_classes $mode FF: [file tail $::env(HOLD_DB)], [file tail $::env(HOLD_SPEF)]"
puts "  hold buffers: [dict get $kinds hold] hold<N>, [dict get $kinds eco_hold_] eco_hold_<N>,\
  $shared split between classes, $unreached reaching no endpoint"
puts [format "  %-36s %9s %8s %8s %8s %8s" class endpoints buffers "worst" "median" "best"]
lappend classes none "no hold path"
set total_endpoints 0
foreach {class title} $classes {
  if {![dict exists $class_endpoints $class]} {
    continue
  }
  set endpoints [dict keys [dict get $class_endpoints $class]]
  set count [llength $endpoints]
  incr total_endpoints $count
  if {$class eq "none"} {
    set figures [format "%8s %8s %8s" - - -]
  } else {
    set slacks [lsort -real [lmap endpoint $endpoints {lindex [dict get $worst $endpoint] 1}]]
    set middle [expr {$count / 2}]
    set median [expr {$count % 2 ? [lindex $slacks $middle]
      : ([lindex $slacks $middle-1] + [lindex $slacks $middle]) / 2.0}]
    set figures [format "%8.1f %8.1f %8.1f" [lindex $slacks 0] $median [lindex $slacks end]]
  }
  puts [format "  %-36s %9d %8.1f %s" $title $count [dict get $class_buffers $class] $figures]
}
puts [format "  %-36s %9d %8d" total $total_endpoints [llength $buffers]]

# Cost by class
# Standard cells are the placed cells other than macros, fillers and taps.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {BLOCK CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
}
puts ""
puts "  hold buffer area (um2) and standard-cell power (uW)"
dict for {point setting} $points {
  lassign $setting corner name
  puts "  $point at $corner: [file tail $::env($name)], [dict get $annotation $point] annotated"
}
puts [format "  %-36s %8s %9s %10s %10s %10s" class buffers area full workload idle]
foreach {class title} $classes {
  if {![dict exists $class_cost $class]} {
    continue
  }
  set figures [dict get $class_cost $class]
  puts [format "  %-36s %8.1f %9.2f %10.3f %10.3f %10.3f" $title [dict get $class_buffers $class] \
    [dict get $figures area] {*}[lmap point [dict keys $points] {expr {[dict get $figures $point] * 1e6}}]]
}
set figures [dict get $class_cost total]
puts [format "  %-36s %8d %9.2f %10.3f %10.3f %10.3f" total [llength $buffers] [dict get $figures area] \
  {*}[lmap point [dict keys $points] {expr {[dict get $figures $point] * 1e6}}]]
puts [format "  %-36s %8s %9.2f %10.3f %10.3f %10.3f" "standard cells" - $cell_area \
  {*}[lmap point [dict keys $points] {expr {[dict get $power $point cells] * 1e6}}]]
puts [format "  %-36s %8s %8.1f%% %9.1f%% %9.1f%% %9.1f%%" "hold buffers' share" - \
  [expr {100.0 * [dict get $figures area] / $cell_area}] \
  {*}[lmap point [dict keys $points] {expr {100.0 * [dict get $figures $point] / [dict get $power $point cells]}}]]
