# =====================================================================
# config.mk: ORFS settings of the top level
# =====================================================================

export DESIGN_NAME     = vtx_top
export DESIGN_NICKNAME = vtx_top
export PLATFORM        = ihp-sg13g2

export VTX_ROOT     := $(realpath $(dir $(DESIGN_CONFIG))/../..)
export VTX_TOP_FLOW  = $(VTX_ROOT)/flow/vtx_top
export VTX_TOP_WORK ?= $(VTX_ROOT)/build/vtx_top

# ---------------------------------------------------------------------
# Partition views
# ---------------------------------------------------------------------
# The routed partition's own views, one timing view a corner, and its
# GDS for the merge. rules.mk passes other folders where it writes views
# of the placed partition.
export VTX_PART_VIEW_DIR ?= $(VTX_ROOT)/build/vtx_part/views
export VTX_PART_GDS      ?= $(VTX_ROOT)/build/vtx_part/results/ihp-sg13g2/vtx_part/base/6_final.gds
export VTX_PART_LEF       = $(VTX_PART_VIEW_DIR)/vtx_part.lef

export ADDITIONAL_LEFS      += $(VTX_PART_LEF)
export ADDITIONAL_LIBS      += $(VTX_PART_VIEW_DIR)/vtx_part_typ.lib
export ADDITIONAL_SLOW_LIBS += $(VTX_PART_VIEW_DIR)/vtx_part_slow.lib
export ADDITIONAL_FAST_LIBS += $(VTX_PART_VIEW_DIR)/vtx_part_fast.lib
export ADDITIONAL_TYP_LIBS  += $(VTX_PART_VIEW_DIR)/vtx_part_typ.lib
export ADDITIONAL_GDS       += $(VTX_PART_GDS)

export CORNERS = slow fast

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------
# The partition is a black box here, known to synthesis through its
# timing view, so only the top's own units are read.
VTX_TOP_RTL = vtx_pkg.sv vtx_clock_gate.sv vtx_sync.sv vtx_reset_sync.sv \
              vtx_decoder.sv vtx_regs.sv vtx_hit_fifo.sv vtx_spine.sv \
              vtx_merge.sv vtx_tap.sv vtx_top.sv

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES     ?= $(addprefix $(VTX_ROOT)/rtl/,$(VTX_TOP_RTL))
export SYNTH_BLACKBOXES   = vtx_part

export SDC_FILE        = $(VTX_ROOT)/constraints/vtx_top/flow.sdc
export VTX_TOP_SDC_DIR = $(VTX_ROOT)/constraints/vtx_top

export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------
# The partitions stand in one row, west to east, with the logic strip
# above them. Sizes in um, rows of 3.78 um and sites of 0.48 um. One
# row height is kept free of rows above the partitions' pins and below
# the north edge, and the core stops short of the east and west edges,
# so that the strip's Metal1 rails and their via stacks stay clear of
# pins. The strip has 31 rows because the first synthesis holds about
# 218,000 um2 of cells with scan flops, 50% of the strip's placeable
# area at the floorplan and 53% once placement has repaired it.
export PART_COUNT    = 4
export PART_CHANNEL  = 35
export SIDE_MARGIN   = 22.5
export SOUTH_MARGIN  = 40
export PIN_BAND      = 3.78
export EDGE_BAND     = 3.84
export STRIP_ROWS    = 31

PART_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(VTX_PART_LEF) 2>/dev/null)

ifeq ($(PART_SIZE),)
  $(warning no partition abstract at $(VTX_PART_LEF), so the top has no outline)
else
  TOP_SIZE := $(shell echo $(PART_SIZE) | awk '{ \
                w = $(PART_COUNT) * $$1 + ($(PART_COUNT) - 1) * $(PART_CHANNEL) + 2 * $(SIDE_MARGIN); \
                w = int(w / 0.48 + 0.999) * 0.48; \
                top = int(($(SOUTH_MARGIN) + $$2) / 3.78 + 0.999) * 3.78; \
                core = top + $(PIN_BAND) + $(STRIP_ROWS) * 3.78; \
                printf "%.2f %.2f %.2f %.2f %.2f", w, top, core, core + 3.78, w - $(EDGE_BAND) }')
  export PART_TOP  = $(word 2,$(TOP_SIZE))
  export DIE_AREA  = 0 0 $(word 1,$(TOP_SIZE)) $(word 4,$(TOP_SIZE))
  export CORE_AREA = $(EDGE_BAND) 0 $(word 5,$(TOP_SIZE)) $(word 3,$(TOP_SIZE))
endif

# Estimated parasitics fitted to the routed top's extraction, at each
# corner's capacitance as sign-off extracts it
export LAYER_PARASITICS_FILE = $(VTX_TOP_FLOW)/layer_rc.tcl

export MAKE_TRACKS         = $(VTX_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL       = $(VTX_ROOT)/flow/common/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(VTX_TOP_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(VTX_TOP_FLOW)/floorplan.tcl
export TAPCELL_TCL         = $(VTX_TOP_FLOW)/rows.tcl
export IO_CONSTRAINTS      = $(VTX_TOP_FLOW)/pins.tcl
export VTX_NORTH_PINS      = $(VTX_TOP_FLOW)/north_pins.txt

# ---------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------
# Each TopMetal2 strap covers VTX_STRAP_COVER of the stripe pitch below
# it, and the straps of each rail must add up to VTX_RAIL_MIN_WIDTH.
export PDN_TCL            = $(VTX_TOP_FLOW)/pdn.tcl
export VTX_STRAP_COVER    = 0.5
export VTX_RAIL_MIN_WIDTH = 70

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
export PLACE_DENSITY = 0.62

# The FIFO's entries stand in tiles of their own, held while the rest
# is placed around them and freed after global placement. Left to the
# placer, each entry's 32 registers spread over most of the strip, and
# the entries' clock trees alone crossed the strip's middle 130 times.
# Each tile is two slots wide and 17 rows high, so that every data bit
# runs along one row, and the tiles stand in one row, spread over
# 1,300 um on either side of the stream pins, so that the merge and the
# spine fit between them.
VTX_FIFO_TILES ?= 1
ifeq ($(VTX_FIFO_TILES),1)
  export PRE_GLOBAL_PLACE_TCL  = $(VTX_TOP_FLOW)/fifo_place.tcl
  export POST_GLOBAL_PLACE_TCL = $(VTX_TOP_FLOW)/fifo_release.tcl
  export VTX_FIFO_TILE_SLOTS   = 2
  export VTX_FIFO_TILE_ROWS    = 17
  export VTX_FIFO_SLOT_SITES   = 50
  export VTX_FIFO_SPAN         = 1300
endif

# A site of padding on each side of every cell, in global and detailed
# placement, gave the router room around pins in the strip's middle:
# detailed routing then reached 80 violations in four passes, against
# 97, and ended clean.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# Nets in the strip run long, and the Liberty slew limit of 2.5 ns lets
# a small gate drive one at 1.3 ns of slew and 1.1 ns of delay on the
# merge's compare path. Repair aims at half the limit.
export SLEW_MARGIN = 50

# Eight chains, each a partition chain followed by a top segment. They
# are stitched by location at the start of the resize step, before
# parasitics are estimated: after global placement every connection to
# the large scan_en net re-estimates it, and the stitch took over half
# an hour.
export PRE_RESIZE_TCL        = $(VTX_TOP_FLOW)/pre_resize.tcl
export SCAN_CHAINS           = 8
export SCAN_BUFFER           = sg13g2_buf_2
export SCAN_EXCLUDE          = u_tap.*
export SCAN_SYNC_FIRST       = *sync*stage1*
export SCAN_TIE_LOW          = sg13g2_tielo L_LO
export SCAN_SEGMENT_FIRST    = u_spine.bc_data*
export SCAN_OUT_GATE         = sg13g2_and2_1 A B X

# Storage registers have no reset, and each one's RESET_B got a tie cell
# of its own: 2,337 tiehi cells, 17,000 um2 in the strip's middle. Ties
# within 20 um of each other are shared, eight loads a cell.
export TIE_SHARE_BIN    = 20
export TIE_SHARE_FANOUT = 8
export TIE_SHARE_CELLS  = sg13g2_tiehi L_HI sg13g2_tielo L_LO

# Spare groups for metal-only ECOs, about 1.5% of the final cell area
# of release 1.1 (286,700 um2) at 225 um2 a group
export VTX_SPARE_GROUPS = 19
export VTX_SPARE_AIM    = 135

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold
# at most 8 sinks. Each FIFO entry's 32 flops spread over more than a
# millimetre of the strip, by bit. With sg13g2_buf_4 every 200 um the
# tree had 1,335 buffers, 19,600 um2, and spread the top's registers
# over 0.94 ns at the slow corner (10% to 90% over 0.35 ns); with
# sg13g2_buf_8 every 300 um it has about 950 buffers, 21,300 um2, and
# spreads them over 0.57 ns (0.23 ns), from placement estimates fitted
# to the extraction (runs/vtx_top/clock_plan.rst).
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
export CTS_BUF_LIST     = sg13g2_buf_8

# Clock wires are cut at 500 um. Longer ones routed with detours in the
# FIFO band: six FIFO branch nets of top-route-7 carried 0.6 to 0.8 pF,
# four times their estimate, and clocked their registers up to 1.4 ns
# late, which missed hold by 1.0 ns.
export VTX_CLOCK_MAX_WIRE       = 500

# The tree builder hangs registers far from their leaf buffer. Each
# register whose clock slew at the slow corner passes the limit gets a
# small buffer beside it (0.17 ns slow kept every clock pin under 140 ps
# at typical). The top's registers are then evened out by delay cells
# to a common target, a high quantile of their arrivals, within the
# tolerances in ns ahead of tree nodes and single registers
# (clock_trim.tcl).
export VTX_CLOCK_SLEW_LIMIT     = 0.17
export VTX_CLOCK_SLEW_BUFFER    = sg13g2_buf_4
export VTX_TRIM_QUANTILE        = 0.995
export VTX_TRIM_TOLERANCE       = 0.03
export VTX_TRIM_SINK_TOLERANCE  = 0.06
export VTX_CLOCK_ROOT_BUFFER    = sg13g2_buf_8
export VTX_TRUNK_ESTIMATE_SCALE = 0.87
export VTX_TOP_ESTIMATE_SCALE   = 0.97

# The partitions' clock pins leave the net while the tree is built and
# get a buffered trunk of their own after it, with a delay chain ahead of
# the top's tree for the partitions' insertion delay. Timing is repaired
# in the hook, once the SDC has been read again against the finished
# tree, so that the port budgets follow it.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(VTX_TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(VTX_TOP_FLOW)/post_cts.tcl
export VTX_TRUNK_BUFFER       = sg13g2_buf_16
export VTX_TRUNK_STEP         = 470

export HOLD_SLACK_MARGIN = 0.05

# Setup margin of the repair in the tree's hook, against what routing
# moves. The same margin at global route made repair reroute so much of
# the FIFO band that global routing stopped on congestion (GRT-0232).
export VTX_CTS_SETUP_MARGIN = 0.15

# Setup margin of the capture trims at the tree, for the merge's
# compare, whose data path reads 0.8 ns slower at global route
export VTX_CTS_CAPTURE_MARGIN = 0.8

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = TopMetal2
export PRE_GLOBAL_ROUTE_TCL = $(VTX_TOP_FLOW)/pre_global_route.tcl

# Slew, setup and hold are repaired on global-route parasitics in the
# hook, each repair followed by a full global route, since the flow's
# incremental route detoured the changed nets out of the strip.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(VTX_TOP_FLOW)/post_global_route.tcl

# Antennas are repaired at the end of that hook, after the last route
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# ---------------------------------------------------------------------
# Detailed route and finish
# ---------------------------------------------------------------------
export PRE_DETAIL_ROUTE_TCL  = $(VTX_TOP_FLOW)/partition_diodes.tcl

# The routed top is repaired on its extracted wires in the router's own
# session, by resizing cells in place only. Its first form also
# buffered and repaired hold, and its route did not converge: 314
# changed nets stood at 21 violations after ten rounds (top-route-6),
# and 449 started from 6,659 (top-route-7).
VTX_TOP_ECO ?= 1
# The ECO also trims the clock of any top edge register that routing
# left this far ahead of the partitions' edge registers, in ns.
export VTX_ECO_TRIM_LIMIT = 0.08
ifeq ($(VTX_TOP_ECO),1)
  export POST_DETAIL_ROUTE_TCL = $(VTX_TOP_FLOW)/eco.tcl
endif

# Plain fill only, because the kit's decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
