# Settings of the top's layout stages

set design [flow_setting FLOW_DESIGN]
set out_dir [flow_setting FLOW_OUT_DIR]
set platform [flow_setting FLOW_PLATFORM]

# Masters
set tile_master ttd_tile
set sram_master fakeram_256x64
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# Floorplan targets, in um
set channel_limit 8.0
set west_margin 20.0
set east_margin 10.0
set north_margin 2.0
set strip_height 75.0
set core_margin 1.08
# The die is fixed: release 1.1's outline, inside the specification's
# 112,000 um2. The floorplan stops if the tile grid no longer fits in it.
set die_size {483.624 229.770}
set south_pin_layer M5
set west_pin_layer M4
set pin_depth 0.24
set element_share [expr {2.0 / 3.0}]
# Pins in each fence of pin registers along the south edge
set pins_per_fence 64

# Rows and taps
set tap_distance 25
set row_halo_x 1.08
set row_halo_y 1.08

# Routing layers
set signal_layers M2-M7

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_pair_spacing 0.5
set m7_strap_width 0.544
set m7_strap_pitch 10.24
# A VDD and a VSS strap every 5 um on M8 and M9, 1.1 um apart as the deck asks
# for wide metal. The first M8 strap lies on the core's lower edge, so that the
# rows at the south pins reach straps of both nets within 4 um of M5: with
# 10 um of pitch the rails there were 7.5 um of 0.12 um M5 from the nearest
# VSS strap, and dropped 3.3%.
set mesh_width 1.4
set mesh_pitch 5.0
set mesh_offset 0.0

# Scan: the top's own chains follow the tiles' five on the scan ports
set scan_chains {clk_core 4 ring_clk 1}
set scan_first_chain 5
set scan_column 2.0
set sync_pattern {*_sync.stage*}

# Placement
set place_density 0.55
set setup_margin 10
# Setup uncertainty of clk_core in the constraints, and the margin that
# placement adds at the tiles' clock pins (ps)
set core_setup_uncertainty 30
set tile_capture_margin 60

# Spares
# Sixteen islands of 17 cells for metal-only changes, eight columns by two
# rows over the strip between the pin register fences and the lower tiles,
# where the feeders' and lanes' logic stands. The cells are the tile's.
set spare_rows 2
set spare_columns 8
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_cells {
  sdfh  SDFHx1_ASAP7_75t_R  2 low
  nand2 NAND2x1_ASAP7_75t_R 2 high
  nor2  NOR2x1_ASAP7_75t_R  2 low
  inv   INVx1_ASAP7_75t_R   2 high
  aoi22 AOI22x1_ASAP7_75t_R 1 high
  oai22 OAI22x1_ASAP7_75t_R 1 low
  oa21  OA21x2_ASAP7_75t_R  1 low
  ao21  AO21x1_ASAP7_75t_R  1 high
  xor2  XOR2x2_ASAP7_75t_R  1 low
  buf   BUFx4_ASAP7_75t_R   2 high
}

# Long links
set repeater_min_length 150
set repeater_spacing 150
set repeater_cell BUFx12f_ASAP7_75t_R
set link_layers M4-M7
set medium_min_length 50
set sizing_rounds 4

# Clock tree
# The trunk runs on M6 and M7 from a root at the clk_core pin to one tap a
# column in the strip, under the SRAMs, and one in the middle channel. The
# trunk and the trees use LVT buffers, as the tiles' trees do: in RVT the
# insertion came out 639 ps on global routes, 44 ps over its limit.
set clock_layers M4-M7
set trunk_layers M6-M7
set clock_strip_height 20.0
set clock_feeds 1
set clock_root BUFx24_ASAP7_75t_L
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_tap_buffer BUFx16f_ASAP7_75t_L
set clock_tile_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_only_cells {*_ASAP7_75t_L}
set clock_cluster_size 20
# Each SRAM clock pin gets a buffer of its own beside the nearest leaf
set clock_macro_buffer BUFx8_ASAP7_75t_L
# Room left beside each trunk buffer in the middle channel (dbu)
set channel_window 1000
set clock_cluster_diameter 30
set cts_setup_margin 10
# Hold is repaired at both corners with this much in hand (ps), for the
# step from global routes to extracted wires, with these delay cells
set hold_margin 10
set hold_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}

# Routing
# Signal wires from M2 to M7 with the pins on M1, under the M8 and M9 mesh.
# The detailed route keeps to M2 and above too: its M1 wires between two vias
# on one pin widened the cell's M1 across a V0 (the deck's V0.M1.AUX.3).
set route_adjustment 0.25
set route_bottom M2
set route_top M7
set route_setup_margin 5
# Slew is repaired on global routes to 10% under the limits: the scan
# enable's fan-out buffers came out 3% over them on sign-off's extraction
set route_slew_margin 10
# and on extracted wires to 5% under them
set extracted_slew_margin 5
set route_cleanups 2

# Final
# The LVT clock buffers bring rows of their own implant, which take their own
# fillers
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
