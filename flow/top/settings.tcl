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
set south_pin_layer M5
set west_pin_layer M4
set pin_depth 0.24
set element_share [expr {2.0 / 3.0}]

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
set mesh_width 1.6
set mesh_pitch 10.0

# Placement
set place_density 0.55
set setup_margin 10
