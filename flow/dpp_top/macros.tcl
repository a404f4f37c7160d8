# Top macro placement

# The SRAMs' NWell runs along their edges, and a row's last cell reaches 0.24 um past its end, so rows stop
# 2.40 um short of a macro to keep 1.8 um of PWell between the two wells (rule NW.b1)
set macro_halo_x 2.40
set macro_halo_y 3.78
set row_min_width 4.80

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# Instances of a master whose names match a pattern, in the order of their names
proc instances_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }
}

proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "flow: %s %s at %.2f %.2f to %.2f %.2f" [$inst getName] $orientation \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Find the macros
set tiles [instances_of $tile_master {^u_tile\d+$}]
set bank_srams [instances_of $bank_sram_master {^u_bank\d+[./]}]
set table_srams [instances_of $table_sram_master {^u_cal_table[./]}]
if {[llength $tiles] != 4 || [llength $bank_srams] != 4 || [llength $table_srams] != 1} {
    error "macros: expected 4 tiles, 4 bank SRAMs and 1 table SRAM, found [llength $tiles], [llength $bank_srams], [llength $table_srams]"
}

# Tiles in one row west to east, all in the same orientation, below the feeder band and the control band whose
# rows the floorplan chose
set control_rows [odb::dbIntProperty_find $block control_rows]
if {$control_rows eq "NULL"} {
    error "macros: the floorplan left no row count of the control band"
}
set control_height [expr {[$control_rows getValue] * $row_height}]
set notch_y [expr {$core_y1 - $control_height}]
set tile_y [expr {$notch_y - $feeder_height - $tile_rows * $row_height}]
foreach inst $tiles column {0 1 2 3} {
    set x [expr {$core_x0 + $edge_strip + $column * ($tile_width + $channel_width)}]
    place_fixed $inst $x $tile_y R0
}

# Bank SRAMs on the south edge, mirrored so that their pins face the bank logic.
# Pairs 0-1 and 2-3 are pushed to the west and east edges to open the readout gap in the middle.
set sram_x [list \
    $core_x0 \
    [expr {$core_x0 + $bank_sram_width + $sram_pair_gap}] \
    [expr {$core_x1 - 2 * $bank_sram_width - $sram_pair_gap}] \
    [expr {$core_x1 - $bank_sram_width}]]
foreach inst $bank_srams x $sram_x {
    place_fixed $inst $x $core_y0 MX
}
set readout_gap [list [expr {[lindex $sram_x 1] + $bank_sram_width}] [lindex $sram_x 2]]

# Table SRAM in the control region's north-east corner against the notch, pins facing south
set notch_x [expr {$core_x0 + $control_width}]
set table_sram [lindex $table_srams 0]
place_fixed $table_sram [expr {$notch_x - $table_sram_width}] [expr {$core_y1 - $table_sram_height}] R0

# Shorten the rows that run into the notch, then cut rows around every macro
set notch_dbu_x [ord::microns_to_dbu $notch_x]
set notch_dbu_y [ord::microns_to_dbu $notch_y]
set site_dbu [ord::microns_to_dbu $site_width]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $notch_dbu_y || [$box xMax] <= $notch_dbu_x} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orientation [$row getOrient]
    lassign [$row getOrigin] x y
    set sites [expr {($notch_dbu_x - $x) / $site_dbu}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL $sites $site_dbu
}
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

# Close the notch to cells in the core and to wires from its die edge
# The obstructions start one track above the die's notch edge, because the ADC pins of tiles 1 to 3 end on that
# edge and the router counts a pin that touches an obstruction as a short.
set notch_die_x [expr {$notch_x + $core_margin_x}]
set notch_die_y [expr {$notch_y + $core_margin_y}]
create_blockage -region [list $notch_x $notch_y $core_x1 $core_y1]
foreach layer_name $notch_layers {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [ord::microns_to_dbu $notch_die_x] [ord::microns_to_dbu [expr {$notch_die_y + $notch_pin_gap}]] \
        [ord::microns_to_dbu $die_x1] [ord::microns_to_dbu $die_y1]
}
puts [format "flow: notch %.2f %.2f to %.2f %.2f, closed on %s" $notch_die_x $notch_die_y $die_x1 $die_y1 $notch_layers]

# Keep global placement out of the channels between tiles; clock and repair buffers may still use them
set tile_y1 [expr {$tile_y + $tile_height}]
foreach left [lrange $tiles 0 2] right [lrange $tiles 1 3] {
    set x0 [ord::dbu_to_microns [[$left getBBox] xMax]]
    set x1 [ord::dbu_to_microns [[$right getBBox] xMin]]
    create_blockage -region [list $x0 $tile_y $x1 $tile_y1] -soft
}
puts [format "flow: readout gap %.2f to %.2f um, %.2f um wide" {*}$readout_gap [expr {[lindex $readout_gap 1] - [lindex $readout_gap 0]}]]
