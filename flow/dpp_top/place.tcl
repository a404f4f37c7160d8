# Top placement settings

set place_density 0.70
set place_seed 1
set tie_fanout 8
set block [ord::get_db_block]

# Share each tie cell among at most eight neighbouring tied pins, with the cell placed among them. Synthesis
# leaves one tie cell for all of the SRAMs' tied-off inputs and the tiles' outer exchange inputs, and one
# tie cell per pin would take 2,900 cells.
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

set ties 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]]} {
        continue
    }
    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }] 0]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }

    # Collect the tied pins of each macro in order along its edge; cells still unplaced form groups of their own
    set by_owner {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set owner [$iterm getInst]
        if {[$owner isFixed]} {
            dict lappend by_owner [$owner getName] [list {*}[pin_location $iterm] $iterm]
        } else {
            dict lappend by_owner "" [list 0 0 $iterm]
        }
    }
    set groups {}
    dict for {owner pins} $by_owner {
        set pins [lsort -integer -index 0 [lsort -integer -index 1 $pins]]
        for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
            lappend groups [lrange $pins $first [expr {$first + $tie_fanout - 1}]]
        }
    }

    # Give each group its own tie cell and net
    foreach group $groups {
        set name "[$inst getName]_$ties"
        set tie [odb::dbInst_create $block $master $name]
        set tie_net [odb::dbNet_create $block "${name}_level"]
        [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
        set sum_x 0
        set sum_y 0
        foreach item $group {
            lassign $item x y iterm
            $iterm disconnect
            $iterm connect $tie_net
            incr sum_x $x
            incr sum_y $y
        }
        if {[[[lindex $group 0 2] getInst] isFixed]} {
            $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $tie setPlacementStatus PLACED
        }

        # Keep a net into an SRAM whole, since the repairs would otherwise give each of its pins a tie cell of
        # its own, 1,000 cells that no limit asks for. The tiles' nets stay open for the diodes at their pins.
        set owner_master [[[lindex $group 0 2] getInst] getMaster]
        if {[$owner_master isBlock] && [$owner_master getName] ne $tile_master} {
            $tie_net setDoNotTouch 1
        }
        incr ties
    }
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
}
puts "flow: $ties tie cells, each for at most $tie_fanout pins"

# Hold the clk_adc reset synchronizer in the feeder band, midway between the tiles' reset pins. Only from there
# does its output reach every tile's rst_adc_n within the tile's half-cycle input budget.
set reset_cells [lmap inst [$block getInsts] {
    if {[string match u_adc_reset_sync.* [$inst getName]]} { set inst } else { continue }
}]
set reset_pins_x {}
set feeder_y 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        lappend reset_pins_x [lindex [pin_location [$inst findITerm rst_adc_n]] 0]
        set feeder_y [[$inst getBBox] yMax]
    }
}
if {![llength $reset_cells] || [llength $reset_pins_x] != 4} {
    error "place: no reset synchronizer or not four tiles"
}
set middle_x [expr {[tcl::mathop::+ {*}$reset_pins_x] / 4}]
set half_width [ord::microns_to_dbu 20.0]
set region [odb::dbRegion_create $block reset_synchronizer]
odb::dbBox_create $region [expr {$middle_x - $half_width}] [expr {$feeder_y + [ord::microns_to_dbu $row_height]}] \
    [expr {$middle_x + $half_width}] [expr {$feeder_y + [ord::microns_to_dbu $feeder_height]}]
set group [odb::dbGroup_create $region reset_synchronizer]
foreach inst $reset_cells {
    $group addInst $inst
}
puts [format "flow: reset synchronizer held at x %.2f um in the feeder band" [ord::dbu_to_microns $middle_x]]

# Settings of a speed grade other than 140 MHz
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source flow/dpp_top/grade_$::env(GRADE).tcl
}
