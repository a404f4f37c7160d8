# Scan flop swap

source flow/scripts/open.tcl
source flow/scripts/procs.tcl

# Replace each flop by its scan twin under the same name, and hang its enable on scan_en.
# The twin has two pins more, which swapMaster refuses, so the instance is made anew.
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $master]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    incr swapped
}
# Hang the scan flops that synthesis chose itself, those with a set, on scan_en too and free their
# scan data pins for stitching
set rehung 0
set ties {}
foreach inst [$block getInsts] {
    set enable_pin [$inst findITerm SCE]
    if {$enable_pin eq "NULL" || [$enable_pin getNet] eq $enable} {
        continue
    }
    foreach pin {SCE SCD} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    lappend ties [[$other getInst] getName]
                }
            }
            $iterm disconnect
        }
    }
    $enable_pin connect $enable
    incr rehung
}
foreach tie [lsort -unique $ties] {
    remove_unread $tie
}
puts "flow: $swapped flops swapped for scan flops, $rehung more hung on scan_en"

write_db $env(OUT_DB)
