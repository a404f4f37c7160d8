# Netlist edits shared by the scan stages

# Remove a cell whose outputs nothing reads, and then the ties and buffers that only drove it
proc remove_unread {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        return
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
                return
            }
            odb::dbNet_destroy $net
        }
    }
    set drivers {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            $iterm disconnect
            foreach other [$net getITerms] {
                lappend drivers [[$other getInst] getName]
            }
        }
    }
    odb::dbInst_destroy $inst
    foreach driver [lsort -unique $drivers] {
        remove_unread $driver
    }
}
