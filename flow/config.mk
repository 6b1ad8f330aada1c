# Scrubber flow settings

# every stage
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python3
export DESIGN_NAME = its_scrubber
export PLATFORM = ihp-sg13g2
export KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF = $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# Sign-off times the cells with the flow platform's copies of the cell libraries, whose tables differ from
# the kit's later revision, so the flow uses the same copies.
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export MACRO_NAMES = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export SDC_FILE = flow/constraints/its_scrubber.sdc

# wire capacitance of each corner over the nominal extraction rules
# Sign-off times the slow corner with maximum and the fast corner with minimum wire capacitance. The kit's
# reference rules are nominal only; over the capacitance entries of the kit's own min and max rule sets beside
# them, coupling and fringe together average 0.88 and 1.12 times nominal. flow/scripts/views_rc_spread.tcl
# derives the figures again from the three files, and make views stops if they no longer match these.
# Resistance stays nominal.
export RCX_RULES_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
export RCX_RULES = $(RCX_RULES_DIR)/IHP_rcx_patterns.rules
export RC_SLOW_CAP_SCALE = 1.12
export RC_FAST_CAP_SCALE = 0.88
export RC_TYP_CAP_SCALE = 1.0
export NUM_CORES = 8

# floorplan: outline
# The outline is fixed at RTL freeze: origin, width and height in um, 3:2 and wide east-west, sized so that
# the routed layout fills 62% of the core less the keep-out. Without DIE_AREA the die follows the netlist, so
# that the cells after the scan swap and the macros fill CORE_UTILIZATION percent of the core less the
# keep-out at CORE_ASPECT_RATIO (height over width).
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 20
export DIE_AREA = 0 0 3118.56 2090.34
export PLACE_SITE = CoreSite
export KEEP_OUT_SIZE = 350

# floorplan: macros, west to east
export MACRO_HALO = 10
export MACRO_CHANNEL = 80
export AXI_FIELD_WIDTH = 160
export EPOCH_CHANNEL = 40
export ENGINE_GUIDE_DENSITY = 0.70

# floorplan: root copies, fenced apart
export ROOT_FENCE_DENSITY = 0.55
export ROOT_FENCE_GAP = 60

# floorplan: pins and tracks
# a layout whose signal pins this one takes over unchanged, in place of the pin placer; empty to place them
export PINS_FROM =
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# power grid
# Metal5 straps sit on every fifth rail pair, VDD and VSS 18.9 um (five rows) apart, so each lies on a rail of
# its own net. With a signal's spacing on both sides a pair takes 14 of the 90 Metal5 tracks in its pitch (16%),
# and the macro stripes take 22% to 31% over a strip, so over 60% of Metal5 stays free for the crossing buses.
export PDN_M5_WIDTH = 2.0
export PDN_M5_PITCH = 37.8
export PDN_M5_OFFSET = 3.78
export PDN_TM1_WIDTH = 3.0
export PDN_TM1_PITCH = 50.0
# width of a second set of TopMetal1 straps, one of each net midway between the core's, joined to the Metal5
# straps only; empty for none
export PDN_TM1_INNER_WIDTH =
export PDN_TM2_WIDTH = 6.0
export PDN_TM2_PITCH = 60.0
export PDN_TM2_SPACING = 10.0
export PDN_PIN_WIDTH = 12.0
export PDN_PIN_DEPTH = 12.0
export PDN_FEED_WIDTH = 12.0

# scan
# The key port's flops stay out of the chains with the key words, because test mode holds their clear and
# they would pass only zeros on. The reset synchronizers stay out, since a shift through them would pulse
# the resets.
export SCAN_SKIP = u_key_port.* u_tap.* u_scan_guard.* u_*_reset_sync.* u_*_reset_to_*
export SCAN_ENABLE_CORE = u_scan_guard.u_core_scan_cell
export SCAN_ENABLE_REGISTER = u_scan_guard.u_register_scan_cell

# placement
export PLACE_DENSITY = 0.72
export GPL_TIMING_DRIVEN = 1
# 1: timed placement and every repair after it give the slack beyond their target for area; 0 keeps it
export AREA_RECOVERY = 0
# macro pins that share one tie cell, at most; empty for a tie cell each
export MACRO_TIE_FANOUT =
# overflow below which the timing-driven placer keeps its buffers and sizes; empty for the placer's default
export GPL_KEEP_RESIZE_BELOW_OVERFLOW =

# repair, setup slack kept in hand in ns
export REPAIR_SETUP_MARGIN = 0.1

# floorplan check, utilization over the core less the keep-out
export CHECK_UTIL_MIN = 58
export CHECK_UTIL_MAX = 68

# clock tree: leaves of eight sinks at most, and no buf_2, with which the same tree took 860 more cells
# The leaves aim at 120 ps at the slow corner, which keeps every clock pin at 90 ps or less at the typical
# corner. At the libraries' own 92.5 ps the trees drew 0.8 mW more with the walk paused, which took the
# paused power over its 15% of full load.
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.25
export CTS_LEAF_SLEW = 0.12
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUF = sg13g2_buf_16

# SRAM clocks: the leaf buffer of each macro, how far in um its tap on the tree may stand, and the longest
# wire in um between the repeaters on the way
export CTS_MACRO_LEAF_BUF = sg13g2_buf_8
export CTS_MACRO_TAP_REACH = 2000
export CTS_MACRO_SEGMENT = 400

# levels of the clock tree above each flop by which the scan chains are ordered again once it is built, 1 for
# the leaf alone, more to walk further up; 0 keeps the stitch step's order
export SCAN_ORDER_BY_TREE = 0

# hold slack kept in hand; the SRAMs' inputs need 0.1 ns at the fast corner
export HOLD_MARGIN = 0.1

# global route: capacity cut on each layer, and setup slack kept in hand for detailed routing
export GRT_ADJUST_M2 = 0.65
export GRT_ADJUST_M3 = 0.5
export GRT_ADJUST_UPPER = 0.15
export ROUTE_SETUP_MARGIN = 0.05

# fill, without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# scan chains: 16 on clk and one on reg_clk
export SCAN_CHAINS = 17

# buffer trees on nets with this many sinks or more (resets, scan enables), eight sinks to a buffer
# Leaves take the smallest buffer and each level up the next. The two lowest levels span at most 64 sinks
# in a few hundred um, and repair is kept off them, since it strung the reset tree's buffers in series
# (recovery -0.22 ns); the upper levels cross the die and get repeaters from repair.
export FANOUT_TREE_MIN = 400
export FANOUT_TREE_SIZE = 8
export FANOUT_TREE_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export FANOUT_TREE_KEPT_LEVELS = 2
# 1: the timing-driven placer buffers these nets too, before the stitch step replaces its buffers; 0: the nets
# are kept from the placer's buffering
export FANOUT_TREE_IN_PLACEMENT = 1
# patterns of the drivers whose nets get trees; empty for every net of FANOUT_TREE_MIN sinks or more
export FANOUT_TREE_DRIVERS =

# repair on the routed layout: setup slack, hold slack and shares of the slew and capacitance limits kept
# in hand. The routed layout is extracted with sign-off's rules, via resistances and corner factors, so the
# margins cover only the router's last changes and the engine rounds' 50 ps of setup slack.
export ECO_SETUP_MARGIN = 0.08
export ECO_HOLD_MARGIN = 0.05
export ECO_SLEW_MARGIN = 10
# 1: the routed repair's first round gives setup slack well beyond the margin for area; 0 keeps it
export ROUTED_RECOVERY = 0
