# Spare group check

read_db $env(IN_DB)
set block [ord::get_db_block]
set level [$block getName]
set failures 0

proc fail {message} {
    global failures
    puts "spares: FAIL $message"
    incr failures
}

proc centre {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Expected cells of a group by function, and the blocks of logic that each level's groups serve
set expected {dff 2 icg 1 nand2 2 nor2 2 inv 2 mux2 1 xor2 1 a21oi 1 o21ai 1 buf 1}
set expected_groups(dpp_tile) 9
set expected_groups(dpp_top) 8
set blocks(dpp_tile) {}
for {set pixel 0} {$pixel < 4} {incr pixel} {
    lappend blocks(dpp_tile) "pixel $pixel channel" [list "g_pixel\\\[$pixel\\\].u_channel.*"]
}
lappend blocks(dpp_tile) cluster {u_cluster.*} binning {g_pixel*.u_binner.* count_bin*}
for {set pixel 0} {$pixel < 4} {incr pixel} {
    lappend blocks(dpp_tile) "pixel $pixel staging and shadow registers" [list "g_pixel\\\[$pixel\\\].u_cal_regs.*"]
}
set blocks(dpp_top) {
    "APB registers" {u_apb_slave.* u_regs.*}
    "frame control" {u_frame_ctrl.*}
    "calibration-table control" {u_cal_table.*}
}
foreach index {0 1 2 3} {
    lappend blocks(dpp_top) "bank $index" [list u_bank$index.*] "feeder $index" [list u_feeder$index.*]
}
lappend blocks(dpp_top) readout {u_readout.*}
if {![info exists expected_groups($level)]} {
    error "spares: no groups are planned for $level"
}

# Read the mapping table of a metal-only fix: the net that each moved pin must be on
set table_rows {}
set used_spares {}
if {[info exists env(SPARE_TABLE)] && $env(SPARE_TABLE) ne ""} {
    set table [open $env(SPARE_TABLE)]
    set header [split [string trim [gets $table]] ,]
    if {[lrange $header 0 3] ne {cell pin was net}} {
        error "spares: $env(SPARE_TABLE) starts with '$header', not cell,pin,was,net"
    }
    while {[gets $table line] >= 0} {
        if {[string trim $line] eq ""} {
            continue
        }
        set fields [split $line ,]
        if {[llength $fields] < 4} {
            error "spares: $env(SPARE_TABLE) holds the line '$line', not four fields or more"
        }
        lassign $fields cell pin was net
        lappend table_rows [list $cell $pin $was $net [join [lrange $fields 4 end] ,]]
        if {[string match spare_* $cell] && $cell ni $used_spares} {
            lappend used_spares $cell
        }
    }
    close $table
    puts "spares: $env(SPARE_TABLE) moves [llength $table_rows] pins, [llength $used_spares] spares among them"
}
set table_nets {}
foreach row $table_rows {
    lassign $row cell pin was net
    if {[dict exists $table_nets $cell/$pin]} {
        fail "the mapping table moves $cell/$pin twice"
    }
    dict set table_nets $cell/$pin $net
}

# Names without the escapes of the database
proc plain {name} {
    string map {\\ {}} $name
}
set table_cells {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[lsearch -exact -index 0 $table_rows $name] >= 0} {
        dict set table_cells $name $inst
    }
}

# Spoil a copy in memory where asked, to see the check fail
if {[info exists env(SPOIL)] && $env(SPOIL) eq "table"} {
    if {![llength $table_rows]} {
        error "spares: the spoiling 'table' needs a mapping table (SPARE_TABLE)"
    }
    # Move the first spare input that the table uses onto the net of the table's next other input
    set moved ""
    foreach row $table_rows {
        lassign $row cell pin was net
        if {$moved eq "" && [string match spare_* $cell] && $was ne ""} {
            set moved [list $cell $pin $net]
        } elseif {$moved ne "" && $was ne "" && $net ne [lindex $moved 2]} {
            set other $net
            break
        }
    }
    lassign $moved cell pin net
    set inst [dict get $table_cells $cell]
    $inst setDoNotTouch 0
    [$inst findITerm $pin] connect [$block findNet $other]
    $inst setDoNotTouch 1
    puts "spares: spoiled copy, $cell/$pin on $other, where the mapping table puts it on $net"
} elseif {[info exists env(SPOIL)] && $env(SPOIL) ne ""} {
    set inst [$block findInst spare_g0_nand2_0]
    if {$inst eq "NULL"} {
        error "spares: no spare_g0_nand2_0 to spoil"
    }
    # A dont_touch cell or net takes no new connection, so lift it for the edit and set it again
    set low_net [$block findNet spare_g0_lo]
    $inst setDoNotTouch 0
    $low_net setDoNotTouch 0
    switch $env(SPOIL) {
        live {
            set live [[[$block findBTerm clk_adc] getNet] getName]
            foreach other [$block getNets] {
                if {![string match spare_* [$other getName]] && [$other getSigType] eq "SIGNAL" && [llength [$other getITerms]] > 2} {
                    set live [$other getName]
                    break
                }
            }
            [$inst findITerm A] connect [$block findNet $live]
            puts "spares: spoiled copy, spare_g0_nand2_0/A on the live net $live"
        }
        split {
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] repair_tie_split]
            set net [odb::dbNet_create $block repair_tie_split_net]
            [$tie findITerm L_LO] connect $net
            [$inst findITerm A] connect $net
            [$inst findITerm B] connect $net
            puts "spares: spoiled copy, spare_g0_nand2_0 on a tie cell of its own"
        }
        default {
            error "spares: no such spoiling as $env(SPOIL)"
        }
    }
    $inst setDoNotTouch 1
    $low_net setDoNotTouch 1
}

# Gather the spares by group
array set members {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_g(\d+)_(.+)$} $name -> group rest]} {
        lappend members($group) $inst
    }
}
set groups [lsort -integer [array names members]]
if {[llength $groups] != $expected_groups($level)} {
    fail "$level has [llength $groups] spare groups, not $expected_groups($level)"
}
set clock_port [$block findBTerm clk_adc]
if {$clock_port eq "NULL"} {
    error "spares: no clk_adc port"
}

# Follow a clock net up through buffers and inverters to the clk_adc port; return the cells passed
proc clock_path {net} {
    global clock_port
    set passed {}
    while {1} {
        if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] clk_adc] >= 0} {
            return $passed
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [concat $passed UNDRIVEN]
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return [concat $passed [list "[$driver getName] ($master)"]]
        }
        lappend passed [$driver getName]
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return [concat $passed UNDRIVEN]
        }
        set net [$input getNet]
    }
}

# Check each group's cells, ties, clocks and outputs
set places {}
foreach group $groups {
    set ties {}
    set count [dict create]
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    foreach inst $members($group) {
        regexp {^spare_g\d+_(.+)$} [$inst getName] -> rest
        set box [$inst getBBox]
        set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
        set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]])}]
        set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
        set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]])}]
        if {$rest in {tielo tiehi}} {
            set net [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }] 0] getNet]
            dict set ties $rest $net
            continue
        }
        if {![regexp {^([a-z0-9]+)_(\d+)$} $rest -> function number]} {
            fail "[$inst getName] has no function and number"
            continue
        }
        dict incr count $function
    }
    if {$count ne "" && [lsort -stride 2 $count] ne [lsort -stride 2 $expected]} {
        fail "group $group holds [lsort -stride 2 $count], not [lsort -stride 2 $expected]"
    }
    foreach tie {tielo tiehi} {
        if {![dict exists $ties $tie] || [dict get $ties $tie] eq "NULL"} {
            fail "group $group has no spare_g${group}_$tie driving a net"
            dict set ties $tie NULL
        } elseif {![[dict get $ties $tie] isDoNotTouch]} {
            fail "the net [[dict get $ties $tie] getName] of group $group is not do-not-touch"
        }
    }

    # Count tie cells on the group's nets and their drivers
    set low [dict get $ties tielo]
    set high [dict get $ties tiehi]
    set tie_cells 0
    foreach inst [$block getInsts] {
        if {[regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in [list [$low getName] [$high getName]]} {
                    incr tie_cells
                }
            }
        }
    }

    # Hold every spare's inputs to its group's ties and its outputs open, except the pins that the mapping table
    # moves, which it holds to their nets below
    set tied 0
    set moved 0
    set used 0
    foreach inst $members($group) {
        set name [$inst getName]
        if {[string match *_tie?? $name]} {
            continue
        }
        set flop [string match *_dff_* $name]
        if {!$flop && ![$inst isDoNotTouch]} {
            fail "$name is not dont_touch"
        }
        if {$name in $used_spares} {
            incr used
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[dict exists $table_nets $name/$pin]} {
                incr moved
                continue
            }
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    fail "$name/$pin drives [$net getName], which is read"
                }
                continue
            }
            if {$net eq "NULL"} {
                fail "$name/$pin is unconnected"
            } elseif {$flop && $pin eq "CLK"} {
                set path [clock_path $net]
                if {[lsearch -glob $path *(*] >= 0 || [lsearch -exact $path UNDRIVEN] >= 0} {
                    fail "$name/CLK is on [$net getName], which reaches clk_adc through [lindex $path end]"
                } elseif {![llength $path]} {
                    fail "$name/CLK is on the clk_adc port's own net, not a leaf of its tree"
                }
            } elseif {$pin eq "RESET_B"} {
                if {$net ne $high} {
                    fail "$name/RESET_B is on [$net getName], not [$high getName]"
                } else {
                    incr tied
                }
            } elseif {$net ne $low} {
                fail "$name/$pin is on [$net getName], not [$low getName]"
            } else {
                incr tied
            }
        }
    }
    if {$tie_cells != 2} {
        fail "group $group has $tie_cells tie cells on its nets, not 2"
    }
    set place [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    lappend places $group $place
    if {[llength $table_rows]} {
        puts [format "spares: group %d at %.2f %.2f to %.2f %.2f, %d cells, %d used, %d tie cells, %d pins tied, %d pins on the table's nets, other outputs open" \
            $group $x0 $y0 $x1 $y1 [llength $members($group)] $used $tie_cells $tied $moved]
    } else {
        puts [format "spares: group %d at %.2f %.2f to %.2f %.2f, %d cells, %d tie cells, %d pins tied, outputs open" \
            $group $x0 $y0 $x1 $y1 [llength $members($group)] $tie_cells $tied]
    }
}

# Hold every pin of the mapping table to its net: a spare input left its group's tie for it, and a spare output
# drives a net that is read
foreach row $table_rows {
    lassign $row cell pin was net
    if {![dict exists $table_cells $cell]} {
        fail "the mapping table moves $cell/$pin, but $level holds no $cell"
        continue
    }
    set inst [dict get $table_cells $cell]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "the mapping table moves $cell/$pin, but [[$inst getMaster] getName] has no pin $pin"
        continue
    }
    set on [expr {[$iterm getNet] eq "NULL" ? "no net" : [plain [[$iterm getNet] getName]]}]
    if {$on ne $net} {
        fail "$cell/$pin is on $on, not $net of the mapping table"
        continue
    }
    if {![string match spare_* $cell]} {
        continue
    }
    regexp {^spare_g(\d+)_} $cell -> group
    if {[$iterm isOutputSignal]} {
        set readers [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
        if {$was ne ""} {
            fail "the mapping table moves the output $cell/$pin from $was, not from no net"
        } elseif {!$readers} {
            fail "$cell/$pin drives $net, which nothing reads"
        }
    } elseif {$pin ne "CLK" && $was ne "spare_g${group}_[expr {$pin eq "RESET_B" ? "hi" : "lo"}]"} {
        fail "the mapping table moves $cell/$pin from $was, not from its group's tie"
    }
}

# List the used spares with their connections
if {[llength $table_rows]} {
    set others [llength [lsearch -all -not -glob -index 0 $table_rows spare_*]]
    puts "spares: [expr {[llength $table_rows] - $others}] pins of [llength $used_spares] used spares and $others pins of other cells checked against the mapping table"
}
foreach cell $used_spares {
    if {![dict exists $table_cells $cell]} {
        continue
    }
    set inst [dict get $table_cells $cell]
    set function ""
    set pins {}
    foreach row $table_rows {
        if {[lindex $row 0] eq $cell} {
            set iterm [$inst findITerm [lindex $row 1]]
            lappend pins "[lindex $row 1] [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "open" : [plain [[$iterm getNet] getName]]}]"
            if {$function eq ""} {
                set function [lindex $row 4]
            }
        }
    }
    set clock ""
    if {[$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
        set clock ", CLK on the clk_adc leaf [plain [[[$inst findITerm CLK] getNet] getName]]"
    }
    puts "spares: used $cell ([[$inst getMaster] getName], $function): [join $pins {, }]$clock"
}

# Refuse a spare flop in a scan chain: its scan data must be its group's low tie, unless the mapping table
# stitches it in
foreach inst [$block getInsts] {
    if {[dict exists $table_nets [$inst getName]/SCD]} {
        continue
    }
    if {[string match spare_* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
        set net [[$inst findITerm SCD] getNet]
        if {$net eq "NULL" || ![string match spare_g*_lo [$net getName]]} {
            fail "[$inst getName] takes scan data from [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
        }
    }
}

# Distance from each block of logic to the nearest group: its registers' centre, and its farthest register
foreach {name patterns} $blocks($level) {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set farthest 0.0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set matched 0
        set plain [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $plain]} {
                set matched 1
                break
            }
        }
        if {!$matched} {
            continue
        }
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        set nearest 1e9
        foreach {group place} $places {
            lassign $place gx gy
            set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
        }
        set farthest [expr {max($farthest, $nearest)}]
    }
    if {!$count} {
        fail "no registers of $name ($patterns)"
        continue
    }
    set cx [expr {$sum_x / $count}]
    set cy [expr {$sum_y / $count}]
    set best {}
    foreach {group place} $places {
        lassign $place gx gy
        set distance [expr {hypot($cx - $gx, $cy - $gy)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $group $distance]
        }
    }
    set note ""
    if {[lindex $best 1] > 250} {
        set note ", beyond 250 um"
    }
    puts [format "spares: %s, %d registers at %.0f %.0f, group %d at %.0f um, farthest register %.0f um from a group%s" \
        $name $count $cx $cy {*}$best $farthest $note]
}

if {$failures} {
    puts "spares: $level FAILED with $failures faults"
    exit 1
}
puts "spares: $level passed, [llength $groups] groups"
