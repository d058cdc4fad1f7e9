# Tile layout settings by stage

# Floorplan
# The core is sized for 52% once the flops carry scan and repair has added
# its share; repair_growth is that share on top of the scan netlist.
set core_utilization 0.52
set repair_growth 0.10
set aspect_ratio 1.5
set site asap7sc7p5t
set core_margin 1.08
set row_height 0.27
set site_width 0.054
# The die's width is a multiple of 0.432 um (eight sites, nine M5 pitches)
# and its height of the M4 pitch, so edges and pins sit on the track grid.
set width_step 0.432
set height_step 0.048
set pin_layer_vertical M5
set pin_layer_horizontal M4

# Pins
set edge_margin 1.08
set middle_spacing 4
set middle_gap 24

# Grid
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# Scan
set scan_share 1.0

# Placement
# Cells take about 47% of the core at global placement; a target density of
# 0.62 keeps local crowding low and leaves room for the tree and timing repair.
set place_density 0.62
set signal_layers M2-M6
set clock_layers M4-M6
