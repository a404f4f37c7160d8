# Macro placement

source flow/scripts/open.tcl
set block [ord::get_db_block]

# Place the level's macros by its own plan, then refuse one left loose or out of the core
source flow/$level/macros.tcl
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        error "macros: [$inst getName] is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: [$inst getName] lies outside the core"
    }
}
puts "flow: macros placed"

write_db $env(OUT_DB)
