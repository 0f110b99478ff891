# Netlist of a placed layout

source $::env(TECH_DIR)/tech.tcl

# Read the views and the layout
read_lef $tech_lef
foreach lef [concat $cell_lef $sram_lef $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Write it without physical-only cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
puts "netlist: $::env(NETLIST)"
