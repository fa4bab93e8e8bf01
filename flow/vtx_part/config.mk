# =====================================================================
# config.mk: ORFS settings of the partition vtx_part
# =====================================================================

export VTX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME     = vtx_part
export DESIGN_NICKNAME = vtx_part
export PLATFORM        = ihp-sg13g2

# ---------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------
VTX_PART_RTL = vtx_pkg.sv vtx_clock_gate.sv vtx_sram_tt.sv vtx_sram_bank.sv \
               vtx_time_table.sv vtx_lane.sv vtx_hist_bank.sv \
               vtx_peak_scan.sv vtx_mbist.sv vtx_part.sv

export VERILOG_FILES       = $(addprefix $(VTX_ROOT)/rtl/,$(VTX_PART_RTL))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(VTX_ROOT)/constraints/vtx_part/flow.sdc
export VTX_PART_SDC_DIR    = $(VTX_ROOT)/constraints/vtx_part

# ---------------------------------------------------------------------
# Macros and corners
# ---------------------------------------------------------------------
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Synthesis maps at the corner that sets the clock
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------
# Hierarchy is kept so that equal registers of the four bank and scan
# units are not merged into one that serves every band.
export SYNTH_HIERARCHICAL = 1
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------
# The die is 900 um wide, the time table plus a 115.52-um east channel.
# The core sits two sites in from the sides and one row in from the
# north and south edges, so that no rail or strap of the grid touches
# the die edge. Height is the macro stack from the core's south edge:
# bank 3, a 127-um band, bank 2, two rows between backs, bank 1, a
# 127-um band, bank 0, two rows, the time table and the north logic
# band under the pins. Band edges are rounded up to whole rows
# (3.78 um). The north band is sized from the first synthesis:
# 206,200 um2 of placed cells at 54% need 381,900 um2 of placeable
# area, and with the bank bands and the channel as planned that leaves
# 73 um for the north band.
export DIE_AREA  = 0 0 900 1096.2
export CORE_AREA = 0.96 3.78 899.04 1092.42

export VTX_LOGIC_BAND = 73
export VTX_BANK_BAND  = 127
export VTX_BACK_GAP   = 7.56
export VTX_PIN_HALO   = 10
export VTX_EDGE_HALO  = 5

export MAKE_TRACKS          = $(VTX_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL        = $(VTX_ROOT)/flow/common/fastroute.tcl
export POST_FLOORPLAN_TCL   = $(VTX_ROOT)/flow/common/scan_replace.tcl
export IO_CONSTRAINTS       = $(VTX_ROOT)/flow/vtx_part/pins.tcl
export MACRO_PLACEMENT_TCL  = $(VTX_ROOT)/flow/vtx_part/macros.tcl
export POST_MACRO_PLACE_TCL = $(VTX_ROOT)/flow/vtx_part/keepouts.tcl
export PDN_TCL              = $(VTX_ROOT)/flow/vtx_part/pdn.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(VTX_ROOT)/flow/vtx_part/global_place.tcl
export VTX_EDGE_REACH        = 200
export POST_RESIZE_TCL       = $(VTX_ROOT)/flow/common/connect_supplies.tcl

# Spare groups for metal-only ECOs, about 1.5% of the final cell area
# of release 1.1 (251,800 um2) at 225 um2 a group, and at least enough
# that every placement area lies within 135 um of a group
export VTX_SPARE_GROUPS      = 17
export VTX_SPARE_AIM         = 135
export SCAN_CHAINS           = 2
export SCAN_BUFFER           = sg13g2_buf_2

# Slew and capacitance are repaired to 60% of their limits, because the
# extracted slew of long nets came out up to 1.7 times the estimate
# that repair worked from.
export SLEW_MARGIN           = 40
export CAP_MARGIN            = 40

# ---------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold
# at most 8 sinks and the trunk is buffered every 100 um.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100

# The macro clock pins leave the tree while it is built and rejoin it
# early. Timing is repaired in the hook, after the SDC has been read again
# against the built tree, so that the port budgets follow it.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(VTX_ROOT)/flow/vtx_part/pre_cts.tcl
export POST_CTS_TCL           = $(VTX_ROOT)/flow/vtx_part/post_cts.tcl
# Routed against estimated arrivals of the edge and the other registers
export VTX_EDGE_ESTIMATE_SCALE  = 0.86
export VTX_OTHER_ESTIMATE_SCALE = 1.0

# Clock crossings of the macro stack route longer than estimated, which
# moved hold after extraction by up to 0.13 ns against global route.
export HOLD_SLACK_MARGIN      = 0.15

# ---------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(VTX_ROOT)/flow/vtx_part/pre_global_route.tcl

# With the SRAM enable gates of the scan-shift fix, the incremental
# route after repair_design overflowed by one Metal3 track in one gcell
# at bank 0's pin row (x 662 um, y 670 um) at 0.40.
export VTX_METAL3_ADJUSTMENT = 0.35
export LAYER_PARASITICS_FILE = $(VTX_ROOT)/flow/vtx_part/layer_rc.tcl

# ---------------------------------------------------------------------
# Detailed route and finish
# ---------------------------------------------------------------------
# Diodes beside the SRAM inputs that carry an antenna ratio of over 20
# inside the macro
export PRE_DETAIL_ROUTE_TCL = $(VTX_ROOT)/flow/vtx_part/macro_diodes.tcl
export VTX_MACRO_DIODE_CAR  = 20

# Hold is repaired once more on the extracted wires, because the repair
# at global route met its margin on estimates only and release 1.1 kept
# 3 ps at fast. The repair aims 20 ps above the target, for the nets
# that are routed again after it. With VTX_PART_HOLD = 0 only the
# antenna margin runs after routing.
VTX_PART_HOLD ?= 1
export VTX_ROUTED_HOLD_TARGET  = 0.02
export VTX_ROUTED_HOLD_MARGIN  = 0.04
export VTX_ROUTED_SETUP_MARGIN = 0.03
ifeq ($(VTX_PART_HOLD),1)
  export POST_DETAIL_ROUTE_TCL = $(VTX_ROOT)/flow/vtx_part/routed_hold.tcl
else
  export POST_DETAIL_ROUTE_TCL = $(VTX_ROOT)/flow/vtx_part/antenna_margin.tcl
endif

# Plain fill only, because the kit's decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# The stock final report reads the nominal extraction at both corners,
# so it is followed by the timing that the sign-off reads
export POST_FINAL_REPORT_TCL = $(VTX_ROOT)/flow/vtx_part/final_timing.tcl
