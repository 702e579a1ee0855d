# Layout flow settings

# Inputs
NETLIST ?= build/synth/tarazona_usba.v
FLOW_SDC ?= constraints/func.sdc
FLOW_BUILD ?= build/flow
LIMITS_FILE = signoff/tarazona_usba.limits.toml

# Kit
PLATFORM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SITE = CoreSite
BANK_MASTER = RM_IHPSG13_1P_512x64_c2_bm_bist
CAPTURE_MASTER = RM_IHPSG13_2P_512x32_c2_bm_bist

# Threads and cores
# Every stage runs on THREADS threads pinned to CORES, and detailed routing on ROUTE_THREADS pinned to
# ROUTE_CORES. Leave a core list empty to run unpinned.
THREADS ?= 4
CORES ?= 0-3
ROUTE_THREADS = 8
ROUTE_CORES ?= 0-7

# Floorplan: outline
# The outline is sized so that the routed cell area is 62% of the core outside the SRAMs.
# Repair at placement added 10% to the scan netlist's cell area, and the clock tree and hold buffers
# are taken to add 3% more.
UTIL_ROUTED = 0.62
AREA_GROWTH = 0.13
ASPECT = 1.40
# Set to freeze the outline; left empty, the width follows from the netlist.
DIE_WIDTH ?=
CORE_MARGIN_X = 5.28
CORE_MARGIN_Y = 3.78
WEST_COLUMN_MIN = 300
# Routing channel between the two banks of every shelf and the two capture buffers of each row, which
# carries Metal2 and Metal4 through the bands (derived in Routing runs, Floorplan)
SHELF_CHANNEL = 100

# Floorplan: strips and bands
# A channel band is sized so that its own cells fill 65% of its soft region.
REGION_BUDGET = 0.65
TRACKER_STRIP_MIN = 60
SOUTH_LOGIC_STRIP = 41.58
MERGER_CHANNEL_MIN = 40
NORTH_STRIP_MIN = 100
NORTH_SHARE = 0.74
MACRO_HALO = 5
# Rows under the south and north edges that hold the pass-through registers beside their pins
PASS_THROUGH_ROWS = 4
SEQUENCER_REGION_MIN = 200

# Floorplan: instance names
# A channel's region also takes its timestamp copy and its enable register, which drive only that channel.
CHANNEL_PATTERN = ^(?:g_channel\[|u_timestamp\.time_ch|u_reg_block\.channel_enable\[|channel_enable_delayed\[)([0-3])
BANK_PATTERN = g_bank\[([0-3])\]
# Regions outside the bands take their cells ahead of the channels. A capture buffer's write side stays
# in its channel's band beside the assembler that feeds it, and its read side joins the merger channel
# between the capture SRAMs' pin edges. Whole capture buffers in the bands overflowed TopMetal1 over the
# east shelves (Routing runs, run n), and free ones drifted up to 2.4 mm from their SRAMs (run s).
# The release pointer serves only the write side's room figures, so it stays in the band and takes the
# merger's registered releases across the die; in the merger channel it fed the tracker's decision over
# the whole crossing in one cycle (run x, -0.06 ns).
# The trigger sequencer and the registers that carry the match bits north sit together in the north strip.
OUTER_REGIONS = capture sequencer
CAPTURE_PATTERN = \.u_capture_buffer\.(?:read_pointer|words_ready|read_stage|read_valid|read_data|u_memory\.)
SEQUENCER_PATTERN = ^(?:u_trigger_sequencer\.|match_north|match_valid_north)

# Pins
PIN_LAYER_VERTICAL = Metal2
PIN_LAYER_HORIZONTAL = Metal3
PIN_EDGE_CLEARANCE = 20

# Power grid
RAIL_WIDTH = 0.44
STRAP_LAYER = TopMetal1
STRAP_WIDTH = 4.0
STRAP_SPACING = 2.0
# Pairs stand at most 150 um apart (specification, Strap pitch). A channel between two SRAMs that is
# narrower than this gets one pair at its centre.
STRAP_PITCH = 150.0
SRAM_STRAP_LAYER = Metal5
SRAM_STRAP_WIDTH = 3.0
# Each bank's VDD! pins cover only 39 um at its pin edge, so the straps of each net repeat every 20 um.
SRAM_STRAP_PITCH = 20.0
SRAM_STRAP_OFFSET = 5.0

# Scan
SCAN_MAP = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
SCAN_DOMAINS = core_clk:0-15 fe_clk:16 reg_clk:17
SCAN_BALANCE = 0.10
SCAN_FIRST_STAGE = first_stage
SCAN_STRIPE = 40
SCAN_OUT_BUFFER = sg13g2_buf_1

# Scan: reset and scan enable trees
# The smallest buffer at the leaves saved 8,000 um2 of trees, but placement repair added as much elsewhere
# and the reset paths into the FIFOs missed recovery by 0.17 ns (Routing runs, run x).
TREE_BUFFER = sg13g2_buf_8
TREE_LEAF_BUFFER = sg13g2_buf_2
TREE_FANOUT = 8
# Leaves and repeaters stand at most 400 um from what they drive, and a leaf whose sinks spread wider
# takes a level more.
TREE_REACH = 400
TREE_MIN_SINKS = 64
# Scan enable and test mode: static in each mode and never timed at the core clock
TREE_STATIC_PORTS = scan_en test_mode
STATIC_TREE_BUFFER = sg13g2_buf_4
STATIC_TREE_LEAF_BUFFER = sg13g2_buf_1

# Placement
ROUTING_LAYERS = Metal2-TopMetal1
PLACE_DENSITY = 0.62
SETUP_MARGIN = 0.05
POWER_ACTIVITY = 0.2
# Local tie cells for the wide constant nets, one per 8 loads (IHP's fanout limit) taken along 20 um stripes,
# all within 80 um of the group's first load
TIE_CELLS = sg13g2_tielo sg13g2_tiehi
TIE_FANOUT = 8
TIE_STRIPE = 20
TIE_SPAN = 80
# Buffers beside the capture SRAMs' write-port pins, 4 um out from the pin edge
SRAM_INPUT_BUFFER = sg13g2_buf_2
SRAM_INPUT_PINS = A_MEN A_ADDR A_DIN
SRAM_INPUT_GAP = 4
PICTURE_SIZE = 640

# Floorplan check
# The clock tree and hold buffers still to come add 3% to the placed cell area, and the projected
# routed utilization must land within a point of its target.
AFTER_PLACE_GROWTH = 0.03
UTIL_TOLERANCE = 0.01
REGION_UTIL_MAX = 0.75
REGION_MEMBERS_MIN = 0.90
# Pass-through registers stand at most this far from their port (Manhattan, um)
PASS_THROUGH_REACH = 40

# Clock tree: register tree
CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_ROOT_BUFFER = sg13g2_buf_16
# IHP's Liberty limits every net, clocks included, to a fanout of 8.
CTS_CLUSTER_SIZE = 8
CTS_ARGS ?=

# Clock tree: early branch and SRAM clocks
SRAM_CLOCK_PINS = A_CLK B_CLK
SRAM_CLOCK_GATE = sg13g2_slgcp_1
SRAM_CLOCK_BUFFER = sg13g2_buf_16
SRAM_CLOCK_FANOUT = 4
SRAM_CLOCK_REACH = 800
# Advance of the SRAM clock pins over their registers at the slow corner, derived in the specification
# (SRAM clock advance). A delay chain at the root of the register tree grows one buffer at a time, up to
# REGISTER_DELAY_MAX, until every channel's banks lead its registers by the advance less half a step.
SRAM_ADVANCE = 1.1
SRAM_ADVANCE_STEP = 0.1
# A capture buffer's tap buffer and branch add about this much after its tap on the register tree.
SRAM_TAP_DELAY = 0.15
REGISTER_DELAY_BUFFER = sg13g2_buf_4
REGISTER_DELAY_MAX = 20

# Clock tree: repair
# Hold is repaired to 0.03 ns at every end here and again after detailed routing, not on the global routes.
# These read the clock tree's registers 0.95 ns apart against 0.68 ns once routed, and the hold buffers that
# they asked for took 1.9% of the cell area (Routing runs, sixth round).
HOLD_MARGIN = 0.03
# The setup slack beyond the margin goes back to area (percent of the paths with slack), as on the
# global routes and after routing (Routing runs, ninth round)
CTS_RECOVER = 100

# Global routing
# Metal2 keeps 40% of its tracks for pin access and Metal3 30%. Heavier reserves left the block over
# capacity (Routing runs, Runs). TopMetal2 belongs to the chip, so routing stops at TopMetal1.
GROUTE_ADJUSTMENTS = Metal2:0.4 Metal3:0.3 Metal4-TopMetal1:0.1
# The reset and static trees' branch nets keep twice each layer's spacing from their neighbours.
TREE_NDR_SPACING = *2
# Repair on the global routes aims a little past the target and keeps a tenth of each slew and load limit
# in hand. With the wire values fitted to sign-off's extraction the global routes' estimate reads 0.6 ns
# under the extracted slack on average over 250 ends (Routing runs, run ba), so no more margin is needed.
GROUTE_SETUP_MARGIN = 0.05
GROUTE_SLEW_MARGIN = 10
GROUTE_CAP_MARGIN = 10
# The slack that the global routes' estimate leaves beyond the margin goes back to area (percent of the paths
# with slack), since that estimate reads under the extracted slack. Without it run cn routed at 63.74%
# (Routing runs, ninth round).
GROUTE_RECOVER = 100
ANTENNA_DIODE = sg13g2_antennanp
ANTENNA_MARGIN = 20

# Wire values of the estimates, per corner (generated by flow/rc_correlation.py)
LAYER_RC = flow/layer_rc.tcl

# Extraction
# Routed wires are extracted as sign-off extracts them, by the open tool with the kit's rules, and sign-off's
# slow and fast corners take that capacitance times 1.12 and 0.88 (Routing runs, parasitics against
# sign-off's).
EXTRACT_COMMAND = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
EXTRACT_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
SLOW_CAP_SCALE = 1.12
FAST_CAP_SCALE = 0.88

# Repair after detailed routing
# The first round is routed again from scratch and later rounds route only the nets they change, so the
# routes that the last round times are the routes that remain. The wires are extracted as sign-off
# extracts them, and two last rounds size up the drivers of any net still over a limit on its routed
# wire, so slew and load keep no margin. Setup keeps 0.1 ns (Routing runs, run v).
ROUTE_SETUP_MARGIN = 0.1
# The first round gives the extracted slack beyond the margin back to area and repairs setup again
# (Routing runs, ninth round)
ROUTE_RECOVER = 100
ROUTE_SLEW_MARGIN = 0
ROUTE_CAP_MARGIN = 0
# A net whose driver can't be sized up is routed again on the layers above the SRAMs, through the router's
# own per-net layer command in the hook below, if its route is over HOP_DETOUR times its pins' span.
HOP_LAYERS = Metal5-TopMetal1
HOP_DETOUR = 1.5
HOP_LAYER_HOOK = tools/eco_layers.tcl
# Hold after routing buffers only the ends under the margin. Padding the ends that meet it narrowly, the
# repair's default, took 2,576 hold buffers against 657 (runs cb and ch).
ROUTE_HOLD_MARGIN = 0.03

# Detailed routing and fill
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Pictures of the routed block
# At 3.5 um a pixel the die is drawn 639 by 894 pixels.
PICTURE_RESOLUTION = 3.5
