# Top spare groups

# Macros by master, west to east
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [ord::dbu_to_microns [[$inst getBBox] xMin]] $inst]
        }
    }
    lmap item [lsort -real -index 0 $found] { lindex $item 1 }
}
set tiles [macros_of $tile_master]
set bank_srams [macros_of $bank_sram_master]
if {[llength $tiles] != 4 || [llength $bank_srams] != 4} {
    error "spares: expected 4 tiles and 4 bank SRAMs"
}

# Centre of a block's registers, found by name
proc register_centre {patterns} {
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
                set x [expr {$x + ($x0 + $x1) / 2}]
                set y [expr {$y + ($y0 + $y1) / 2}]
                incr count
                break
            }
        }
    }
    if {!$count} {
        error "spares: no registers match $patterns"
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

proc clamp {point region margin} {
    lassign $point x y
    lassign $region x0 y0 x1 y1
    list [expr {min(max($x, $x0 + $margin), $x1 - $margin)}] [expr {min(max($y, $y0 + $margin), $y1 - $margin)}]
}

# Bands of the floorplan: the control band west of the notch, the bank band between the SRAMs and the tiles,
# and the readout gap between SRAMs 1 and 2
set control_height [expr {[[odb::dbIntProperty_find $block control_rows] getValue] * $row_height}]
set control_band [list $core_x0 [expr {$core_y1 - $control_height}] [expr {$core_x0 + $control_width}] $core_y1]
set sram_top [lindex [box_microns [[lindex $bank_srams 0] getBBox]] 3]
set tile_bottom [lindex [box_microns [[lindex $tiles 0] getBBox]] 1]
set readout_gap [list [lindex [box_microns [[lindex $bank_srams 1] getBBox]] 2] $core_y0 \
    [lindex [box_microns [[lindex $bank_srams 2] getBBox]] 0] $sram_top]

# Three groups in the control band, one in the bank band below each tile and one in the readout gap
set search_radius 100.0
set spare_groups {}
set index 0
foreach {name patterns} {
    "APB registers" {u_apb_slave.* u_regs.*}
    "frame control" {u_frame_ctrl.*}
    "calibration-table control" {u_cal_table.*}
} {
    lappend spare_groups [dict create index $index name $name region $control_band \
        aim [clamp [register_centre $patterns] $control_band 20]]
    incr index
}
foreach tile $tiles bank {0 1 2 3} {
    lassign [box_microns [$tile getBBox]] x0 y0 x1 y1
    set region [list $x0 $sram_top $x1 $tile_bottom]
    lappend spare_groups [dict create index $index name "bank $bank" region $region \
        aim [clamp [register_centre [list u_bank$bank.*]] $region 20]]
    incr index
}
lappend spare_groups [dict create index $index name readout region $readout_gap \
    aim [clamp [register_centre {u_readout.*}] $readout_gap 20]]
