# Top settings of the 150 MHz grade laid out for power

source flow/dpp_top/grade_150.tcl

# Seed of a trial placement in a build folder of its own. The stage's stamp doesn't record it, so a folder must
# never mix seeds.
if {[info exists ::env(TRIAL_TOP_SEED)]} {
    set place_seed $::env(TRIAL_TOP_SEED)
}
