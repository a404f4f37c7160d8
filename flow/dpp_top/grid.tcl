# Top power grid

# TopMetal1 straps over the whole top, paired VDD and VSS, also the top's supply pins
set strap_width 2.20
set strap_spacing 2.20
set strap_pitch 75.60
set strap_offset 20.00

# Metal5 stripes across the SRAMs, to take up their upright Metal4 supply pins.
# The offset keeps every VDD stripe clear of the ends of the short periphery and array supply pins, in both
# the mirrored bank SRAMs and the upright table SRAM, so that no via is left out at a pin's end.
set stripe_width 2.40
set stripe_spacing 2.40
set stripe_pitch 20.00
set stripe_offset 7.00

# Join the SRAMs' supplies, the array supply with the periphery's
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

# Rails along the rows and straps over everything
define_pdn_grid -name top -voltage_domains Core -pins $supply_pin_layer
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset
add_pdn_connect -grid top -layers {Metal1 TopMetal1}

# SRAMs: Metal5 stripes over each, joined down to its pins and up to the straps
define_pdn_grid -name srams -macro -cells [list $bank_sram_master $table_sram_master] -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width $stripe_width -spacing $stripe_spacing -pitch $stripe_pitch \
    -offset $stripe_offset
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

# Tiles: their Metal5 supply pins meet the straps that cross them
define_pdn_grid -name tiles -macro -cells $tile_master -grid_over_boundary
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}
