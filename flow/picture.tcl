# Layout picture

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/settings_$level.tcl

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lef $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros, pins and blockages without the supply grid
# Cells of a large die are drawn smaller than a pixel, so it is shown by its placement density instead.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {$picture_density} {
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}
save_image -width 1200 {*}$options $build/reports/layout.png
puts "picture: $build/reports/layout.png from [file tail $::env(PICTURE_DEF)]"
