# Put the routed nets' wiring into the connected checkpoint

read_db $env(IN_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set encoder [odb::dbWireEncoder]
set source [open $env(WIRING)]
set nets 0
set open_wire 0
while {[gets $source line] >= 0} {
    set words [split $line]
    switch [lindex $words 0] {
        net {
            if {$open_wire} {
                $encoder end
            }
            set name [lindex $words 1]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {[ \\[ ] \\]} $name]]
            }
            if {$net eq "NULL"} {
                error "eco2: no net $name"
            }
            if {[$net getWire] ne "NULL"} {
                error "eco2: $name already has wiring"
            }
            $encoder begin [odb::dbWire_create $net]
            set open_wire 1
            incr nets
        }
        path {
            set layer [$tech findLayer [lindex $words 1]]
            if {$layer eq "NULL"} {
                error "eco2: no layer [lindex $words 1]"
            }
            $encoder newPath $layer ROUTED
        }
        point {
            $encoder addPoint [lindex $words 1] [lindex $words 2]
        }
        rect {
            $encoder addRect {*}[lrange $words 1 4]
        }
        via {
            set via [$tech findVia [lindex $words 1]]
            if {$via ne "NULL"} {
                $encoder addTechVia $via
            } else {
                set via [$block findVia [lindex $words 1]]
                if {$via eq "NULL"} {
                    error "eco2: no via [lindex $words 1]"
                }
                $encoder addVia $via
            }
        }
        default {
            error "eco2: wiring line '$line' not read"
        }
    }
}
if {$open_wire} {
    $encoder end
}
close $source
write_db $env(OUT_DB)
puts "flow: wiring of $nets nets put into the checkpoint"
