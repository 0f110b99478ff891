# Slice implementation settings

# Views
set macro_lefs $sram_lef
foreach view_corner {SS TT FF} {
  set macro_libs($view_corner) $sram_lib
}

# Floorplan
set place_site asap7sc7p5t
set die_width 190.08
set utilization_target 62.0
# Taps and the repair buffers of placement come on top of the synthesized area and the scan swap.
set placement_growth 0.05
set logic_band_min 42.0
set channel_min 14.0
set macro_halo 2.0
set tap_distance 25.0
set tap_cell TAPCELL_ASAP7_75t_R

# SRAM rows
set bank_pattern {bank[^0-9]*([0-9]+)}
set engine_sram_order {context bitmap staging}
set engine_slot 5
# Rows stand 0.288 um apart, six M4 tracks, because the lowest pin of a macro lies 48 nm above its edge, and
# with rows abutted the router can't reach it without breaking spacing to the obstruction of the macro below.
set sram_row_pitch 42.288

# Pins
set vertical_pin_layers {M3 M5}
set horizontal_pin_layers {M4 M6}
set middle_ports {clk}
set clock_layer M5
set pin_corner_margin 1.0
# Pins keep this far from the supply straps of their layer (um).
set strap_clearance 0.13
set pin_plan {
  {north 0 {$die_width} {
    {cell_* write_credit*}
    {engine_*}
    {pool_* free_count*}
    {link_* free_valid free_bank* free_entry*}
    {request_*}
    {clk rst_n scan_* slice_id* wake gate_override}
    {stream_enable start_sequence* timeout_cycles* release_sequence* lane_waiting}
    {event_*}
    {descriptor_*}
    {read_valid* read_bank* read_entry* bank_busy*}
    {read_resp_*}
  }}
}

# Power grid
set rail_layers {M1 M2}
set rail_width 0.018
set straps {
  {M5 0.12 0.072 5.4 0.300}
  {M6 0.288 0.096 5.4 0.513}
}
set connects {
  {M1 M2}
  {M2 M5}
  {M5 M6}
}
set macro_grids {
  {sram {fakeram.*} 2.0 M4 M5}
}

# Scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
# The slice has no asynchronous reset port: its reset arrives synchronized from the top.
set test_reset_ports {}
set test_reset_margin 0
set scan_chain_plan {clk {0 1 2 3}}
set scan_band 10.0
# Chains run in rows, along the logic band.
set scan_order rows
set sync_first_stage {*sync*stage1*}
set scan_excluded {}

# Placement
# Setup slack that placement keeps in hand for the clock tree, hold buffers and routed wires (ps).
# The margins of placement, the tree and global routing are 20 to 25 ps above what the slice's own timing needs,
# because the minimum period that the SS timing view states counts no clock skew in the slice's favour. With
# margins of 40, 30 and 25 ps the slice ended at +50.1 ps and its view stated 912.4 ps, over the 909 ps clock
# that the top checks it against; with 60, 55 and 45 ps it ended at +62.7 ps and the view stated 884.9 ps.
set place_setup_margin 60
# Global placement ends before setup repair, which has recovered up to 140 ps on the slice, so its slack
# lies further from the routed figure (ps).
set global_place_setup_margin 180
set place_density 0.60

# Clock tree
set clock_port clk
set clock_root_gate u_root_gate.u_icg
set clock_wire_layer M5
set sram_master_pattern {^fakeram}
set sram_clock_pin clk
# Setup slack that the stage keeps in hand for routing detours and coupling (ps).
set cts_setup_margin 55
# The tree stage ends before setup repair, which recovered up to 80 ps on the slice, so its slack lies
# further from the routed figure (ps).
set clock_tree_setup_margin 100
# Hold slack kept at the fast corner, which a slice read flat in the top can lose in part (ps).
set hold_margin 12
set routed_hold_margin 10
# Slew and load margin of the routed repair, in percent of the library's limits, for the gap between the flow's
# extraction and sign-off's (about 3% in wire capacitance on the slice).
set routed_slew_margin 5
# Setup slack that the routed ECO's repair keeps in hand. The slice ends about 50 ps above its clock, so none (ps).
set routed_setup_margin 0
# Buffer that the routed ECO puts between a port and logic that it meets unbuffered
set port_buffer_cell BUFx2_ASAP7_75t_R

# Routing
set clock_bottom_layer M4
# Setup slack that global routing keeps in hand for the detailed router's layers and vias (ps).
set global_route_setup_margin 45
set detailed_route_iterations 64
# The ECO's hold buffers and the fill still move the slack of the routed layout, by up to 5 ps at layout-2 (ps).
set detail_route_setup_margin 10
# Only the fill follows the ECO (ps).
set eco_setup_margin 5

# Finishing
set filler_cells {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}

# Picture
set picture_density 0
