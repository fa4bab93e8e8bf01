# =====================================================================
# sim.mk: scan, MBIST and reset simulations of the netlists
# =====================================================================

SIM_CHECKS  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIM_ROOT    := $(abspath $(SIM_CHECKS)/../..)
SIM_WORK    := $(SIM_ROOT)/build/checks_sim
SIM_THREADS ?= 3
SIM_MAKE     = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j1 -k

# The judge below needs pipefail
SHELL := /bin/bash

.PHONY: check-sim check-scan check-scan-part check-scan-top check-mbist
.PHONY: check-reset check-reset-rtl check-reset-netlist
.PHONY: check-sim-faults check-scan-faults check-mbist-faults check-reset-faults sim-top-placed

# ---------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------
# The top's final netlist comes from its sign-off run, else from the
# flow. Until the top is routed, pass SIM_TOP_NETLIST=$(SIM_TOP_PLACED).
SIM_PART_NETLIST ?= $(SIM_ROOT)/build/signoff/vtx_part.full/layout/final.v
SIM_TOP_SIGNOFF  := $(SIM_ROOT)/build/signoff/vtx_top.full/layout/final.v
SIM_TOP_FLOW     := $(SIM_ROOT)/build/vtx_top/results/ihp-sg13g2/vtx_top/base/6_final.v
SIM_TOP_NETLIST  ?= $(firstword $(wildcard $(SIM_TOP_SIGNOFF) $(SIM_TOP_FLOW)) $(SIM_TOP_SIGNOFF))
SIM_TOP_PLACED   := $(SIM_WORK)/vtx_top_placed.v
SIM_TOP_ODB      := $(SIM_ROOT)/build/vtx_top/results/ihp-sg13g2/vtx_top/base/3_place.odb

SIM_RTL := $(addprefix $(SIM_ROOT)/,$(shell python3 -c 'import json; \
  print(" ".join(json.load(open("$(SIM_ROOT)/design.json"))["files"]))'))

# Kit SRAM models, functional view
SIM_SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_SRAM_MACROS  := $(SIM_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                    $(SIM_SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                    $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_SRAM_2P_CORE := $(SIM_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# ---------------------------------------------------------------------
# Tools
# ---------------------------------------------------------------------
SIM_VERILATOR = verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --x-assign unique --x-initial unique
SIM_ICARUS    = iverilog -g2012 -gno-assertions -DFUNCTIONAL
SIM_RANDOM    = +verilator+rand+reset+2 +verilator+seed+1

# Builds a bench: top module, folder, sources
sim_verilate = $(SIM_VERILATOR) --top-module $(1) --Mdir $(2) -o $(1) $(3) > $(2).build.log 2>&1 \
  || { tail -30 $(2).build.log; echo "CHECK FAIL $(1): build failed"; exit 1; }

# Compiles the reset bench: output stem, sources
sim_compile = $(SIM_ICARUS) -s reset_fourstate -o $(1).vvp $(2) > $(1).build.log 2>&1 \
  || { tail -30 $(1).build.log; echo "CHECK FAIL reset_fourstate: build failed"; exit 1; }

# Passes only on exit status 0 with a CHECK PASS line in the log
sim_judge = set -o pipefail; $(1) 2>&1 | tee $(2) && grep -q '^CHECK PASS' $(2)

# A missing netlist fails the check
sim_need = test -f $(1) || { echo "CHECK FAIL $(2): no netlist at $(1)"; exit 1; }

# Scan flops on chains: top module, netlists
sim_flops = $$(python3 $(SIM_CHECKS)/sim_netlist.py count $(1) $(2))

# Enable pins of the kit SRAMs: top module, netlists
sim_pins = $$(python3 $(SIM_CHECKS)/sim_netlist.py enables $(1) $(2))

# Both counts for the scan shift bench: top module, netlists
sim_scan_args = +flops=$(call sim_flops,$(1),$(2)) +macro_pins=$(call sim_pins,$(1),$(2))

# ---------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------
$(SIM_WORK)/cells.v: $(SIM_CHECKS)/sim_cells.py $(SIM_CHECKS)/sim_clock_gates.v
	mkdir -p $(SIM_WORK)
	python3 $(SIM_CHECKS)/sim_cells.py $@

# Icarus can lose register bits behind a zero-delay clock tree, so its
# runs give every register output 10 ps.
$(SIM_WORK)/cells_delayed.v: $(SIM_CHECKS)/sim_cells.py $(SIM_CHECKS)/sim_clock_gates.v
	mkdir -p $(SIM_WORK)
	python3 $(SIM_CHECKS)/sim_cells.py $@ --q-delay-ps 10

# Placed top, for work before the top is routed
sim-top-placed: $(SIM_TOP_PLACED)

$(SIM_TOP_PLACED): $(SIM_TOP_ODB)
	mkdir -p $(SIM_WORK)
	echo "read_db $<; write_verilog $@" > $(SIM_WORK)/write_placed.tcl
	openroad -no_init -threads 1 -exit $(SIM_WORK)/write_placed.tcl > $(SIM_WORK)/write_placed.log 2>&1

# ---------------------------------------------------------------------
# All three, one at a time
# ---------------------------------------------------------------------
check-sim:
	$(SIM_MAKE) check-scan check-mbist check-reset

check-sim-faults:
	$(SIM_MAKE) check-scan-faults check-mbist-faults check-reset-faults

# ---------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------
check-scan:
	$(SIM_MAKE) check-scan-part check-scan-top

check-scan-part: $(SIM_WORK)/cells.v
	@$(call sim_need,$(SIM_PART_NETLIST),scan_shift)
	rm -rf $(SIM_WORK)/scan/part* && mkdir -p $(SIM_WORK)/scan
	$(call sim_verilate,scan_shift,$(SIM_WORK)/scan/part,$< $(SIM_SRAM_MACROS) $(SIM_SRAM_2P_CORE) \
	  $(SIM_PART_NETLIST) $(SIM_CHECKS)/scan_shift.sv)
	$(call sim_judge,$(SIM_WORK)/scan/part/scan_shift $(call sim_scan_args,vtx_part,$(SIM_PART_NETLIST)),$(SIM_WORK)/scan/part.log)

check-scan-top: $(SIM_WORK)/cells.v
	@$(call sim_need,$(SIM_PART_NETLIST),scan_shift)
	@$(call sim_need,$(SIM_TOP_NETLIST),scan_shift)
	rm -rf $(SIM_WORK)/scan/top* && mkdir -p $(SIM_WORK)/scan
	$(call sim_verilate,scan_shift,$(SIM_WORK)/scan/top,-DSCAN_TOP $< $(SIM_SRAM_MACROS) $(SIM_SRAM_2P_CORE) \
	  $(SIM_PART_NETLIST) $(SIM_TOP_NETLIST) $(SIM_CHECKS)/scan_shift.sv)
	$(call sim_judge,$(SIM_WORK)/scan/top/scan_shift \
	  $(call sim_scan_args,vtx_top,$(SIM_TOP_NETLIST) $(SIM_PART_NETLIST)),$(SIM_WORK)/scan/top.log)

# A cut in a partition chain with a macro enable tied high, and an
# inversion in a top segment
check-scan-faults: $(SIM_WORK)/cells.v
	@$(call sim_need,$(SIM_PART_NETLIST),scan_shift)
	@$(call sim_need,$(SIM_TOP_NETLIST),scan_shift)
	rm -rf $(SIM_WORK)/scan_faults && mkdir -p $(SIM_WORK)/scan_faults
	python3 $(SIM_CHECKS)/sim_netlist.py cut $(SIM_PART_NETLIST) $(SIM_WORK)/scan_faults/part_cut.v \
	  --chain 1 --position 400
	python3 $(SIM_CHECKS)/sim_netlist.py enable $(SIM_WORK)/scan_faults/part_cut.v \
	  $(SIM_WORK)/scan_faults/part_faults.v --pin A_MEN
	$(call sim_verilate,scan_shift,$(SIM_WORK)/scan_faults/part,$< $(SIM_SRAM_MACROS) $(SIM_SRAM_2P_CORE) \
	  $(SIM_WORK)/scan_faults/part_faults.v $(SIM_CHECKS)/scan_shift.sv)
	! ( $(call sim_judge,$(SIM_WORK)/scan_faults/part/scan_shift \
	  $(call sim_scan_args,vtx_part,$(SIM_PART_NETLIST)),$(SIM_WORK)/scan_faults/part.log) )
	grep -q '^chain 1: the walking one did not come out' $(SIM_WORK)/scan_faults/part.log
	grep -q '^macro g_bank\[0\]\.u_bank/u_sram/u_macro A_MEN asserted at shift 0$$' $(SIM_WORK)/scan_faults/part.log
	python3 $(SIM_CHECKS)/sim_netlist.py invert $(SIM_TOP_NETLIST) $(SIM_WORK)/scan_faults/top_inverted.v \
	  --chain 5 --position 150
	$(call sim_verilate,scan_shift,$(SIM_WORK)/scan_faults/top,-DSCAN_TOP $< $(SIM_SRAM_MACROS) $(SIM_SRAM_2P_CORE) \
	  $(SIM_PART_NETLIST) $(SIM_WORK)/scan_faults/top_inverted.v $(SIM_CHECKS)/scan_shift.sv)
	! ( $(call sim_judge,$(SIM_WORK)/scan_faults/top/scan_shift \
	  $(call sim_scan_args,vtx_top,$(SIM_TOP_NETLIST) $(SIM_PART_NETLIST)),$(SIM_WORK)/scan_faults/top.log) )
	grep -q '^chain 5: the pattern comes out inverted' $(SIM_WORK)/scan_faults/top.log
	@echo "FAULTS SEEN scan_shift: vtx_part chain 1 cut and a bank's A_MEN high, vtx_top chain 5 inverted"

# ---------------------------------------------------------------------
# MBIST through the TAP
# ---------------------------------------------------------------------
check-mbist: $(SIM_WORK)/cells.v
	@$(call sim_need,$(SIM_PART_NETLIST),mbist_netlist)
	@$(call sim_need,$(SIM_TOP_NETLIST),mbist_netlist)
	rm -rf $(SIM_WORK)/mbist && mkdir -p $(SIM_WORK)/mbist
	$(call sim_verilate,mbist_netlist,$(SIM_WORK)/mbist/top,$< $(SIM_SRAM_MACROS) $(SIM_SRAM_2P_CORE) \
	  $(SIM_PART_NETLIST) $(SIM_TOP_NETLIST) $(SIM_CHECKS)/mbist_netlist.sv)
	$(call sim_judge,$(SIM_WORK)/mbist/top/mbist_netlist $(SIM_RANDOM),$(SIM_WORK)/mbist/top.log)

# Histogram bank 1 of partition 2 reads one bit wrong on port A, which
# is fail bit 12
check-mbist-faults: $(SIM_WORK)/cells.v
	@$(call sim_need,$(SIM_PART_NETLIST),mbist_netlist)
	@$(call sim_need,$(SIM_TOP_NETLIST),mbist_netlist)
	rm -rf $(SIM_WORK)/mbist_faults && mkdir -p $(SIM_WORK)/mbist_faults
	python3 $(SIM_CHECKS)/mbist_netlist.py $(SIM_WORK)/mbist_faults/sram_2p_fault.v
	$(call sim_verilate,mbist_netlist,$(SIM_WORK)/mbist_faults/top,$< $(SIM_SRAM_MACROS) \
	  $(SIM_WORK)/mbist_faults/sram_2p_fault.v $(SIM_PART_NETLIST) $(SIM_TOP_NETLIST) $(SIM_CHECKS)/mbist_netlist.sv)
	! ( $(call sim_judge,$(SIM_WORK)/mbist_faults/top/mbist_netlist $(SIM_RANDOM) \
	  '+fault_macro=u_part2.g_bank[1].',$(SIM_WORK)/mbist_faults/top.log) )
	grep -q 'CHECK FAIL mbist_netlist: MBIST_STATUS [0-9a-f]*, fail bits 12$$' $(SIM_WORK)/mbist_faults/top.log
	@echo "FAULTS SEEN mbist_netlist: partition 2 bank 1 reported as fail bit 12 alone"

# ---------------------------------------------------------------------
# Four-state reset
# ---------------------------------------------------------------------
check-reset:
	$(SIM_MAKE) check-reset-rtl check-reset-netlist

check-reset-rtl: $(SIM_WORK)/cells_delayed.v
	rm -rf $(SIM_WORK)/reset/rtl* && mkdir -p $(SIM_WORK)/reset
	$(call sim_compile,$(SIM_WORK)/reset/rtl,$(SIM_RTL) $< $(SIM_SRAM_MACROS) $(SIM_SRAM_2P_CORE) \
	  $(SIM_CHECKS)/reset_fourstate.sv)
	$(call sim_judge,vvp -n $(SIM_WORK)/reset/rtl.vvp +view=rtl,$(SIM_WORK)/reset/rtl.log)

check-reset-netlist: $(SIM_WORK)/cells_delayed.v
	@$(call sim_need,$(SIM_PART_NETLIST),reset_fourstate)
	@$(call sim_need,$(SIM_TOP_NETLIST),reset_fourstate)
	rm -rf $(SIM_WORK)/reset/netlist* && mkdir -p $(SIM_WORK)/reset
	$(call sim_compile,$(SIM_WORK)/reset/netlist,$< $(SIM_SRAM_MACROS) $(SIM_SRAM_2P_CORE) \
	  $(SIM_PART_NETLIST) $(SIM_TOP_NETLIST) $(SIM_CHECKS)/reset_fourstate.sv)
	$(call sim_judge,vvp -n $(SIM_WORK)/reset/netlist.vvp +view=netlist,$(SIM_WORK)/reset/netlist.log)

# The in_ready register without its reset, in the RTL and in the netlist
check-reset-faults: $(SIM_WORK)/cells_delayed.v
	@$(call sim_need,$(SIM_PART_NETLIST),reset_fourstate)
	@$(call sim_need,$(SIM_TOP_NETLIST),reset_fourstate)
	rm -rf $(SIM_WORK)/reset_faults && mkdir -p $(SIM_WORK)/reset_faults
	python3 $(SIM_CHECKS)/reset_fourstate.py $(SIM_ROOT)/rtl/vtx_decoder.sv \
	  $(SIM_WORK)/reset_faults/vtx_decoder.sv --register in_ready
	$(call sim_compile,$(SIM_WORK)/reset_faults/rtl,$(filter-out %/vtx_decoder.sv,$(SIM_RTL)) \
	  $(SIM_WORK)/reset_faults/vtx_decoder.sv $< $(SIM_SRAM_MACROS) $(SIM_SRAM_2P_CORE) \
	  $(SIM_CHECKS)/reset_fourstate.sv)
	! ( $(call sim_judge,vvp -n $(SIM_WORK)/reset_faults/rtl.vvp +view=rtl-unreset,$(SIM_WORK)/reset_faults/rtl.log) )
	grep -q '^in_ready unknown from' $(SIM_WORK)/reset_faults/rtl.log
	python3 $(SIM_CHECKS)/sim_netlist.py unreset $(SIM_TOP_NETLIST) $(SIM_WORK)/reset_faults/top_unreset.v \
	  --port in_ready
	$(call sim_compile,$(SIM_WORK)/reset_faults/netlist,$< $(SIM_SRAM_MACROS) $(SIM_SRAM_2P_CORE) \
	  $(SIM_PART_NETLIST) $(SIM_WORK)/reset_faults/top_unreset.v $(SIM_CHECKS)/reset_fourstate.sv)
	! ( $(call sim_judge,vvp -n $(SIM_WORK)/reset_faults/netlist.vvp +view=netlist-unreset,$(SIM_WORK)/reset_faults/netlist.log) )
	grep -q '^in_ready unknown from' $(SIM_WORK)/reset_faults/netlist.log
	@echo "FAULTS SEEN reset_fourstate: in_ready without reset, in the RTL and in the netlist"
