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
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/reports/layout.png
puts "picture: $build/reports/layout.png from [file tail $::env(PICTURE_DEF)]"
