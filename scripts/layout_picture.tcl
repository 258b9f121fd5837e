# Small picture of a layout: reads DEF_FILE, writes IMAGE_FILE
# Runs in the open tool's GUI without a display. Any error ends the run, because the GUI
# would otherwise wait for a user.

if {[catch {
  set views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  foreach view {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70} {
    read_lef $views/$view.lef
  }
  foreach size {1024x64 512x64 256x64} {
    read_lef $views/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
  }
  read_def $::env(DEF_FILE)

  # Cells, macros and pads, without wires
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  # The window has no size without a display, so the area is given.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
  save_image -area $area -width 1000 $::env(IMAGE_FILE)
  if {![file exists $::env(IMAGE_FILE)]} {
    error "no picture written"
  }
} message]} {
  puts stderr $message
  exit 1
}
exit
