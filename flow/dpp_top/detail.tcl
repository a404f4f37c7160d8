# Top detailed placement settings

# Size and buffer for setup once the cells are placed. The reset and scan-enable nets reach every register
# across the 3 mm die, and buffering for slew alone leaves them in chains of small buffers that miss the
# recovery checks at the banks.
estimate_parasitics -placement
repair_timing -setup -sequence "size,buffer"
