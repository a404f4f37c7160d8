# Top detailed placement settings

# Take out the buffers that timing-driven global placement left, and let the repairs below put back what the
# limits and setup need. Which of them the repair behind the clock tree takes out again depends on the outline,
# which moved the routed area by 2.8% from one row to the next (runs top-r9 and top-r10).
set placement_buffers [lmap inst [$block getInsts] {
    if {[string match rebuffer* [$inst getName]]} { get_cells [$inst getName] } else { continue }
}]
# Remove only a list that holds names: with none, remove_buffers takes out every buffer
if {[llength $placement_buffers]} {
    remove_buffers $placement_buffers
}
puts "flow: [llength $placement_buffers] buffers of global placement taken out"
estimate_parasitics -placement
repair_design

# Size and buffer for setup once the cells are placed. The reset and scan-enable nets reach every register
# across the 3 mm die, and buffering for slew alone leaves them in chains of small buffers that miss the
# recovery checks at the banks.
estimate_parasitics -placement
repair_timing -setup -sequence "size,buffer"
