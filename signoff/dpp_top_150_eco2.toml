# Zizania-DPP top, 150 MHz grade of revision 1.2 by metal-only fix

include = "signoff/dpp_top_150.limits.toml"
design = "designs/dpp_top_150_eco2.json"

# The tile's views: release 1.3's routed tile, which the fix leaves as it is
[vars]
tile_views = "build/flow/dpp_tile_150/views"

[files]
synth = "build/flow/dpp_top_150_eco2/synth/netlist.v"
def = "build/flow/dpp_top_150_eco2/final.def"
gds = "build/flow/dpp_top_150_eco2/dpp_top.gds"

# A metal-only fix of release 1.3's routed top: every cell stays where it was, and only wiring on Metal1 to
# TopMetal1 and their vias changes
[frozen]
start = "build/flow/dpp_top_150/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "revision 1.2 is made on release 1.3's masks below Metal1"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that the mapping table names: its 12 new nets and the 19 whose pins it moves, tie nets included
[[goal]]
figure = "nets_rerouted"
max = 31

[[mode]]
name = "func"
sdc = ["constraints/dpp_top_150.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpp_top_150.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan flops are swapped in and stitched after synthesis; the tiles bring their own chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The hardened tile of the grade, four copies, judged on the grade's own tile run
[[macro]]
name = "dpp_tile"
lef = "$tile_views/dpp_tile.lef"
gds = "$tile_views/dpp_tile.gds"
lib = { slow = "$tile_views/dpp_tile.slow.lib", typical = "$tile_views/dpp_tile.typ.lib", fast = "$tile_views/dpp_tile.fast.lib" }
report = "build/signoff/dpp_tile_150/report.json"

# Word-aligned APB: the two low address bits are ignored, and a transfer starts at its setup phase and
# completes when the clk_adc side answers, so PENABLE only checks the master in the slave's assertion
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "the interface ignores apb_paddr[1:0]; the slave takes an access at PSEL and raises PREADY only in its access phase"

# The APB handshake: request and acknowledge each into a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req", "u_regs.ack"]
reason = "request and acknowledge of the four-phase APB handshake"

# Address, data and direction stay still while the request is up, and the response while the acknowledge is
[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.hold_address", "u_apb_slave.hold_write", "u_apb_slave.hold_wdata", "u_regs.resp_rdata", "u_regs.resp_error"]
reason = "held by the handshake; the clk_adc side loads the holding registers through a clock gate that its synchronized request opens, and the APB side loads the response through a clock gate whose enable comes from its synchronized acknowledge and from the clk_adc reset status, which this release does not synchronize; the clk_adc reset also clears the response"

# Reset pins, released through the reset synchronizers in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_adc_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into the reset synchronizer of its own domain"
