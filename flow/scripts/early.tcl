# Early clock branches: the registers around a macro and the lead of its clock pins over them

# Clock arrival at a pin at the slow corner, midway between early and late
proc arrival {pin {corner slow}} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "early: no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc timer_pin {iterm} {
    get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"
}

# How far the early pins lead the registers around them
proc lead {sinks neighbours {corner slow}} {
    set late [lmap pin $neighbours { arrival $pin $corner }]
    set early [lmap iterm $sinks { arrival [timer_pin $iterm] $corner }]
    expr {[tcl::mathop::+ {*}$late] / [llength $late] - [tcl::mathop::+ {*}$early] / [llength $early]}
}

# Clock pins of the registers that drive the macro's inputs or capture its outputs
proc neighbours {name} {
    set registers {}
    foreach cell [all_registers -cells -edge_triggered] {
        dict set registers [get_full_name $cell] 1
    }
    set data_in [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set data_out [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set found {}
    foreach cell [concat [get_fanin -to $data_in -startpoints_only -only_cells] \
        [get_fanout -from $data_out -endpoints_only -only_cells]] {
        set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
        if {[dict exists $registers [get_full_name $cell]] && [llength $clock_pin]} {
            lappend found $clock_pin
        }
    }
    if {![llength $found]} {
        error "early: no registers around $name"
    }
    return $found
}

# Registers that a hardened block's clock pin is balanced against: those facing the block itself, or with
# latency_reference set to shared, those facing every hardened block, so that the blocks' port registers are
# clocked together however the level's own tree spreads between their regions
proc latency_neighbours {name} {
    global latency_reference
    if {![info exists latency_reference] || $latency_reference eq "own"} {
        return [neighbours $name]
    }
    if {$latency_reference ne "shared"} {
        error "early: latency_reference is $latency_reference, not own or shared"
    }
    set found {}
    foreach block [dict keys [latency_groups]] {
        lappend found {*}[neighbours $block]
    }
    return $found
}

# Latency from a hardened block's clock pin to its port registers at the slow corner, as its views give it
proc block_latency {master} {
    foreach file $::env(LATENCY_FILES) {
        set channel [open $file]
        lassign [read $channel] name latency
        close $channel
        if {$name eq $master} {
            return $latency
        }
    }
    error "early: no latency of $master in '$::env(LATENCY_FILES)'"
}

# Hardened blocks whose clock pin gets its own cell, with the clock pin and the lead it needs over the registers
# that face the block
proc latency_groups {} {
    global latency_masters latency_pin
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $latency_masters} {
            dict set found [$inst getName] [list [$inst findITerm $latency_pin] [block_latency $master]]
        }
    }
    return $found
}
