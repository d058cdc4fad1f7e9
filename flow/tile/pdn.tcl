# Tile taps and power grid: M1 rails, M5 and M6 straps, M6 as the block's pins

source flow/common/setup.tcl
source flow/tile/settings.tcl

open_stage

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# Supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid
# The top joins the tile from M7 onto the M6 straps, which are the pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage
