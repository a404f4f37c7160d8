# Port timing from the clock pin

set level $env(LEVEL)
set mode $env(MODE)
set corner $env(CORNER)

# Read the corner's libraries and the netlists, the level's own first
foreach lib $env(LIBS) {
    read_liberty $lib
}
foreach netlist $env(NETLISTS) {
    read_verilog $netlist
}
link_design $level

# Read the parasitics, each hardened block's below every instance of it
proc read_parasitics {} {
    global env
    read_spef $env(SPEF)
    foreach {block spef} $env(BLOCK_SPEFS) {
        foreach instance [get_cells -quiet * -filter "ref_name == $block"] {
            read_spef -path [get_full_name $instance] $spef
        }
    }
}
read_parasitics

# Read the mode's constraints with the clocks propagated. The parasitics are read again after the SDC,
# because the timer mistimes a port load that is set after them.
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
read_parasitics

# Refuse parasitics that miss a driver, leaving out tie cells and drivers that nothing reads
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
set missing 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name] || [regexp {/L_(HI|LO)$} $name] || [unread $name]} {
        continue
    }
    incr missing
}
if {$missing} {
    error "figures: $missing drivers of $level without parasitics at the $corner corner"
}

# Find each timed port's clock from the mode's own port delays. Ports bounded only by a maximum delay have
# no clock and are left out.
set inputs {}
foreach port [all_inputs -no_clocks] {
    foreach path [find_timing_paths -from $port -path_delay max] {
        set clock [get_property $path startpoint_clock]
        if {$clock ne ""} {
            dict set inputs [get_full_name $port] [get_full_name $clock]
        }
    }
}
set outputs {}
foreach port [all_outputs] {
    foreach path [find_timing_paths -to $port -path_delay max] {
        set clock [get_property $path endpoint_clock]
        if {$clock ne ""} {
            dict set outputs [get_full_name $port] [get_full_name $clock]
        }
    }
}
if {![dict size $inputs] || ![dict size $outputs]} {
    error "figures: no timed input or output port in $level"
}
puts [format "figures: %s %s mode, %s corner: %d inputs and %d outputs timed" $level $mode $corner \
    [dict size $inputs] [dict size $outputs]]

# Count every figure from the edge at the clock pin, without uncertainty or port delay
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]
dict for {name clock} $inputs {
    set_input_delay 0.0 -clock [get_clocks $clock] [get_ports $name]
}
dict for {name clock} $outputs {
    set_output_delay 0.0 -clock [get_clocks $clock] [get_ports $name]
}

# Worst slack of the paths from or to a port in its own clock, or an empty string where none is timed
proc worst {direction name clock delay} {
    if {$direction eq "input"} {
        set paths [find_timing_paths -from [get_ports $name] -to [get_clocks $clock] -path_delay $delay]
    } else {
        set paths [find_timing_paths -from [get_clocks $clock] -to [get_ports $name] -path_delay $delay]
    }
    set slack ""
    foreach path $paths {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

# Write the figures at each slew given to every input, clock pins included. Setup and hold are the times before
# and after the clock pin's edge that data must keep at the pin, and each output's delays count from that edge.
set channel [open $env(OUT) w]
puts $channel "# level mode corner slew_ns port direction clock load_pf max_ns min_ns"
foreach slew $env(SLEWS) {
    set_input_transition $slew [all_inputs]
    dict for {name clock} $inputs {
        set period [get_property [get_clocks $clock] period]
        set setup [worst input $name $clock max]
        set hold [worst input $name $clock min]
        set max [expr {$setup eq "" ? "-" : [format %.4f [expr {$period - $setup}]]}]
        set min [expr {$hold eq "" ? "-" : [format %.4f [expr {-$hold}]]}]
        puts $channel "$level $mode $corner $slew $name input $clock - $max $min"
    }
    dict for {name clock} $outputs {
        set period [get_property [get_clocks $clock] period]
        set late [worst output $name $clock max]
        set early [worst output $name $clock min]
        set load [expr {[sta::Net_pin_capacitance [get_nets -of_objects [get_ports $name]] [sta::cmd_scene] max] * 1e12}]
        set max [expr {$late eq "" ? "-" : [format %.4f [expr {$period - $late}]]}]
        set min [expr {$early eq "" ? "-" : [format %.4f $early]}]
        puts $channel [format "%s %s %s %s %s output %s %.4f %s %s" $level $mode $corner $slew $name $clock $load $max $min]
    }
    puts "figures: $level at $slew ns input slew written"
}
close $channel
puts "figures: $env(OUT) written"
