source [file join [file dirname [info script]] common.tcl]

set stage $::env(IMAGE_STAGE)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def [file join $build_dir $stage $design.def]

# VIEW
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/*" visible false
foreach layer {M5 M6} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true

save_image -resolution 0.05 [file join $build_dir $stage $design.png]
