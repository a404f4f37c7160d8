# Top settings used by several stages

# Layers: the chip keeps TopMetal2, and the notch is closed on every layer the top routes on
set signal_layers {Metal2 TopMetal1}
set supply_pin_layer TopMetal1
set notch_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# Macros, found by master
set tile_master dpp_tile
set bank_sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set table_sram_master RM_IHPSG13_1P_256x32_c2_bm_bist

# Bands and gaps of the plan
set channel_width 15.36
set edge_strip 9.60
set sram_pair_gap 2.40
set feeder_rows 6
set core_margin_x 10.08
set core_margin_y 11.34

# Least rows of the control band, to which the floorplan adds up to four. The calibration SRAM and its halo
# take 33 rows, and the rest holds the control logic of run top-r9 at about 60%.
set control_rows_least 40

# Gap between the notch pins' outer ends and the notch obstructions, one Metal2 track
set notch_pin_gap 0.42

# Sizes of the macros
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "settings: no LEF for $name"
    }
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
lassign [master_size $tile_master] tile_width tile_height
lassign [master_size $bank_sram_master] bank_sram_width bank_sram_height
lassign [master_size $table_sram_master] table_sram_width table_sram_height

# Widths and heights that follow from them
set row_width [expr {4 * $tile_width + 3 * $channel_width + 2 * $edge_strip}]
set tile_rows [expr {int(ceil($tile_height / $row_height - 1e-6))}]
set feeder_height [expr {$feeder_rows * $row_height}]
set control_width [expr {$edge_strip + $tile_width + $channel_width}]

# Settings of a speed grade other than 140 MHz
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source flow/dpp_top/grade_$::env(GRADE).tcl
}
