# Top report settings

# The top has no loop of its own; the pole loops are the tile's
set loops {}

# Report utilization by the specification's definition: the top's own cells over the L-shaped core, which is
# the core less the notch, less the footprints of the tiles and SRAMs
set core [$block getCoreArea]
set free_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        set free_area [expr {$free_area - [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
    }
}
set own_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
    if {[$master isBlock]} {
        set free_area [expr {$free_area - $area}]
    } elseif {![$master isFiller] && [$inst isPlaced]} {
        set own_area [expr {$own_area + $area}]
    }
}
puts [format "flow: top utilization %.1f%% (%.0f um2 of cells over %.0f um2 of L-shaped core less macros)" \
    [expr {100.0 * $own_area / $free_area}] $own_area $free_area]
