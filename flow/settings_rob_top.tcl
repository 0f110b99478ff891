# Top implementation settings

# Views
set slice_views $::env(BUILD_ROOT)/rob_slice/abstract
set macro_lefs [list $slice_views/rob_slice.lef]
foreach view_corner {SS TT FF} {
  set macro_libs($view_corner) [list $slice_views/rob_slice_$view_corner.lib]
}

# Floorplan
# Band and channel widths are multiples of 1.728 um, on the M3, M5, M7 and site grids at once, so that
# the slices' pins land on the top's tracks.
set place_site asap7sc7p5t
set slice_master rob_slice
set west_band 25.92
set east_band 25.92
set slice_channel 10.368
set spine_height 90.0
# The north pins stand over the middle column, where the slice leaves the top only M7, which runs north and
# south. A strip above the top row gives their wires room to step sideways onto a free track.
set north_strip 2.16
# East-west wires of the spine run on M2, counted at half its 25.9 tracks a micrometre because the spine's
# cells take much of it, M4 (20.8) and M6 (15.6), at 70% use.
set spine_tracks_per_um 49.4
set spine_track_use 0.70
set channel_min 14.0
# Band along each slice's pin edge that global placement leaves free (um)
set pin_edge_band 5.0
set macro_halo 2.0
set tap_distance 25.0
set tap_cell TAPCELL_ASAP7_75t_R

# Pins
set vertical_pin_layers {M7}
set horizontal_pin_layers {M4 M6}
set middle_ports {clk}
set clock_layer M7
set pin_corner_margin 1.0
# Pins keep this far from the supply straps of their layer (um).
set strap_clearance 0.13
# Ingress, read and descriptor pins stand at 0.15 um, centred on the spine, because their registers sit
# in the spine and the bands beside it. Spread over the whole edge, the corner pins lay 200 um from them.
set pin_plan {
  {west {$spine_middle - 0.075 * $pin_count} {$spine_middle + 0.075 * $pin_count} {
    {ingress0_*} {ingress1_*} {ingress2_*} {ingress3_*} {ingress4_*} {ingress5_*}
  }}
  {east {$spine_middle - 0.075 * $pin_count} {$spine_middle + 0.075 * $pin_count} {
    {descriptor0_*} {descriptor1_*} {descriptor2_*}
    {read0_*} {read1_*} {read2_*}
    {descriptor3_*} {descriptor4_*} {descriptor5_*}
  }}
  {north {$column_left(1)} {$column_left(1) + $slice_width} {
    {fabric_clk fabric_rst_n ahb_*}
    {clk rst_n}
    {scan_en test_mode scan_in* scan_out*}
  }}
}

# Power grid
# M7 straps cross the slices north and south and take a fifth of the M7 tracks. M8 and M9 carry power only.
# M5 straps in the spine and bands are twice as dense as in a slice, and M6 keeps the slice's pitch to
# leave the spine its east-west tracks. With 60 mW a slice, the top's cells at an input activity of 0.2 and
# every M9 strap a source, the static drop on the placed top stays under 1.1% at 99.9% of the cell pins
# (2.5% with M5, M7, M8 and M9 at twice these pitches). The worst, 2.5 to 2.8%, falls on a few XOR gates
# whose propagated activity lies far above a workload's, which sign-off's own activity will settle.
# The M6 to M7 and M8 to M9 cut pitches keep the stacked vias within the via spacing rules.
set rail_layers {M1 M2}
set rail_width 0.018
set straps {
  {M5 0.12 0.072 2.7 0.300}
  {M6 0.288 0.096 5.4 0.513}
  {M7 0.544 0.096 5.4 2.0}
  {M8 1.6 1.0 10.8 4.0}
  {M9 1.6 1.0 10.8 4.0}
}
set connects {
  {M1 M2}
  {M2 M5}
  {M5 M6}
  {M6 M7 0.078}
  {M7 M8}
  {M8 M9 0.114}
}
set macro_grids {
  {slice {rob_slice} 0.0 M6 M7 0.078}
}

# Clock tree
# The top has no root gate of its own. Its tree runs from the clock pin to the slices, whose timing views
# give the latency inside them, and to the gates of the spine and bands.
set clock_port clk
set clock_root_gate ""
set clock_wire_layer M5
set sram_master_pattern {^fakeram}
set sram_clock_pin clk
# Setup slack that the stage keeps in hand for routing detours and coupling (ps).
set cts_setup_margin 30
# The tree stage ends before setup repair, which recovered up to 80 ps on the slice, so its slack lies
# further from the routed figure (ps).
set clock_tree_setup_margin 100
set hold_margin 5
set routed_hold_margin 0
# Slew and load margin of the routed repair, in percent of the library's limits, for the gap between the flow's
# extraction and sign-off's (about 3% in wire capacitance on the slice).
set routed_slew_margin 5
# Setup slack that the routed ECO's repair keeps in hand, for its hold buffers and the wires that it routes again: with
# none, layout-7's top came out of the ECO at -0.5 ps and of the final extraction at -0.7 ps (ps).
set routed_setup_margin 5
# Buffer that the routed ECO puts between a port and logic that it meets unbuffered
set port_buffer_cell BUFx2_ASAP7_75t_R

# Routing
set clock_bottom_layer M4
# Setup slack that global routing keeps in hand for the detailed router's layers and vias (ps).
set global_route_setup_margin 25
# Extraction refuses a layout with a short, so the route runs until it is clean. With the pin edges kept clear,
# one netlist fell from 64,364 markers to 145 in eight iterations and to none in 23, in half an hour.
set detailed_route_iterations 64
# The ECO's hold buffers and the fill still move the slack of the routed layout, by up to 5 ps at layout-2 (ps).
set detail_route_setup_margin 10
# Only the fill follows the ECO (ps).
set eco_setup_margin 5

# Scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
# Asynchronous reset ports with their clocks, timed for removal in every hold repair as shift mode times them.
# Shift mode drives them from the tester and test mode's bypass takes them past the synchronizers, so sign-off
# checks removal at the synchronizers' flops, which the functional constraints leave unchecked.
set test_reset_ports {rst_n clk fabric_rst_n fabric_clk}
# The hold repair times them this much earlier than shift mode does, because routing moves their slack after
# the repair and the ECO repairs hold with these ports untimed (ps).
set test_reset_margin 20
set scan_chain_plan {clk {24 25 26 27 28} fabric_clk {29}}
set scan_band 10.0
# Chains run in columns, because rows beside the slices hold flops only in the two bands, 590 um apart.
set scan_order columns
set sync_first_stage {*sync*stage1*}
set scan_excluded {}

# Placement
# Setup slack that placement keeps in hand for the clock tree, hold buffers and routed wires (ps).
set place_setup_margin 40
# Global placement ends before setup repair, which has recovered up to 140 ps on the slice, so its slack
# lies further from the routed figure (ps).
set global_place_setup_margin 180
set place_density 0.60

# Finishing
# The bands and channels beside the slices hold few cells. Filled with the two filler widths alone (0.054 and
# 0.108 um), layout-8's top had 1,755,676 fill instances and a final database of 770 MB. Decap cells up to
# 1.188 um wide fill the long gaps with 274,620 instances (424 MB), and add decoupling to the grid. They are
# spacers like the fillers, with supply pins only, no timing view and no metal above M1.
set filler_cells {}
foreach filler_master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach filler_flavor {L R SL} {
    lappend filler_cells ${filler_master}_ASAP7_75t_$filler_flavor
  }
}

# Picture
set picture_density 1
