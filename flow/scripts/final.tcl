source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
load_stage 5_3_eco

# Filler
# Each Vt has its own filler, since a gap takes the implant of its neighbours.
# Decap cells are left out: placed after routing, they can break spacing to the wires.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose

global_connect
save_stage 6_final

# DEF and netlist
# Placement blockages are no mask data, and the GDS reader would stream them
# to a layer of their own, so they are taken out of the DEF only.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build/6_final.def
write_verilog -remove_cells {TAPCELL_* FILLER*} $build/6_final.v

# Extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_corner_spef $build/6_final.spef
report_stage final
report_corners final

# Layout picture
# Signal wires and macros, without supplies, cells and fill.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set image_area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area $::image_area -width 800 $::reports/6_final.png
} false
