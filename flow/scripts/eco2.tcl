# Metal-only fix on the routed top

set ::clock_tree_built 1
source flow/scripts/corners.tcl
set block [ord::get_db_block]

# Find a cell or net by the name that the mapping table gives, with a bus bit escaped as the database holds it
proc find_named {kind name} {
    global block
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set found [$block find$kind $candidate]
        if {$found ne "NULL"} {
            return $found
        }
    }
    return NULL
}

# Read the mapping table
set table [open $env(ECO2_TABLE)]
set header [split [string trim [gets $table]] ,]
if {[lrange $header 0 3] ne {cell pin was net}} {
    error "eco2: $env(ECO2_TABLE) starts with '$header', not cell,pin,was,net"
}
set rows {}
while {[gets $table line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    lappend rows [lrange [split $line ,] 0 3]
}
close $table
puts "eco2: [llength $rows] connections in the mapping table"

# Record the cells, their places and masters before the fix
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Check every connection's start, then move each pin to its net, making the fix's new nets
set touched {}
set restore {}
foreach row $rows {
    lassign $row cell pin was name
    set inst [find_named Inst $cell]
    if {$inst eq "NULL"} {
        error "eco2: no cell $cell"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco2: $cell has no pin $pin"
    }
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "" : [string map {\\ ""} [$old getName]]}]
    if {$old_name ne $was} {
        error "eco2: $cell/$pin is on '$old_name', and the table says '$was'"
    }
    set net [find_named Net $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        puts "eco2: new net $name"
    }

    # Lift the spares' protection for the move, and put it back after
    set guarded [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach held [list $old $net] {
        if {$held ne "NULL" && [$held isDoNotTouch]} {
            $held setDoNotTouch 0
            lappend restore $held
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] $old
    }
    $iterm connect $net
    dict set touched [$net getName] $net
    $inst setDoNotTouch $guarded
    puts "eco2: $cell/$pin from '$was' to $name"
}
foreach held [lsort -unique $restore] {
    $held setDoNotTouch 1
}

# Refuse any cell made, removed, moved, turned or resized
set cells_after 0
foreach inst [$block getInsts] {
    incr cells_after
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        error "eco2: cell $name was made"
    }
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "eco2: cell $name changed its master, place or orientation"
    }
}
if {$cells_after != [dict size $cells_before]} {
    error "eco2: [expr {[dict size $cells_before] - $cells_after}] cells removed"
}

# Take the wiring off each net whose pins changed, for the router
set listing [open $results/changed_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $listing [string map {\\ ""} $name]
}
close $listing
puts "flow: dpp_top revision 1.2 fix: [llength $rows] connections on [dict size $touched] nets, no cell changed"

write_db $env(OUT_DB)
write_def $results/connected.def
