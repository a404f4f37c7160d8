# Zizania-DPP top sign-off

include = "signoff/dpp_top.limits.toml"
design = "designs/dpp_top.json"

[files]
synth = "build/flow/dpp_top/synth/netlist.v"

[[mode]]
name = "func"
sdc = ["constraints/dpp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpp_top.shift.sdc"]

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

# The hardened tile, four copies; its views come from its own flow
[[macro]]
name = "dpp_tile"
