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
# the tile's edges sit later than that.
set port_clock_pins {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    lappend port_clock_pins {*}[get_pins -of_objects [$pin instance] -filter "name == CLK"]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_name $pin] eq "CLK"} {
        lappend port_clock_pins $pin
    }
}
set latencies {}
foreach pin [lsort -unique $port_clock_pins] {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend latencies [expr {($early + $late) / 2}]
    }
}
if {![llength $latencies]} {
    error "handoff: no clock arrival at the port registers"
}
set latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set channel [open $env(VIEWS)/$level.$corner.latency w]
puts $channel [format "%s %.4f" $level $latency]
close $channel
puts [format "flow: %s routed views written for the %s corner, port registers %.3f ns behind the clock pin" \
    $level $corner $latency]
