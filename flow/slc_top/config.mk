# slc_top: spine logic and the eight partitions
export DESIGN_NAME = slc_top
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(RTL_ROOT)/lib/*.sv)) \
                       $(sort $(wildcard $(RTL_ROOT)/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/slc_top.func.sdc

# The partition is a black box: the routed partition's abstract LEF and one timing view per
# corner (synthesis and placement take the views after the partition's placement)
PARTITION_VIEWS = $(PROJECT_ROOT)/build/slc_part
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/slc_part.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/slc_part_slow.lib
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/slc_part/final.gds

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
# LVT gives the flops and clock buffers. SLVT is read so that the clock trees can place it,
# and kept from synthesis and repair (flow.mk) under its 25% cap
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Array words keep their RTL names
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/synth_arrays.tcl

# Corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/slc_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/slc_part_fast.lib

# Floorplan: a 2:1 outline around two rows of four partitions with 12 um channels and a
# 2.16 um margin; the spine is what the height leaves between the rows
export DIE_AREA = $(shell awk '$$1 == "SIZE" { \
  width = 4 * $$2 + 3 * 12 + 2 * 2.16; print 0, 0, width, width / 2; exit }' $(PARTITION_VIEWS)/slc_part.lef)
export CORE_AREA = $(shell awk '$$1 == "SIZE" { \
  width = 4 * $$2 + 3 * 12 + 2 * 2.16; print 2.16, 2.16, width - 2.16, width / 2 - 2.16; exit }' \
  $(PARTITION_VIEWS)/slc_part.lef)
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/slc_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/slc_top/macros.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/slc_top/pdn.tcl

# Routing layers: signals up to M7, so M6 and M7 cross the partitions; M8 and M9 carry power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets that drive no register (the trunk, its taps and the tree above the leaves) are
# routed on M6 and M7, where the tree step placed the trunk. The platform allows them M4 and
# up, and run 45 laid the trunk on M4: a spine register read 652 ps against the 411 ps that
# the tree was balanced to.
export MIN_CLK_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/slc_top/clock_layers.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M7

# Placement: spine units in the order of the data flow
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/slc_top/place.tcl
# 45%: at 60% the placer packed the transform unit's cells at its fence's west edge, where the
# register file's transform buses come in, while the fence stood 19% full; after the tree and
# its repair that spot overflowed and global route failed (run 99, GRT-0116)
export PLACE_DENSITY = 0.45
# In ps
export HOLD_SLACK_MARGIN = 10
# Repair aims 25% under the slew limit: the flow's extraction leaves out the vias, and run
# 21's routed top had 41 pins up to 457 ps against sign-off's 320
export SLEW_MARGIN = 25
# The top's worst setup paths end at root clock gates, whose enables a register clocked far
# later drives; no repair mends that, so setup repair works on the worst tenth of the
# endpoints only, and leaves its time to hold and slew
export TNS_END_PERCENT = 10
export SKIP_LAST_GASP = 1

# The flow leaves scan_en free, so that shift paths get hold repair; sign-off's modes fix it
export SLC_SCAN_FREE = 1
export SLC_SDC_FILE = $(SDC_FILE)

# Scan: three chains on clk and one on reg_clk, on the top's own scan port bits 32 to 35
export SCAN_CHAINS = clk 32 3 reg_clk 35 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl

# Clock tree of our own (flow/scripts/top_tree.tcl): from the port at the middle of the north
# edge, a trunk of SLVT buffers down the upper row's centre channel to the spine's centre line
# and an H-tree of equal branches to one end a column, in stages of at most 200 um, its nets
# on M6 and M7 at three times the width and spacing; at each end a buffer for the column's two
# partitions and a tap for the top's loads nearest it, root gates cloned per column, the
# units' trees as in the partition, and delay buffers of 25 ps ahead of early loads
export TOP_TREE = 1
export TREE_CLOCK_PORT = clk
export TREE_OTHER_PORTS = reg_clk
export TREE_LEAF = 30
export TREE_LEAF_SPAN = 60
export TREE_TAP_SPAN = 30
export TREE_FANOUT = 14
export TREE_LEAF_BUFFER = BUFx12_ASAP7_75t_L
export TREE_BUFFER = BUFx24_ASAP7_75t_L
export TREE_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export TREE_TRUNK_SPACING = 200
export TREE_TRUNK_LAYERS = M6 M7
# Three times the width and spacing: the deck forbids an even multiple of the minimum width
# on M6 and M7 (M6.W.3 and M7.W.3), which the double-width trunk broke at its wire ends (run 77)
export TREE_TRUNK_RULE = 3
export TREE_DELAY_BUFFER = BUFx12_ASAP7_75t_L
export TREE_DELAY_STEP = 25
export TREE_BALANCE_ROUNDS = 8
# Then the balance again on a global route of every net, as the global route step lays it out
export TREE_ROUTE_ROUNDS = 2
export TREE_ROUTE_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export TREE_ROUTE_CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export TREE_ROUTE_ADJUSTMENT = 0.25
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired at global route, whose parasitics the tree was balanced on
export CTS_REPAIR_HOLD = 0
export SRAM_CLOCK_LEAD = 50

# M8 and M9 get the extraction rules' resistance, which the platform leaves out
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/slc_top/layer_rc.tcl

# ECO on the routed database (flow/scripts/eco.tcl), as in the partition; in ps
# The slew limit is the libraries' 320 ps, which the partition's view does not state for its
# pins (eco.tcl). Slew repair aims 10% under it: on run 79 the ECO's estimates left two output
# buffers' inputs at 330 and 335 ps in sign-off.
export ECO_SETUP_MARGIN = 10
export ECO_SLEW_MARGIN = 10
export ECO_SLEW_BUFFER = BUFx12_ASAP7_75t_R
# One split buffer for every 120 um from driver to loads. Split once, run 79's chain inputs
# from the west edge to the east partitions (about 600 um and 16 kohm on low layers) still read
# up to 859 ps at the split buffers.
export ECO_SLEW_SPAN = 120
export ECO_ROUTE_ITERATIONS = 10
# Sign-off lets a port register stand 47.2 ps (5% of the period) from the clock's mean
# arrival; the ECO brings early ones within 37 ps of it
export ECO_PORT_SKEW = clk 37
export ECO_PORT_NAMES = axi_* pose_* pix_*
# The partitions' clock pins are balanced to the latest column (eco.tcl)
export ECO_BLOCK_CLOCK = slc_part clk
