# Timing view and abstract of a routed level, one corner a session

set ::clock_tree_built 1
source flow/scripts/open.tcl
set corner $env(CORNER)
read_spef $env(SPEF)
file mkdir $env(VIEWS)

# Write the abstract from the first session, with every layer that the level uses blocked over its die
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $env(VIEWS)/$level.lef
}

# Write the timing view of the corner that this session holds
write_timing_model -library_name ${level}_$corner $env(VIEWS)/$level.$corner.lib

# Write the mean clock latency of the registers behind the ports, which the level above balances its own
# registers against. The view's clock tree arcs give the mean of every register, and the port registers at
# the tile's edges sit later than that. Each clock gets its own mean, because the APB tree is far shorter
# than the compute clock's. The first line names the level, as the level above reads it, and holds the
# first clock. Every further clock follows under its own name.
set port_clock_pins {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    lappend port_clock_pins {*}[get_pins -of_objects [$pin instance] -filter "name == CLK"]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_name $pin] eq "CLK"} {
        lappend port_clock_pins $pin
    }
}
set latencies [dict create]
foreach pin [lsort -unique $port_clock_pins] {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        dict lappend latencies $clock [expr {($early + $late) / 2}]
    }
}
set lines {}
set summary {}
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    if {![dict exists $latencies $name]} {
        continue
    }
    set values [dict get $latencies $name]
    set latency [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "%s %.4f" [expr {[llength $lines] ? $name : $level}] $latency]
    lappend summary [format "%.3f ns behind %s" $latency $name]
}
if {![llength $lines]} {
    error "handoff: no clock arrival at the port registers"
}
set channel [open $env(VIEWS)/$level.$corner.latency w]
puts $channel [join $lines "\n"]
close $channel
puts "flow: $level routed views written for the $corner corner, port registers [join $summary {, }]"
