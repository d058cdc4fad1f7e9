# Tile layout settings by stage

# Floorplan
# The die is fixed: release 1.1's outline (107.568 x 72.384 um, 7,786 um2,
# inside the specification's 7,850 um2) with its core of 260 rows inside a
# margin of 1.08 um. The placed cells, spares included, may take at most 52%
# of the core; repair_growth is the share that repair adds to the scan
# netlist, which sets the least utilization the floorplan check expects.
set die_size {107.568 72.384}
set core_rows 260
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
# Four chains on clk_core and one on ring_clk, numbered from the south, each
# from its scan_in on the west edge to its scan_out on the east edge
set scan_chains {clk_core 4 ring_clk 1}
set scan_column 2.0
set sync_pattern {*_sync.stage*}

# Placement
# Cells take about 47% of the core at global placement; a target density of
# 0.62 keeps local crowding low and leaves room for the tree and timing repair.
set place_density 0.62
set signal_layers M2-M6
set clock_layers M4-M6

# Spares
# Twelve islands of 17 cells for metal-only changes, four columns by three
# rows over the core. Each entry gives a name, a master, a count and the tie
# cell that holds its inputs. The spare flops' inputs, the clock included,
# are held low to keep them off the chains and the clock tree.
set spare_rows 3
set spare_columns 4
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

# Clock tree
# A root of BUFx12 in LVT keeps the insertion delay low, which the top's own
# tree has to match at every tile. The tree builder sizes each buffer below
# it to its load from BUFx4 to BUFx12: with BUFx12 throughout, the clock
# buffers drew 1.58 mW of the tile's 14.69, and with the sizes 1.24 mW.
set clock_root BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
set cts_setup_margin 10
# Hold is repaired at the fast corner with this much in hand (ps), for the
# step from estimated to extracted wires and for the tile's place in the top.
set hold_margin 10

# Routing
# Global routes hold back a quarter of the tracks on every layer, as the
# platform does. The detailed route keeps to M2 and above as well: its M1
# wires between two vias on one pin widened the cell's M1 across a V0, which
# the deck's V0.M1.AUX.3 forbids.
set route_adjustment 0.25
set route_bottom M2
set route_top M6
set route_setup_margin 5
# Room between the supply vias on V1 and other V1 cuts (um), the deck's corner
# spacing for cuts without an M2 end cap
set supply_via_room 0.030

# Limits of the clock tree and the cell mix (measure.tcl)
# The top's tree and the tile's together stay within 595 ps, and the tile
# takes the smaller share.
set insertion_limit 250
set spread_limit 40
set hold_buffer_pattern hold*
set hold_area_limit 8
set slvt_limit 25

# Final
# Each threshold voltage has its own fillers, which the gaps beside its cells
# take.
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
