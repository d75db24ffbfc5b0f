# Hand-off views

set build    $::env(FLOW_BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set views    $build/views
file mkdir $views
suppress_message STA 1212

# The common session writes the abstract and the netlist, the func and shift
# sessions the constraints of their mode, and the slow and fast sessions each
# a timing model and its parasitics.
set session $::env(VIEW_SESSION)

# Libraries of the session's corner
# A session holds one corner only, since with several loaded the fast model
# gets the slow clock-to-output.
set corner [dict get {common SS func SS shift SS slow SS fast FF} $session]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $build/6_final.odb

# Abstract and netlist
if {$session eq "common"} {
  write_abstract_lef -bloat_occupied_layers $views/pif.lef
  write_verilog -remove_cells {TAPCELL_* FILLER*} $views/pif.v
}

# Parasitics
# The kit has one set of extraction rules, so both corners get the same
# extraction. They are read before the constraints, whose port budgets take
# their reference pin from the clock arrivals at that moment.
if {$session ne "common"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $views/pif_$session.spef
  write_spef $spef
  tee -quiet -variable spef_log [list read_spef $spef]
  if {[regexp {STA-1652} $spef_log]} {
    error "$spef has nodes that match no pin"
  }
}

# Constraints of one mode
# write_sdc resolves the port budgets to plain numbers and reference pins, so
# the written file stands alone on the netlist and its SPEF.
if {$session in {func shift}} {
  file delete $spef
  set ::clock_tree_built 1
  set ::env(PIF_MODE) $session
  read_sdc $::env(STAGE_SDC)
  write_sdc -no_timestamp $views/pif_$session.sdc
}

# Model constraints
# The model's constraints leave the clock ports undriven, because
# write_timing_model adds the driving cell's delay to every arc.
if {$session eq "func"} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set input [open $views/pif_func.sdc]
  set kept {}
  set dropped 0
  foreach line [split [read -nonewline $input] "\n"] {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
      incr dropped
    } else {
      lappend kept $line
    }
  }
  close $input
  if {$dropped != [llength $clock_ports]} {
    error "found $dropped driving cells for the clock ports $clock_ports"
  }
  set output [open $views/pif_model.sdc w]
  puts $output [join $kept "\n"]
  close $output
}

# Timing model
# The model is written in func, the mode the chip runs. Its scan ports keep
# their func budgets against core_clk, and scan_en, held low by case analysis,
# gets no arc.
if {$session ni {slow fast}} {
  exit
}
read_sdc $views/pif_model.sdc
set model $views/pif_$session.lib
write_timing_model -library_name pif_$session -cell_name pif $model
report_checks -path_delay min_max -format end -group_path_count 5 > $views/pif_$session.timing.rpt

# Supply pins
# write_timing_model lists the supplies as signal inputs, so an instance in
# a netlist without supply ports would leave them floating. They become the
# pg_pin groups of the kit's own libraries.
set input [open $model]
set text [read $input]
close $input
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "$model has no nom_voltage"
}
set voltage_maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set type [dict get {POWER primary_power GROUND primary_ground} [$bterm getSigType]]
  set name [$bterm getName]
  set level [expr {$type eq "primary_power" ? $voltage : 0}]
  append voltage_maps "  voltage_map ($name, $level);\n"
  set pattern "\n    pin\\(\"$name\"\\) \\{\[^\}\]*\\}\n"
  set group "\n    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }\n"
  if {[regsub $pattern $text $group text] != 1} {
    error "$model has no pin group for the supply $name"
  }
}
if {[regsub {\n(\s*nom_process\s*:)} $text "\n$voltage_maps\\1" text] != 1} {
  error "$model has no nom_process line to place the voltage maps before"
}
set output [open $model w]
puts -nonewline $output $text
close $output
