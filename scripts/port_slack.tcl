# Port slack by group

set top $env(TOP)
set mode $env(MODE)
set corner $env(CORNER)

# Read the abstracts where given, the corner's libraries and the netlists
foreach lef $env(LEFS) {
    read_lef $lef
}
foreach lib $env(LIBS) {
    read_liberty $lib
}
foreach netlist $env(NETLISTS) {
    read_verilog $netlist
}
link_design $top

# Read the parasitics where given, each hardened block's below every instance of it
proc read_parasitics {} {
    global env
    if {$env(SPEF) eq ""} {
        return
    }
    read_spef $env(SPEF)
    foreach {block spef} $env(BLOCK_SPEFS) {
        foreach instance [get_cells -quiet * -filter "ref_name == $block"] {
            read_spef -path [get_full_name $instance] $spef
        }
    }
}
read_parasitics

# Take the latency of the chip's registers that face the block from the block's latency file. Its first line
# holds the compute clock under the block's name, and the next one the APB clock.
if {$env(LATENCY) ne ""} {
    set channel [open $env(LATENCY)]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    if {[llength $lines] != 2 || [lindex $lines 1 0] ne "apb_pclk"} {
        error "slack: expected the compute and APB clocks' latencies in $env(LATENCY)"
    }
    set adc_side_latency [lindex $lines 0 1]
    set apb_side_latency [lindex $lines 1 1]
    puts [format "slack: chip registers %.3f ns behind clk_adc and %.3f ns behind apb_pclk" \
        $adc_side_latency $apb_side_latency]
}

# Read the mode's constraints with the block's clocks propagated, then the parasitics again, because the timer
# mistimes a port load that is set after them
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [get_clocks {clk_adc apb_pclk}]
read_parasitics

# Worst setup and hold slack of every port group
set groups {
    "ADC inputs"      {adc_*}
    "readout ready"   {rdo_ready}
    "readout outputs" {rdo_data* rdo_valid rdo_last}
    "APB inputs"      {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
    "APB outputs"     {apb_prdata* apb_pready apb_pslverr}
    "scan inputs"     {scan_in*}
    "scan outputs"    {scan_out*}
}
set channel [open $env(OUT) w]
puts $channel "# design mode corner group setup_ns hold_ns"
set failures {}
foreach {name patterns} $groups {
    set ports [get_ports $patterns]
    set direction [lsort -unique [lmap port $ports { get_property $port direction }]]
    set slacks {}
    foreach delay {max min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
        } else {
            set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
        }
        set worst ""
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            lappend failures "no $delay path of the $name"
            lappend slacks -
        } else {
            if {$worst < 0} {
                lappend failures [format "%s %s slack %.3f ns" $name [expr {$delay eq "max" ? "setup" : "hold"}] $worst]
            }
            lappend slacks [format %.3f $worst]
        }
    }
    lassign $slacks setup hold
    puts $channel [format "%s\t%s\t%s\t%s\t%s\t%s" $env(DESIGN) $mode $corner $name $setup $hold]
    puts [format "slack: %s %s mode, %s corner, %-16s setup %7s ns  hold %7s ns" $env(DESIGN) $mode $corner $name \
        $setup $hold]
}
close $channel
if {[llength $failures]} {
    puts "slack: FAIL $env(DESIGN) $mode $corner: [join $failures {, }]"
    exit 1
}
