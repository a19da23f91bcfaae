source flow/asap7.tcl
source $::env(FLOW_SETTINGS)
set build_dir $::env(FLOW_BUILD)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
# The placed layout, or the DEF that IMAGE_DEF names.
if {[info exists ::env(IMAGE_DEF)]} {
  read_def $::env(IMAGE_DEF)
} else {
  read_def $build_dir/4_detail_place.def
}

# VIEW
# Cells, macros, pins and the keep-out are drawn; the supply wires and the taps
# would hide them. The view is set inside the viewer, which runs off screen.
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  if {[info exists ::env(IMAGE_DEF)]} {
    # On a routed layout the wires would hide the cells and macros.
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  set width 1600
  if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
  }
  set file $build_dir/$design.png
  if {[info exists ::env(IMAGE_FILE)]} {
    set file $::env(IMAGE_FILE)
  }
  save_image -width $width $file
}
gui::show $view false
