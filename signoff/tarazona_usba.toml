# The chip feeds the supply straps where its TopMetal2 lines cross them, one line of each net every
# 200 um, so the drop analysis feeds them there and not along their whole length. flow/supply_sources.py
# writes these [power] sources from the straps of the routed layout below. Write them again whenever the
# straps move, or the check finds no wire under them.
include = ["signoff/tarazona_usba.limits.toml", "signoff/tarazona_usba.sources.toml"]
design = "design.json"

# The layout that the layout checks read: the routed one, or another stage by -D layout=
[vars]
layout = "build/flow/7_droute.def"

# The layout is made with the kit's own technology LEF. The flow platform's copy names its TopVia1 rule
# viagen56, lacks the TopMetal2 wide-line spacing, and gives TopMetal1 another pitch. The cell LEFs differ
# only in their bus bit characters.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[files]
synth = "build/synth/tarazona_usba.v"
def = "$layout"
gds = "build/flow/8_finish.gds"

# The kit's extra rules run on one core each, and on this 7 mm2 die two of them had not ended after
# 1 hour 48 minutes, so the whole run leaves them out, as a release run of this size does
[decks]
extra_rules = false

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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_channel[*].u_fe_fifo.read_gray", "g_channel[*].u_fe_fifo.write_gray", "u_reg_bridge.ack_level", "u_reg_bridge.request_level"]
reason = "Gray FIFO pointers and the four-phase request and acknowledge levels, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["g_channel[*].u_fe_fifo.storage"]
to = ["g_channel[*].u_fe_fifo.line_state_now", "g_channel[*].u_fe_fifo.word"]
reason = "FIFO words are read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.hold_write", "u_reg_bridge.hold_wdata", "u_reg_bridge.hold_addr"]
to = ["u_reg_block.bus_write", "u_reg_block.bus_wdata", "u_reg_block.bus_addr"]
reason = "the request's hold registers stay still until the synchronized request level selects them"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.rdata_hold", "u_reg_bridge.error_hold"]
to = ["u_reg_bridge.csr_rdata", "u_reg_bridge.csr_err"]
reason = "read data and the error flag are held before the acknowledge level, and taken when its synchronized copy rises"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "fe_rst_n", "reg_rst_n"]
reason = "each reset asserts asynchronously and is released through reset_sync in each domain that it clears; every other domain that must know of it samples it as data through sync_2ff, and make reset-crossings checks that no register takes, within its clock, a register that another reset clears"
