# Top settings of the 150 MHz grade laid out for power

source flow/dpp_top/grade_150.tcl

# Give setup slack beyond 0.2 ns back after repair. The enable of each bank's read gate fails its clock-gating
# check by 0.654 ns before repair, so the repair works on that end and removes no buffers, where release 1.3's
# repair, which found nothing failing, removed 362. One recovery pass removed 368 and 3,186 um2 at 0.497 ns of
# setup slack (trial top-r4), and the routed top fell from 53.30% to 52.25% (run lp-top4).
set recover_margin 0.2
set recover_passes 1

# Seed of a trial placement in a build folder of its own. The stage's stamp doesn't record it, so a folder must
# never mix seeds.
if {[info exists ::env(TRIAL_TOP_SEED)]} {
    set place_seed $::env(TRIAL_TOP_SEED)
}
