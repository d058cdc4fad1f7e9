# Settings of the metal-only change of release 1.3

# Masks from V4 up stay as release 1.2 drew them, so changed nets keep to M2-M4
set held_layers {M5 M6 M7 M8 M9}
set held_level 5
set eco_bottom M2
set eco_top M4

set core_clock clk_core

# Longest wire, in dbu, that a weak cell of the function drives into a spare
# within the slew limit; release 1.2's running inverter missed it over 120 um
set single_drive_reach 60000

# Windows of the ECO's own DRC, as long as the kit's deck takes in about a
# minute
set drc_window 10.0

# Keepouts of the scratch route, in um, each from a marker that only the ECO's
# clip had in the ECO's own DRC. The router does not know the deck's minimum
# parallel run of M4 on adjacent tracks (M4.S.5, 44 nm): its first route ran
# _10125_ on M4 at y 6.348 from x 211.090, 30 nm beside the end of a held M4
# wire at y 6.300.
set route_keepouts {
  {M4 211.000 6.324 211.200 6.372}
}
