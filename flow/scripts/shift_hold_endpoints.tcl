# Hold endpoints in shift, for the hold ECO
# A session of its own with the shift constraints only, on the ECO's input
# database and its extracted parasitics. scan_en is left free, as in every
# hold repair of the flow, so that the flops behind clock gates keep their
# clocks. Writes each endpoint within the ECO's threshold at FF with its
# slack in ps, a line each.
# Environment: SHIFT_STAGE (database name in the build folder, with its
# .spef beside it), SHIFT_THRESHOLD (ps), SHIFT_OUTPUT.
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
set ::env(STAGE_MODE) shift
load_stage $::env(SHIFT_STAGE)
read_corner_spef $build/$::env(SHIFT_STAGE).spef
unset_case_analysis [get_ports scan_en]
set output [open $::env(SHIFT_OUTPUT).new w]
set count 0
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $::env(SHIFT_THRESHOLD)] {
  puts $output [format "%s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  incr count
}
puts $output "end $count"
close $output
file rename -force $::env(SHIFT_OUTPUT).new $::env(SHIFT_OUTPUT)
puts "shift hold endpoints within $::env(SHIFT_THRESHOLD) ps at FF: $count"
