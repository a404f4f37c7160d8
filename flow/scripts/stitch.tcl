# Scan stitching by location

source flow/scripts/open.tcl
source flow/$level/stitch.tcl
source flow/scripts/procs.tcl
set block [ord::get_db_block]

proc location {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# The net on a flop's Q, made for it if the function reads only Q_N
proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    $q getNet
}

# Find the scan flops of each clock domain
set domains {}
foreach clock [all_clocks] {
    set flops {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match spare_* [$inst getName]]} {
            error "stitch: [$inst getName] is a spare flop, which must stay out of the chains"
        }
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    dict set domains [get_name $clock] $flops
}

# Keep a flop that feeds only the data pin of the next one right ahead of it in the chain, so that
# synchronizer stages stay together and no chain ends on a first stage
proc runs {flops} {
    set member {}
    foreach inst $flops {
        dict set member [$inst getName] $inst
    }
    set next {}
    set has_previous {}
    foreach inst $flops {
        set loads [lmap iterm [[output_net $inst] getITerms] {
            if {[$iterm isInputSignal]} { set iterm } else { continue }
        }]
        if {[llength $loads] != 1 || [llength [[output_net $inst] getBTerms]]} {
            continue
        }
        set load [lindex $loads 0]
        set name [[$load getInst] getName]
        if {[[$load getMTerm] getName] eq "D" && [dict exists $member $name]} {
            dict set next [$inst getName] [$load getInst]
            dict set has_previous $name 1
        }
    }
    set result {}
    set placed {}
    foreach inst $flops {
        if {[dict exists $has_previous [$inst getName]]} {
            continue
        }
        set run [list $inst]
        while {[dict exists $next [[lindex $run end] getName]]} {
            lappend run [dict get $next [[lindex $run end] getName]]
        }
        foreach member_inst $run {
            dict set placed [$member_inst getName] 1
        }
        lappend result $run
    }

    # Flops on a ring of such links have no head: give each a run of its own
    foreach inst $flops {
        if {![dict exists $placed [$inst getName]]} {
            lappend result [list $inst]
        }
    }
    return $result
}

# Order runs along a U from the west edge: east through the lower half of a band, back west
# through the upper half, sweeping each column of the lane up or down in turn
proc order_band {band column_width} {
    set ys [lsort -real [lmap run $band { lindex [location [lindex $run 0]] 1 }]]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set keyed {}
    foreach run $band {
        lassign [location [lindex $run 0]] x y
        set lane [expr {$y < $middle ? 0 : 1}]
        set column [expr {int($x / $column_width)}]
        set along [expr {$lane == 0 ? $column : -$column}]
        set across [expr {($column + $lane) % 2 == 0 ? $y : -$y}]
        lappend keyed [list $lane $along $across $run]
    }
    set ordered [lsort -real -index 2 $keyed]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    lmap item $ordered { lindex $item 3 }
}

set stitched 0
set ties {}
dict for {clock ports} $scan_ports {
    if {![dict exists $domains $clock]} {
        error "stitch: no clock $clock"
    }
    set all_runs [runs [dict get $domains $clock]]
    set flops [llength [dict get $domains $clock]]
    set chains [llength $ports]
    if {$flops > $chains * $scan_chain_limit} {
        error "stitch: $flops flops of $clock need more than $chains chains of $scan_chain_limit"
    }

    # Cut the domain into bands from south to north with about the same number of flops each
    set all_runs [lsort -real -index 1 [lmap run $all_runs { list $run [lindex [location [lindex $run 0]] 1] }]]
    set bands {}
    set band {}
    set count 0
    foreach item $all_runs {
        set run [lindex $item 0]
        lappend band $run
        incr count [llength $run]
        if {$count >= ($flops * ([llength $bands] + 1)) / $chains && [llength $bands] < $chains - 1} {
            lappend bands $band
            set band {}
        }
    }
    lappend bands $band

    foreach band $bands index $ports {
        set chain [concat {*}[order_band $band $scan_column_width]]
        if {[llength $chain] == 0} {
            error "stitch: chain $index of $clock is empty"
        }

        # End on a flop whose output reaches no port, moving one from further up the chain if needed
        set last [expr {[llength $chain] - 1}]
        while {$last >= 0 && [llength [[output_net [lindex $chain $last]] getBTerms]]} {
            incr last -1
        }
        if {$last < 0} {
            error "stitch: every flop of chain $index drives a port"
        }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

        # Connect scan_in to the first flop and each flop to the next
        set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
        foreach inst $chain {
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst]
        }

        # Move the last flop's readers onto the scan_out port's own net and drive it from the flop
        set port [$block findBTerm "scan_out\[$index\]"]
        set port_net [$port getNet]
        foreach iterm [$port_net getITerms] {
            lappend ties [[$iterm getInst] getName]
            $iterm disconnect
        }
        foreach iterm [$previous getITerms] {
            $iterm disconnect
            $iterm connect $port_net
        }
        odb::dbNet_destroy $previous
        puts [format "flow: chain %d of %s holds %d flops from %s to %s" $index $clock [llength $chain] \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr stitched [llength $chain]
    }
}

# Take away the ties that held the scan outputs low
foreach tie [lsort -unique $ties] {
    remove_unread $tie
}
puts "flow: $stitched flops stitched"

write_db $env(OUT_DB)
