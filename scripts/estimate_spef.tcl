# Estimated parasitics of a placed level

source flow/scripts/open.tcl

# Estimate the wires from where the cells stand, and keep them for timing across the levels
puts "flat: estimating the wires of $level from placement"
estimate_parasitics -placement -spef_file $env(SPEF)
if {![file exists $env(SPEF)] || [file size $env(SPEF)] == 0} {
    error "flat: no parasitics written for $level"
}
puts "flat: $env(SPEF) written"
