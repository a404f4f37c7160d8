# Top settings of the 150 MHz grade laid out for power

source flow/dpp_top/grade_150.tcl

# Give setup slack beyond 0.2 ns back after repair. With revision 1.3's gates the top's repair starts from failing
# ends and takes out fewer buffers than release 1.3's, which found nothing failing and removed 362. One recovery
# pass removed 368 buffers and 3,186 um2 at 0.497 ns of setup slack (trial top-r4), and the routed top fell from
# 53.30% to 52.25% (runs lp-top3 and lp-top4); on release 1.5's tile it removes 212 (run lp-top6, 52.52%).
set recover_margin 0.2
set recover_passes 1

# Keep each port's buffer through the recovery. Without this it took out rst_adc_n's, and sign-off's electrical
# check failed on a port that meets logic with no buffer (run signoff-lp-o2).
set recover_keep_ports 1

# Place with the eighth draw. Release 1.5.1's netlist was placed with draws 1 to 8 (runs lp-top7 to lp-top14).
# The hold buffers at the ADC inputs and on the banks' scan paths moved the routed area between 52.3% and 53.0%,
# flat timing with the fill grounded moved between -0.21 and +0.05 ns on readout, frame-control and scan paths,
# and the top's view of the tiles' scan ports came 0.019 to 0.024 ns from flat timing. Draw 8 is the one that
# met the window, flat timing with the fill and the views check together.
if {![info exists ::env(TRIAL_TOP_SEED)]} {
    set place_seed 8
}

# Seed of a trial placement in a build folder of its own. The stage's stamp doesn't record it, so a folder must
# never mix seeds.
if {[info exists ::env(TRIAL_TOP_SEED)]} {
    set place_seed $::env(TRIAL_TOP_SEED)
}
