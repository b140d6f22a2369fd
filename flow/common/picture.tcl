read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(INPUT)

# The picture is drawn in the viewer's own session once the design is read.
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach layer [split $::env(PICTURE_LAYERS) ,] {
    gui::set_display_controls "Layers/$layer" visible true
  }
  foreach kind [split $::env(PICTURE_NETS) ,] {
    gui::set_display_controls "Nets/$kind" visible true
  }
  if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
    select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
  }
  save_image -width $::env(IMAGE_WIDTH) $::env(OUTPUT)
} false
