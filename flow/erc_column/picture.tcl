# Column layout picture

read_db $::env(BUILD_DIR)/final.odb

# Hide the rails and straps
# They cover the whole column, so only cells, macros and the wires on M3 and M4 are drawn.
set options {}
foreach layer {M1 M2 M5 M6 V1 V2 V4 V5 V6} {
  lappend options -display_option [list Layers/$layer false]
}

# Write the picture
set picture $::env(BUILD_DIR)/final.png
save_image -width 600 {*}$options $picture.tmp.png
file rename -force $picture.tmp.png $picture
puts "picture: wrote $picture"
