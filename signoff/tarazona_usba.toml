include = "signoff/tarazona_usba.limits.toml"
design = "design.json"

# The layout that the layout checks read; CI gives the placed one
[vars]
layout = "build/flow/4_place.def"

# The layout is made with the kit's own technology LEF. The flow platform's copy names its TopVia1 rule
# viagen56, lacks the TopMetal2 wide-line spacing, and gives TopMetal1 another pitch. The cell LEFs differ
# only in their bus bit characters.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[files]
synth = "build/synth/tarazona_usba.v"
def = "$layout"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan flops are swapped in after the floorplan and stitched after the first placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is inserted by the layout flow; functional mode holds scan_en low"

# Trigger latency assertion against a design one cycle over the budget
[[fault]]
name = "trigger_latency"
patch = "tests/faults/trigger_latency.patch"
command = "make bench-run TEST=trigger"
says = "more than 8 cycles after the pop"
