# The power grid is the base's, so the drop analysis feeds it at the same points as the base's.
include = ["signoff/tarazona_usba.limits.toml", "signoff/tarazona_usba.sources.toml"]
design = "design.json"

# The ECO revision's layout, repaired from the base's routed database
[vars]
layout = "build/eco/eco.def"

# The layout is made with the kit's own technology LEF, as for the base.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# The synthesized netlist is the base's, since the RTL is frozen
[files]
synth = "build/synth/tarazona_usba.v"
def = "$layout"
gds = "build/eco/eco.gds"

# The kit's extra rules are left out, as in the base's run
[decks]
extra_rules = false

# Logic, pins, outline and clock tree as the base's routed layout has them
[frozen]
start = "build/flow/7_droute.def"
keep = ["logic", "pins", "outline", "clock_tree"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The ECO's constraints: the base's modes with hold uncertainty 0.06 ns and a 1.0 ns transition limit
[[mode]]
name = "func"
sdc = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/shift.sdc"]

# Hold uncertainty of the revised fast-corner correlation, tighter than the locked 0.04 ns of every clock.
# The 1.0 ns transition limit on data nets has no key here, since the locked limits already set max_slew_ns to
# 1.5 ns. The ECO's SDC sets it, and the electrical check holds every pin to the SDC's limit.
[[timing.clock]]
name = "core_clk"
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name = "fe_clk"
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name = "reg_clk"
uncertainty_ns = [0.06, 0.25]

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
