# Flat timing across the levels

set mode $env(MODE)
set out $env(OUT)
set parasitics $env(PARASITICS)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set failures {}
file mkdir $out

# Read both corners' libraries, without the tile's timing views
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $env(LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}

# Link the top with the tiles' own netlist
puts "flat: reading $env(TOP_NETLIST) and $env(TILE_NETLIST)"
read_verilog $env(TOP_NETLIST)
read_verilog $env(TILE_NETLIST)
link_design dpp_top
foreach tile $tiles {
    if {[get_cells -quiet $tile] eq ""} {
        error "flat: no instance $tile in the top"
    }
}

# Read each level's parasitics, the tiles' below their instances
proc read_parasitics {{when ""}} {
    global env parasitics tiles
    foreach corner {slow fast} {
        puts "flat: reading $parasitics parasitics for the $corner corner$when"
        read_spef -corner $corner $env(SPEF_TOP_$corner)
        foreach tile $tiles {
            read_spef -corner $corner -path $tile $env(SPEF_TILE_$corner)
        }
    }
}
read_parasitics

# Constraints of the mode, with the clocks propagated through the trees once they exist. The port budgets
# count from the clock arrivals, so the parasitics come first; they are read again after the SDC because
# the timer mistimes a port load that is set after them.
set ::clock_tree_built $env(CLOCK_TREE)
read_sdc $env(SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    set clocks "propagated clocks"
} else {
    set clocks "ideal clocks"
}
read_parasitics " again"

# Hold the outer row's window at 0 in func: tile 3's below_* and the history behind it, and tile 0's
# above_* and its history. The top ties the exchange inputs beyond the group's edge to "no event", so these
# registers load 0 in every cycle after reset, which make tied-registers proves on the tile's netlist. Left
# free, they load a constant, and the timer takes the row-sum gates behind them as switching together.
if {$mode eq "func"} {
    set window {u_tile3/below_* u_tile3/u_cluster.history\[2\]* u_tile0/above_* u_tile0/u_cluster.history\[0\]*}
    set held [get_pins -of_objects [get_cells $window] -filter "name == Q"]
    if {[llength $held] != 384} {
        error "flat: [llength $held] registers of the outer windows to hold at 0, 384 expected"
    }
    set_case_analysis 0 $held
    puts "flat: [llength $held] registers of the outer windows held at 0"
}

# Count the drivers without parasitics in each level, leaving out tie cells and drivers that nothing reads.
# Extracted parasitics must cover every other driver. The placement estimate leaves out the ideal clock nets
# and a few nets of the reset and scan trees, so there a level fails only if more than 5% of its nets lack them.
proc unread {name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    set driver [get_pins -quiet $pattern]
    if {$driver eq ""} {
        set driver [get_ports -quiet $pattern]
    }
    if {$driver eq ""} {
        return 0
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
        return 1
    }
    expr {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing [dict create top 0]
foreach tile $tiles {
    dict set missing $tile 0
}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name] || [regexp {/L_(HI|LO)$} $name] || [unread $name]} {
        continue
    }
    set level [lindex [split $name /] 0]
    if {![dict exists $missing $level]} {
        set level top
    }
    dict incr missing $level
}
set allowed [expr {$parasitics eq "extracted" ? 0.0 : 0.05}]
foreach level [dict keys $missing] {
    if {$level eq "top"} {
        set nets [llength [get_nets *]]
    } else {
        set nets [llength [get_nets $level/*]]
    }
    set count [dict get $missing $level]
    puts [format "flat: %s: %d of %d nets without parasitics" $level $count $nets]
    if {$nets == 0 || $count > $allowed * $nets} {
        error "flat: the parasitics of $level do not match its netlist"
    }
}

# Pole loop of every pixel: from its y register back to itself
set pixels [llength [get_pins u_tile0/xw_valid*]]
set table [open $out/loops.txt w]
puts $table "Pole loop slack, $mode mode, setup at the slow corner, $parasitics parasitics, $clocks"
puts $table ""
puts $table [format "%-5s  %-7s  %-6s  %9s  %s" pixel tile column slack_ns path]
set loop_worst ""
for {set row 0} {$row < [llength $tiles]} {incr row} {
    set tile [lindex $tiles $row]
    for {set column 0} {$column < $pixels} {incr column} {
        set registers [get_cells "$tile/g_pixel\\\[$column\\\].u_channel.u_pole.y\\\[*"]
        set pins [get_pins -of_objects $registers -filter "direction == input && name == D"]
        if {![llength $pins]} {
            error "flat: no pole registers in $tile, column $column"
        }
        set paths [find_timing_paths -from $registers -to $pins -path_delay max -scene slow -group_path_count 1]
        if {![llength $paths]} {
            error "flat: no loop path in $tile, column $column"
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set from [regsub {\$_.*} [lindex [split [get_full_name [get_property $path startpoint]] /.] end-1] ""]
        set to [regsub {\$_.*} [lindex [split [get_full_name [get_property $path endpoint]] /.] end-1] ""]
        puts $table [format "%5d  %-7s  %6d  %9.3f  %s -> %s" [expr {$row * $pixels + $column}] $tile $column \
            $slack $from $to]
        if {$loop_worst eq "" || $slack < $loop_worst} {
            set loop_worst $slack
        }
    }
}
close $table
set channel [open $out/loops.txt]
puts -nonewline [read $channel]
close $channel
if {$mode eq "func" && $loop_worst < 0} {
    lappend failures [format "pole loop slack %.3f ns" $loop_worst]
}

# Setup at the slow corner, hold at both
puts "flat: $mode setup at the slow corner, hold at the slow and fast corners"
report_checks -path_delay max -scene slow -group_path_count 20 -format full_clock_expanded -digits 3 \
    > $out/setup_slow.rpt
foreach corner {slow fast} {
    report_checks -path_delay min -scene $corner -group_path_count 20 -format full_clock_expanded -digits 3 \
        > $out/hold_$corner.rpt
}
set setup_slow [worst_slack -max -scene slow]
set setup_tns [total_negative_slack -max -scene slow]
set hold_slow [worst_slack -min -scene slow]
set hold_fast [worst_slack -min -scene fast]
set hold_tns_fast [total_negative_slack -min -scene fast]
foreach {name slack} [list "setup at slow" $setup_slow "hold at slow" $hold_slow "hold at fast" $hold_fast] {
    if {$slack < 0} {
        lappend failures [format "%s %.3f ns" $name $slack]
    }
}

# Group the start points: the data inputs, and the registers of each top-level instance by clock. Each group
# is searched on its own, so that a path of one class is not hidden behind a worse path of another class
# that ends at the same register.
set start_groups [dict create inputs [all_inputs -no_clocks]]
foreach clock [all_clocks] {
    foreach cell [all_registers -cells -clock $clock] {
        set owner [lindex [split [get_full_name $cell] /.] 0]
        dict lappend start_groups "$owner [get_name $clock]" $cell
    }
}

# List the tiles and the input buses that the top ties off
set listing [open $out/paths.txt w]
puts $listing "mode $mode"
foreach tile $tiles {
    puts $listing "tile $tile"
    set tied {}
    foreach pin [get_pins $tile/* -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {[regexp {/L_(HI|LO)$} [get_full_name $driver]]} {
                dict set tied [regsub {\[\d+\]$} [get_name $pin] ""] 1
            }
        }
    }
    foreach bus [dict keys $tied] {
        puts $listing "tied $tile $bus"
    }
}

# Write the worst path to every endpoint from every start group, for each check that the run makes. The
# list must hold the check's worst path.
foreach {check corner delay} {setup slow max hold slow min hold fast min} {
    set worst [worst_slack -$delay -scene $corner]
    puts $listing [format "worst %s %s %.4f" $check $corner $worst]
    set listed ""
    dict for {group starts} $start_groups {
        set paths [find_timing_paths -from $starts -path_delay $delay -scene $corner -group_path_count 1000000 \
            -endpoint_path_count 1]
        foreach path $paths {
            set slack [get_property $path slack]
            set ends {}
            foreach side {startpoint_clock endpoint_clock} {
                set clock [get_property $path $side]
                lappend ends [expr {$clock eq "" ? "none" : [get_name $clock]}]
            }
            puts $listing [format "path %s %s %.4f %s %s %s %s" $check $corner $slack \
                [get_full_name [get_property $path startpoint]] [lindex $ends 0] \
                [get_full_name [get_property $path endpoint]] [lindex $ends 1]]
            if {$listed eq "" || $slack < $listed} {
                set listed $slack
            }
        }
    }
    if {$listed eq "" || abs($listed - $worst) > 0.0005} {
        error "flat: the path list misses the worst $check path at the $corner corner ($worst ns)"
    }
}
close $listing
puts "flat: worst path to every endpoint from each of [dict size $start_groups] start groups written to $out/paths.txt"

# Clock arrival at both ends of every data path that crosses a tile's edge, as the late rise at each
# register's clock pin. Reset recovery paths are left out, since their far ends are every register of a tile.
proc arrival {pin corner} {
    global arrivals
    set key "[get_full_name $pin] $corner"
    if {![info exists arrivals($key)]} {
        with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
        if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late] || ![string is double -strict $late]} {
            error "flat: no clock arrival at [get_full_name $pin] at the $corner corner"
        }
        set arrivals($key) $late
    }
    return $arrivals($key)
}

proc clock_pin {pin} {
    if {[get_property $pin is_register_clock]} {
        return $pin
    }
    set clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
    if {[llength $clock_pins] != 1} {
        error "flat: no single clock pin beside [get_full_name $pin]"
    }
    return [lindex $clock_pins 0]
}

set top_registers {}
foreach tile $tiles {
    set level_registers($tile) {}
}
foreach cell [all_registers -cells -edge_triggered] {
    set level [lindex [split [get_full_name $cell] /] 0]
    if {$level in $tiles} {
        lappend level_registers($level) $cell
    } else {
        lappend top_registers $cell
    }
}
set sides {}
for {set row 0} {$row < [llength $tiles]} {incr row} {
    set tile [lindex $tiles $row]
    foreach next [list [expr {$row - 1}] [expr {$row + 1}]] {
        if {$next >= 0 && $next < [llength $tiles]} {
            lappend sides tile_to_tile $tile [lindex $tiles $next]
        }
    }
    lappend sides top_to_tile top $tile tile_to_top $tile top
}
set level_registers(top) $top_registers

set crossings [open $out/port_registers.txt w]
puts $crossings "# clock arrival (late rise, ns) at the registers on both ends of the worst path into each register across a"
puts $crossings "# tile's edge, $mode mode, $parasitics parasitics, $clocks"
puts $crossings "# kind corner launch_clock_pin launch_ns capture_clock_pin capture_ns"
set crossing_count 0
foreach corner {slow fast} {
    foreach {kind from to} $sides {
        set data_pins [get_pins -of_objects $level_registers($to) -filter "direction == input && name == D"]
        set paths [find_timing_paths -from $level_registers($from) -to $data_pins -path_delay max -scene $corner \
            -group_path_count 100000 -endpoint_path_count 1]
        if {![llength $paths]} {
            error "flat: no path from $from to $to at the $corner corner"
        }
        foreach path $paths {
            set launch [clock_pin [get_property $path startpoint]]
            set capture [get_property $path endpoint_clock_pin]
            puts $crossings [format "%s %s %s %.4f %s %.4f" $kind $corner [get_full_name $launch] \
                [arrival $launch $corner] [get_full_name $capture] [arrival $capture $corner]]
            incr crossing_count
        }
    }
}
close $crossings
puts "flat: clock arrivals at $crossing_count pairs of port registers written to $out/port_registers.txt"

# Summary
set summary [open $out/summary.txt w]
puts $summary "mode $mode"
puts $summary "parasitics $parasitics"
puts $summary "clocks [lindex $clocks 0]"
puts $summary [format "setup_slow_ns %.3f\nsetup_slow_tns_ns %.3f\nhold_slow_ns %.3f\nhold_fast_ns %.3f\nhold_fast_tns_ns %.3f\nloop_worst_ns %.3f" \
    $setup_slow $setup_tns $hold_slow $hold_fast $hold_tns_fast $loop_worst]
close $summary
puts [format "flat: %s mode, %s parasitics, %s: setup %.3f ns at slow, hold %.3f ns at slow and %.3f ns at fast, worst loop %.3f ns" \
    $mode $parasitics $clocks $setup_slow $hold_slow $hold_fast $loop_worst]
if {[llength $failures]} {
    puts "flat: FAIL [join $failures {, }]"
    exit 1
}
puts "flat: $mode mode meets setup and hold"
