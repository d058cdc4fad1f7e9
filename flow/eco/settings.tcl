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
