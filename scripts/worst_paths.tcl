# Worst paths of the final database for a run's record, in one OpenSTA session
# of one corner: the kit's Liberty of that corner (the releases that sign-off
# reads), the extracted SPEF, and the project's constraints in one mode.
# Setup at SS, hold at FF; five endpoints, then the worst path stage by stage.
# Environment: PATHS_DB, PATHS_SPEF, PATHS_CORNER (SS or FF), PIF_MODE.
suppress_message STA 1212
foreach name {PATHS_DB PATHS_SPEF PATHS_CORNER PIF_MODE} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set releases [dict get {
  SS {AO 2* INVBUF 2* OA 2* SEQ 2* SIMPLE 2*}
  FF {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
} $::env(PATHS_CORNER)]
foreach vt {RVT LVT SLVT} {
  foreach {group release} $releases {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$::env(PATHS_CORNER)_nldm_${release}.lib*]]
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(PATHS_DB)
tee -quiet -variable spef_log [list read_spef $::env(PATHS_SPEF)]
if {[regexp {STA-1652} $spef_log]} {
  error "$::env(PATHS_SPEF) has nodes that match no pin"
}
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../flow/pif.sdc
set check [expr {$::env(PATHS_CORNER) eq "FF" ? "min" : "max"}]
puts "worst paths: $::env(PIF_MODE), $::env(PATHS_CORNER), [expr {$check eq "max" ? "setup" : "hold"}]"
report_checks -path_delay $check -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
report_checks -path_delay $check -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
