# Zizania-DPP tile sign-off, 150 MHz grade laid out for power (revision 1.3)

include = "signoff/dpp_tile_150_lp.limits.toml"
design = "designs/dpp_tile_150_lp.json"

[files]
synth = "build/flow/dpp_tile_150_lp/synth/netlist.v"
def = "build/flow/dpp_tile_150_lp/final.def"
gds = "build/flow/dpp_tile_150_lp/dpp_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpp_tile_150_lp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpp_tile_150_lp.shift.sdc"]

# Clock and reset from the top, whose reset synchronizer releases rst_adc_n on the clock
[[timing.port]]
name = ["clk_adc", "rst_adc_n"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

# Every other port meets a register of the top or of the next tile on the same tree. The exchange
# between two tiles is shared out as 3.16 ns outside an input and 3.66 ns outside an output.
[[timing.port]]
name = ["rst_adc_n", "smp_*", "cal_*", "nw_*", "ne_*", "scan_en", "scan_mode", "scan_in*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.16]

[[timing.port]]
name = ["smp_*", "cal_*", "nw_*", "ne_*", "scan_en", "scan_mode", "scan_in*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["xw_*", "xe_*", "cnt_*", "scan_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 3.66]
load_ff = 10

# The tile has no reset bypass of its own: the top's reset synchronizer already takes scan_mode
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "declared so that the tile's ports and LEF carry the whole scan interface; the top's reset synchronizer handles scan_mode"

# Scan flops are swapped in and stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
