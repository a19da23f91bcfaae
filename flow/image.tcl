source flow/asap7.tcl
source $::env(FLOW_SETTINGS)
set build_dir $::env(FLOW_BUILD)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/4_detail_place.def

# The picture shows cells, macros and pins; the power grid would hide them.
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/$design.png
