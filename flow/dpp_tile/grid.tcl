# Tile power grid

# Upright Metal4 stripes within the channels, Metal5 straps across them as the supply pins
set stripe_width 1.80
set stripe_spacing 1.80
set stripe_pitch 50.0
set strap_width 2.40
set strap_spacing 2.40
set strap_pitch 50.0

# Find the core and the channels
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set pixels [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {xw_valid*}]]
set span [expr {$core_width / $pixels}]

# Space the upright stripes evenly within each channel, so that every channel sees the same grid
set per_channel [expr {int(ceil($span / $stripe_pitch))}]
set pitch_x [expr {floor($span / $per_channel / $site_width) * $site_width}]
set offset_x [expr {round(($pitch_x - 2 * $stripe_width - $stripe_spacing) / 2 / $site_width) * $site_width}]

# Space the straps evenly from the south edge of the core to the north
set straps [expr {int(ceil($core_height / $strap_pitch))}]
set pitch_y [expr {floor($core_height / $straps / $row_height) * $row_height}]
set offset_y [expr {round(($pitch_y - 2 * $strap_width - $strap_spacing) / 2 / 0.42) * 0.42}]

define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width $stripe_width -spacing $stripe_spacing -pitch $pitch_x -offset $offset_x
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -spacing $strap_spacing -pitch $pitch_y -offset $offset_y
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
puts [format "flow: grid of %d stripe pairs per channel at %.2f um and %d straps at %.2f um" $per_channel $pitch_x $straps $pitch_y]
