# Top layout picture

set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_db $::env(BUILD_DIR)/$stage.odb

# Hide the supply rails, straps and mesh
# They cover the whole die, so only cells, macros, columns and pins are drawn.
set options {}
foreach layer {M1 M2 M5 M6 M7 M8 M9 V1 V2 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}

# Write the picture
set picture $::env(BUILD_DIR)/$stage.png
set width 2400
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $picture.tmp.png
file rename -force $picture.tmp.png $picture
puts "picture: wrote $picture"
