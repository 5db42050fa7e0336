# Amiens-RMU build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_DIR ?= build/flow
# Thread counts are pinned, since OpenROAD's results repeat exactly only at a
# fixed count. Detailed routing, the longest step, gets more.
NUM_CORES := 8
ROUTE_CORES := 12
export FLOW_HOME ?= /opt/orfs/flow
CONFIG := signoff/amiens_rmu.toml
export TMPDIR := /tmp

# Sources, from design.json unless given
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Cell bans
# The platform sets its own list, so ours goes on the command line of every
# ORFS run. DFFHQx4 has no scan twin, and SLVT is kept out of registers and latches.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* \
  DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

ORFS_WORK := $(abspath $(FLOW_DIR))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/amiens_rmu/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  VERILOG_FILES="$(abspath $(RTL_FILES))"

export FLOW_DIR NUM_CORES DONT_USE_CELLS
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: all synth floorplan pdn place scan cts route fix sync final test early ci signoff check-floorplan floorplan-case picture clean-flow FORCE
.PHONY: unit-counts four-state four-state-case check-scan check-final slvt-case scan-check-case scan-sim scan-sim-case
all: place

# Input stamps
# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so content, not dates, decides which stage runs again.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(FLOW_DIR)/synth.inputs: FORCE
	$(call stamp,$(RTL_FILES) flow/config.mk flow/synth.tcl,$(RTL_FILES) $(DONT_USE_CELLS))

$(FLOW_DIR)/floorplan.inputs: FORCE
	$(call stamp,flow/kit.tcl flow/floorplan.tcl flow/srams.tcl flow/amiens_rmu.sdc,$(DONT_USE_CELLS))

$(FLOW_DIR)/pdn.inputs: FORCE
	$(call stamp,flow/kit.tcl flow/pdn.tcl,)

$(FLOW_DIR)/place.inputs: FORCE
	$(call stamp,flow/kit.tcl flow/place.tcl flow/scan_swap.tcl flow/spare_cells.tcl flow/scan_enable_tree.tcl flow/amiens_rmu.sdc,$(DONT_USE_CELLS))

$(FLOW_DIR)/scan.inputs: FORCE
	$(call stamp,flow/scan_stitch.tcl,)

$(FLOW_DIR)/reorder.inputs: FORCE
	$(call stamp,flow/scan_reorder.tcl,)

$(FLOW_DIR)/cts.inputs: FORCE
	$(call stamp,flow/kit.tcl flow/cts.tcl flow/amiens_rmu.sdc,$(DONT_USE_CELLS))

$(FLOW_DIR)/repair.inputs: FORCE
	$(call stamp,flow/kit.tcl flow/repair.tcl flow/amiens_rmu.sdc,$(DONT_USE_CELLS) $(REPAIR_STEPS))

$(FLOW_DIR)/route.inputs: FORCE
	$(call stamp,flow/kit.tcl flow/route.tcl flow/amiens_rmu.sdc,$(DONT_USE_CELLS))

$(FLOW_DIR)/fix.inputs: FORCE
	$(call stamp,flow/kit.tcl flow/routed_kit.tcl flow/route_fix.tcl flow/route_fix_route.tcl flow/route_fix_check.tcl flow/fix_session.sh flow/amiens_rmu.sdc,$(DONT_USE_CELLS) $(FIX_STEPS) 10)

$(FLOW_DIR)/sync.inputs: FORCE
	$(call stamp,flow/kit.tcl flow/routed_kit.tcl flow/sync_hold.tcl flow/route_fix_route.tcl flow/route_fix_check.tcl flow/fix_session.sh flow/amiens_rmu.sdc,$(DONT_USE_CELLS))

$(FLOW_DIR)/final.inputs: FORCE
	$(call stamp,flow/kit.tcl flow/final.tcl flow/gds_cuts.py flow/amiens_rmu.sdc,)

# Synthesis in ORFS
synth: $(FLOW_DIR)/1_synth.odb
$(FLOW_DIR)/1_synth.odb: $(FLOW_DIR)/synth.inputs
	rm -rf $(ORFS_WORK)
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_synth.odb $@
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(ORFS_WORK)/reports/asap7/amiens_rmu/base/synth_stat.txt $(FLOW_DIR)/1_synth_stat.txt

# Own stages
floorplan: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.odb $(FLOW_DIR)/floorplan.inputs
	$(OPENROAD) -log $(FLOW_DIR)/2_floorplan.log flow/floorplan.tcl

pdn: $(FLOW_DIR)/2_pdn.odb
$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/pdn.inputs
	$(OPENROAD) -log $(FLOW_DIR)/2_pdn.log flow/pdn.tcl

place: $(FLOW_DIR)/3_place.odb
$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_pdn.odb $(FLOW_DIR)/place.inputs
	$(OPENROAD) -log $(FLOW_DIR)/3_place.log flow/place.tcl

# Scan chains, stitched by location on the placed database
scan: $(FLOW_DIR)/3_scan.odb
$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/scan.inputs
	$(OPENROAD) -log $(FLOW_DIR)/3_scan.log flow/scan_stitch.tcl

# Clock tree, routing, and the final views with the GDS
cts: $(FLOW_DIR)/4_cts.odb
$(FLOW_DIR)/4_1_tree.odb: $(FLOW_DIR)/3_scan.odb $(FLOW_DIR)/cts.inputs
	$(OPENROAD) -log $(FLOW_DIR)/4_1_tree.log flow/cts.tcl

# Scan chains reordered on the tree: within each run between lockup latches,
# the flops of one leaf go together, so that few shift steps cross branches
# whose arrival differs at FF (flow/scan_reorder.tcl). It writes the new chain
# list, 4_scan_chains.txt, beside its database.
$(FLOW_DIR)/4_1_scan.odb: $(FLOW_DIR)/4_1_tree.odb $(FLOW_DIR)/reorder.inputs
	$(OPENROAD) -log $(FLOW_DIR)/4_1_scan.log flow/scan_reorder.tcl

# Repair after the tree, one corner a session: setup at the slow corner, hold
# at the fast, typical and slow corners, and setup again.
REPAIR_STEPS := 4_2_setup:slow:setup 4_3_hold_fast:fast:hold 4_4_hold_typical:typical:hold \
  4_5_hold_slow:slow:hold 4_cts:slow:setup
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_1_scan.odb $(FLOW_DIR)/repair.inputs
	input=$(FLOW_DIR)/4_1_scan.odb; \
	for entry in $(REPAIR_STEPS); do \
	  IFS=: read -r name corner step <<< "$$entry"; \
	  REPAIR_IN=$$input REPAIR_OUT=$(FLOW_DIR)/$$name.odb.tmp KIT_CORNERS=$$corner REPAIR_STEP=$$step \
	    $(OPENROAD) -log $(FLOW_DIR)/$$name.log flow/repair.tcl; \
	  mv $(FLOW_DIR)/$$name.odb.tmp $(FLOW_DIR)/$$name.odb; \
	  input=$(FLOW_DIR)/$$name.odb; \
	done

route: $(FLOW_DIR)/5_route.odb
$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/route.inputs
	NUM_CORES=$(ROUTE_CORES) KIT_CORNERS=slow openroad -exit -no_init -threads $(ROUTE_CORES) -log $(FLOW_DIR)/5_route.log flow/route.tcl

# Repair on the routed database with extracted wires, one corner a round,
# then one routing session for what the rounds changed, in passes with a rule
# check after each (flow/fix_session.sh, which goes on from the last finished
# step when a run was stopped)
FIX_STEPS := 5_0_fix_slew:fast:slew 5_1_fix_clock:typical:clock 5_2_fix_setup:slow:setup 5_3_fix_hold_fast:fast:hold \
  5_4_fix_hold_typical:typical:hold 5_5_fix_hold_slow:slow:hold
# The setup round aims at 10 ps here. Aimed at 40 ps on 1.2's revised RTL,
# it read +40.3 ps on the routed database, the fast hold round after it took
# that to +13.5 ps with hold buffers on input ports that also start the
# slowest paths (ce_rsp_ready into the tracker's port), and the routed
# database read +18.1 ps, against +18.9 ps at the 10 ps aim
# (runs/release_1_2.rst).
FIX_ENV = KIT_UPDATE_DIR= FIX_DIR=$(FLOW_DIR) FIX_PREFIX=fix FIX_SETUP_MARGIN=10
fix: $(FLOW_DIR)/5_fix.odb
$(FLOW_DIR)/5_fix.odb: $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/fix.inputs
	$(FIX_ENV) SESSION_DIR=$(FLOW_DIR) SESSION_IN=$(FLOW_DIR)/5_route.odb SESSION_OUT=$@ \
	  SESSION_ROUNDS="$(FIX_STEPS)" SESSION_PASSES=8 SESSION_ROUND_CORES=$(NUM_CORES) \
	  SESSION_ROUTE_CORES=$(ROUTE_CORES) SESSION_ROUTE_LOG=$(FLOW_DIR)/5_6_fix_route \
	  SESSION_CHECK_LOG=$(FLOW_DIR)/5_7_fix_check flow/fix_session.sh $(FLOW_DIR)/fix.inputs

# Reset synchronizers in shift on the routed database, timed at FF on
# extracted wires, then one routing session for the buffers added, and the
# same timing again on the routed result (flow/sync_hold.tcl)
SYNC_DIR := $(FLOW_DIR)/sync
SYNC_ENV = KIT_UPDATE_DIR= FIX_DIR=$(SYNC_DIR) FIX_PREFIX=sync KIT_CORNERS=fast
sync: $(FLOW_DIR)/5_sync.odb
$(FLOW_DIR)/5_sync.odb: $(FLOW_DIR)/5_fix.odb $(FLOW_DIR)/sync.inputs
	mkdir -p $(SYNC_DIR)
	$(SYNC_ENV) FIX_IN=$(FLOW_DIR)/5_fix.odb FIX_OUT=$(SYNC_DIR)/5_8_sync.odb \
	  $(OPENROAD) -log $(FLOW_DIR)/5_8_sync.log flow/sync_hold.tcl
	if (( $$(cat $(SYNC_DIR)/sync_added.txt) > 0 )); then \
	  KIT_UPDATE_DIR= FIX_DIR=$(SYNC_DIR) FIX_PREFIX=sync SESSION_DIR=$(SYNC_DIR) SESSION_IN=$(SYNC_DIR)/5_8_sync.odb \
	    SESSION_OUT=$(SYNC_DIR)/5_sync.odb SESSION_ROUNDS= SESSION_PASSES=8 SESSION_ROUND_CORES=$(NUM_CORES) \
	    SESSION_ROUTE_CORES=$(ROUTE_CORES) SESSION_ROUTE_LOG=$(FLOW_DIR)/5_9_sync_route \
	    SESSION_CHECK_LOG=$(FLOW_DIR)/5_9_sync_check flow/fix_session.sh $(FLOW_DIR)/sync.inputs; \
	else \
	  cp $(FLOW_DIR)/5_fix.odb $(SYNC_DIR)/5_sync.odb; \
	fi
	$(SYNC_ENV) SYNC_VERIFY=1 FIX_IN=$(SYNC_DIR)/5_sync.odb \
	  $(OPENROAD) -log $(FLOW_DIR)/5_9_sync_verify.log flow/sync_hold.tcl
	mv $(SYNC_DIR)/5_sync.odb $@

final: $(FLOW_DIR)/6_final.gds
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/5_sync.odb $(FLOW_DIR)/final.inputs
	$(OPENROAD) -log $(FLOW_DIR)/6_final.log flow/final.tcl

# Checks
check-floorplan: $(FLOW_DIR)/3_place.odb
	$(OPENROAD) -log $(FLOW_DIR)/check_floorplan.log scripts/check_floorplan.tcl

# The floorplan check run on a database with one SRAM moved, which it must reject
floorplan-case: $(FLOW_DIR)/3_place.odb
	$(OPENROAD) -log $(FLOW_DIR)/case_moved_sram.log tests/cases/moved_sram.tcl
	if CHECK_DB=$(FLOW_DIR)/case_moved_sram.odb $(OPENROAD) -log $(FLOW_DIR)/check_floorplan_case.log scripts/check_floorplan.tcl; then \
	  echo "floorplan check accepted a moved SRAM"; exit 1; \
	elif grep -q '^FAIL macros: .*u_bank0.g_way.*2.*u_sram' $(FLOW_DIR)/check_floorplan_case.log; then \
	  echo "floorplan check rejected the moved SRAM, as it must"; \
	else \
	  echo "floorplan check failed, but not on the moved SRAM"; exit 1; \
	fi

# Outline, rows, SRAM places, power grid, pins and pin order of a database
# against release 1.0's (tests/cases/release_1_0_layout.txt and
# release_1_0.pins, written by scripts/layout_dump.tcl and
# scripts/pin_order.tcl from the power-grid stage of 1.0's commit 88d25c5).
# The ECO keeps the frozen block's pins, outline and SRAM places (signoff's
# frozen check and make check-eco), so the frozen block is compared here.
LAYOUT_REF := tests/cases/release_1_0
LAYOUT_DB ?= $(FLOW_DIR)/6_final.odb
LAYOUT_OUT ?= $(FLOW_DIR)/layout_compare
.PHONY: layout-compare layout-compare-case
layout-compare: $(LAYOUT_DB)
	LAYOUT_DUMP_DB=$(LAYOUT_DB) LAYOUT_DUMP_OUT=$(LAYOUT_OUT).txt \
	  $(OPENROAD) -log $(LAYOUT_OUT)_dump.log scripts/layout_dump.tcl
	PIN_ORDER_DB=$(LAYOUT_DB) PIN_ORDER_OUT=$(LAYOUT_OUT).pins \
	  $(OPENROAD) -log $(LAYOUT_OUT)_pins.log scripts/pin_order.tcl
	status=0; \
	diff <(grep -v '^#' $(LAYOUT_REF)_layout.txt) <(grep -v '^#' $(LAYOUT_OUT).txt) || status=1; \
	diff <(grep -v '^#' $(LAYOUT_REF).pins) <(grep -v '^#' $(LAYOUT_OUT).pins) || status=1; \
	if ((status)); then echo "FAIL layout-compare: $(LAYOUT_DB) differs from release 1.0"; exit 1; fi
	echo "layout-compare: outline, rows, $$(grep -c '^macro' $(LAYOUT_OUT).txt) SRAM places, $$(grep -c '^grid' $(LAYOUT_OUT).txt) grid layers and $$(grep -vc '^#' $(LAYOUT_OUT).pins) pins of $(LAYOUT_DB) equal release 1.0's"

# The comparison run on a database with one SRAM moved, which it must reject
layout-compare-case: $(FLOW_DIR)/3_place.odb
	$(OPENROAD) -log $(FLOW_DIR)/case_moved_sram.log tests/cases/moved_sram.tcl
	if $(MAKE) --no-print-directory layout-compare LAYOUT_DB=$(FLOW_DIR)/case_moved_sram.odb \
	    LAYOUT_OUT=$(FLOW_DIR)/layout_compare_case > $(FLOW_DIR)/layout_compare_case.log 2>&1; then \
	  echo "layout comparison accepted a moved SRAM"; exit 1; \
	elif grep -q '^> macro u_bank0.g_way.*2.*u_sram' $(FLOW_DIR)/layout_compare_case.log; then \
	  echo "layout comparison rejected the moved SRAM, as it must"; \
	else \
	  cat $(FLOW_DIR)/layout_compare_case.log; echo "layout comparison failed, but not on the moved SRAM"; exit 1; \
	fi

# Cells and flops by unit, from a synthesis that keeps the hierarchy for counting only
UNIT_DIR ?= build/unit_counts
unit-counts:
	mkdir -p $(UNIT_DIR)
	UNIT_RTL="$(abspath $(RTL_FILES))" UNIT_OUT=$(abspath $(UNIT_DIR)) \
	  yosys -m slang -c scripts/unit_counts.tcl > $(UNIT_DIR)/unit_counts.log
	python3 scripts/unit_counts.py $(UNIT_DIR)/unit_stat.json | tee $(UNIT_DIR)/units.txt

# Router rule check of the windows that hold no logic cell, which no drc
# draw of sign-off picks (scripts/window_rule_check.tcl)
WINDOW_DB ?= $(FLOW_DIR)/6_final.odb
WINDOW_OUT ?= $(FLOW_DIR)/window_rule_check
.PHONY: window-rule-check window-rule-check-case
window-rule-check: $(WINDOW_DB)
	WINDOW_DB=$(WINDOW_DB) WINDOW_OUT=$(WINDOW_OUT) $(OPENROAD) -log $(WINDOW_OUT).log scripts/window_rule_check.tcl

# The same check on the final database with an M5 wire laid across a supply
# strap over an SRAM, which it must reject
window-rule-check-case: $(FLOW_DIR)/6_final.gds
	$(OPENROAD) -log $(FLOW_DIR)/case_window_short.log tests/cases/window_short.tcl
	if WINDOW_DB=$(FLOW_DIR)/case_window_short.odb WINDOW_OUT=$(FLOW_DIR)/window_rule_check_case \
	    $(OPENROAD) -log $(FLOW_DIR)/window_rule_check_case.log scripts/window_rule_check.tcl > /dev/null; then \
	  echo "window rule check accepted a wire across a strap"; exit 1; \
	elif grep -q '^window rule check: column [0-9]*, row [0-9]*: Short' $(FLOW_DIR)/window_rule_check_case.log; then \
	  echo "window rule check rejected the wire across a strap, as it must"; \
	else \
	  echo "window rule check failed, but not on the wire across a strap"; exit 1; \
	fi

# Four-state simulation of the synthesized netlist in Icarus
four-state: $(FLOW_DIR)/1_synth.odb
	scripts/four_state_sim.sh

# The four-state simulation run on a netlist whose ce_rsp_valid register has lost its reset
four-state-case: $(FLOW_DIR)/1_synth.odb
	python3 tests/cases/unreset_output.py $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/case_unreset_output.v
	if FOUR_STATE_NETLIST=$(FLOW_DIR)/case_unreset_output.v FOUR_STATE_DIR=$(FLOW_DIR)/four_state_case \
	    scripts/four_state_sim.sh > $(FLOW_DIR)/four_state_case.log; then \
	  echo "four-state simulation accepted an unreset ce_rsp_valid"; exit 1; \
	elif grep -q '^cycle [0-9]*: ce_rsp_valid is' $(FLOW_DIR)/four_state_case.log; then \
	  echo "four-state simulation rejected the unreset ce_rsp_valid, as it must"; \
	else \
	  echo "four-state simulation failed, but not on ce_rsp_valid"; exit 1; \
	fi

# Floorplan, scan and SLVT targets on the stitched database, and on the routed
# one (the placed one until routing has written it)
FINAL_DB = $(firstword $(wildcard $(FLOW_DIR)/6_final.odb) $(FLOW_DIR)/3_place.odb)
check-scan: $(FLOW_DIR)/3_scan.odb
	CHECK_DB=$(FLOW_DIR)/3_scan.odb $(OPENROAD) -log $(FLOW_DIR)/check_scan.log scripts/check_floorplan.tcl

check-final: $(FINAL_DB)
	CHECK_DB=$(FINAL_DB) $(OPENROAD) -log $(FLOW_DIR)/check_final.log scripts/check_floorplan.tcl

# Spare cells by name, cell and place, and their reach over the standard
# cells, from the routed database once it exists (SPARE_DB to choose another)
SPARE_DB ?= $(FINAL_DB)
.PHONY: spare-list
spare-list: $(SPARE_DB)
	SPARE_DB=$(SPARE_DB) $(OPENROAD) -log $(FLOW_DIR)/spare_list.log scripts/spare_list.tcl

# The floorplan check run on a database with one spare gate freed and moved,
# which it must reject
.PHONY: spare-case
spare-case: $(FLOW_DIR)/3_place.odb
	$(OPENROAD) -log $(FLOW_DIR)/case_loose_spare.log tests/cases/loose_spare.tcl
	if CHECK_DB=$(FLOW_DIR)/case_loose_spare.odb $(OPENROAD) -log $(FLOW_DIR)/check_floorplan_spare.log scripts/check_floorplan.tcl; then \
	  echo "floorplan check accepted a loose spare"; exit 1; \
	elif grep -q '^FAIL spares: .*spare_.*_nand2_0 is not dont_touch' $(FLOW_DIR)/check_floorplan_spare.log; then \
	  echo "floorplan check rejected the loose spare, as it must"; \
	else \
	  echo "floorplan check failed, but not on the loose spare"; exit 1; \
	fi

# The floorplan check run on a database with 30% SLVT cells, which it must reject
slvt-case: $(FLOW_DIR)/3_place.odb
	$(OPENROAD) -log $(FLOW_DIR)/case_slvt.log tests/cases/slvt_heavy.tcl
	if CHECK_DB=$(FLOW_DIR)/case_slvt.odb $(OPENROAD) -log $(FLOW_DIR)/check_floorplan_slvt.log scripts/check_floorplan.tcl; then \
	  echo "floorplan check accepted 30% SLVT"; exit 1; \
	elif grep -q '^FAIL slvt' $(FLOW_DIR)/check_floorplan_slvt.log; then \
	  echo "floorplan check rejected 30% SLVT, as it must"; \
	else \
	  echo "floorplan check failed, but not on the SLVT share"; exit 1; \
	fi

# The floorplan check run on the stitched database with chain 3 cut, which it must reject
scan-check-case: $(FLOW_DIR)/3_scan.odb
	$(OPENROAD) -log $(FLOW_DIR)/case_cut_chain.log tests/cases/cut_scan_chain.tcl
	if CHECK_DB=$(FLOW_DIR)/case_cut_chain.odb $(OPENROAD) -log $(FLOW_DIR)/check_floorplan_cut.log scripts/check_floorplan.tcl; then \
	  echo "floorplan check accepted a cut chain"; exit 1; \
	elif grep -q '^FAIL scan_chains' $(FLOW_DIR)/check_floorplan_cut.log; then \
	  echo "floorplan check rejected the cut chain, as it must"; \
	else \
	  echo "floorplan check failed, but not on the chains"; exit 1; \
	fi

# Scan shift simulation through every chain, on 6_final.v once routing has
# written it, else on a netlist of the stitched database
scan-sim: $(FLOW_DIR)/3_scan.odb
	tclsh scripts/scan_shift_sim.tcl

# The shift simulation run on a netlist with chain 3 cut, which it must reject
scan-sim-case: $(FLOW_DIR)/3_scan.odb
	$(OPENROAD) -log $(FLOW_DIR)/case_cut_chain.log tests/cases/cut_scan_chain.tcl
	if SCAN_NETLIST=$(FLOW_DIR)/case_cut_chain.v SCAN_SIM_DIR=$(FLOW_DIR)/scan_sim_case tclsh scripts/scan_shift_sim.tcl; then \
	  echo "scan shift simulation accepted a cut chain"; exit 1; \
	else \
	  echo "scan shift simulation rejected the cut chain, as it must"; \
	fi

# Hold census at FF on the tree stage's databases, before and after the scan
# reorder: every endpoint below the repair's aim, by class
# (scripts/hold_census.tcl, which writes a table and a CSV of every endpoint)
.PHONY: hold-census hold-census-case
hold-census: $(FLOW_DIR)/4_1_scan.odb
	for stage in 4_1_tree 4_1_scan; do \
	  CENSUS_DB=$(FLOW_DIR)/$$stage.odb CENSUS_OUT=$(FLOW_DIR)/census_$$stage \
	    $(OPENROAD) -log $(FLOW_DIR)/census_$$stage.log scripts/hold_census.tcl; \
	done

# Hold buffers by the class of endpoint that they serve, after the tree
# stage's repair sessions and on the final database
# (scripts/hold_buffer_classes.tcl)
.PHONY: hold-buffers
hold-buffers: $(FLOW_DIR)/6_final.gds
	for stage in 4_cts 6_final; do \
	  CLASS_DB=$(FLOW_DIR)/$$stage.odb CLASS_OUT=$(FLOW_DIR)/hold_buffers_$$stage \
	    $(OPENROAD) -log $(FLOW_DIR)/hold_buffers_$$stage.log scripts/hold_buffer_classes.tcl; \
	done

# The class trace run on the stitched database, which holds no hold buffer,
# so that it must fail
.PHONY: hold-buffers-case
hold-buffers-case: $(FLOW_DIR)/3_scan.odb
	if CLASS_DB=$(FLOW_DIR)/3_scan.odb CLASS_OUT=$(FLOW_DIR)/hold_buffers_case \
	    $(OPENROAD) scripts/hold_buffer_classes.tcl > $(FLOW_DIR)/hold_buffers_case.log 2>&1; then \
	  echo "hold buffer classes accepted a database without hold buffers"; exit 1; \
	elif grep -q 'hold buffer classes: no hold buffer in' $(FLOW_DIR)/hold_buffers_case.log; then \
	  echo "hold buffer classes refused the database without hold buffers, as it must"; \
	else \
	  echo "hold buffer classes failed, but not on the missing hold buffers"; exit 1; \
	fi

# The census run on the stitched database, which has no clock tree yet, so
# that it must refuse it
hold-census-case: $(FLOW_DIR)/3_scan.odb
	if CENSUS_DB=$(FLOW_DIR)/3_scan.odb CENSUS_OUT=$(FLOW_DIR)/census_case \
	    $(OPENROAD) scripts/hold_census.tcl > $(FLOW_DIR)/census_case.log 2>&1; then \
	  echo "hold census accepted a database without a clock tree"; exit 1; \
	elif grep -q 'census: no clock tree' $(FLOW_DIR)/census_case.log; then \
	  echo "hold census refused the database without a clock tree, as it must"; \
	else \
	  echo "hold census failed, but not on the missing clock tree"; exit 1; \
	fi

# Kit update
# The changed kit is built from the installed one under build/, and its cost is
# timed on a routed database before anything is repaired.
KIT_UPDATE_DIR := build/kit_update
KIT_COST_DB ?= $(FLOW_DIR)/6_final.odb
.PHONY: kit-update kit-update-cost
kit-update: $(KIT_UPDATE_DIR)/dont_use.txt
$(KIT_UPDATE_DIR)/dont_use.txt: scripts/kit_update.py
	python3 scripts/kit_update.py --out $(KIT_UPDATE_DIR)

kit-update-cost: $(KIT_UPDATE_DIR)/dont_use.txt
	mkdir -p $(KIT_UPDATE_DIR)/cost
	for rc in installed scaled; do for corner in slow fast; do \
	  KIT_DB=$(KIT_COST_DB) KIT_RC=$$rc KIT_CORNER=$$corner \
	  $(OPENROAD) -log $(KIT_UPDATE_DIR)/cost/$${rc}_$$corner.log scripts/kit_update_timing.tcl; \
	done; done
	grep -h "^kit update cost [a-z]*_" $(KIT_UPDATE_DIR)/cost/*.log

# Layout picture for the README
# The GUI draws offscreen. Sixteen colors keep the file small.
picture: $(FLOW_DIR)/6_final.gds
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(FLOW_DIR)/6_final.odb PICTURE=$(abspath $(FLOW_DIR))/routed.png \
	  openroad -no_init -gui flow/picture.tcl
	convert $(FLOW_DIR)/routed.png -colors 16 -strip PNG8:runs/amiens_rmu_routed.png

test:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/test

early: $(FLOW_DIR)/3_place.odb
	signoff run $(CONFIG) --early $(FLOW_DIR)/3_place.odb

ci: test place check-floorplan early

# Full sign-off from a clean checkout
# Every stage to the GDS and the updated kit are built first. The parts then
# run side by side in one make of SIGNOFF_SLOTS jobs: the command and every own
# check on the frozen block, and the kit-update ECO on a copy of its routed
# database followed by the command on the ECO's configuration and the ECO's
# own checks. Each part writes its log and status to SIGNOFF_LOGS, a failing
# part skips only the parts that read its result, and the closing table
# (times.txt) fails the target if any part did not pass.
OWN_CHECKS := four-state four-state-case check-floorplan floorplan-case check-scan \
  scan-check-case check-final slvt-case spare-case scan-sim scan-sim-case hold-census hold-census-case
ECO_CONFIG := signoff/amiens_rmu_eco.toml
OWN_ECO_CHECKS := check-eco check-eco-case
SIGNOFF_PARTS := eco eco-run check-eco frozen-run $(OWN_CHECKS) check-eco-case
SIGNOFF_LOGS := $(FLOW_DIR)/signoff_logs
SIGNOFF_NEEDS := flow

# Slots and threads
# Three slots hold the ECO, the frozen run and one own check at a time. The
# ECO routes at 12 threads, so the frozen run gets the other 3 cores. The
# ECO's run starts when both have ended and keeps the 8 cores of its release
# run, since its rtl check (20 minutes on one core) sets its length anyway.
SIGNOFF_SLOTS := 3
FROZEN_RUN_CORES := 3
ECO_RUN_CORES := 8
CHECK_CORES := 1

# The input stamps are rewritten by every make that reaches them, so parts
# that ran their own make side by side would race on them and could start the
# flow again. The flow is complete by then, so each part's make holds them as
# they are.
SETTLED := $(foreach stage,synth floorplan pdn place scan cts reorder repair route fix sync final,-o $(FLOW_DIR)/$(stage).inputs) \
  -o $(KIT_UPDATE_DIR)/dont_use.txt
PART := scripts/signoff_part.sh run $(SIGNOFF_LOGS)
FLOW_MAKE = $(MAKE) --no-print-directory
PART_MAKE = $(MAKE) --no-print-directory $(SETTLED)

.PHONY: $(addprefix signoff-,$(SIGNOFF_PARTS))
signoff:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	$(PART) flow -- $(FLOW_MAKE) final kit-update
	$(MAKE) --no-print-directory -j $(SIGNOFF_SLOTS) $(SETTLED) $(addprefix signoff-,$(SIGNOFF_PARTS))
	scripts/signoff_part.sh table $(SIGNOFF_LOGS) flow $(SIGNOFF_PARTS)

# Frozen block
signoff-frozen-run:
	$(PART) frozen-run $(SIGNOFF_NEEDS) -- signoff run $(CONFIG) -D flow=$(FLOW_DIR) -j $(FROZEN_RUN_CORES)

$(addprefix signoff-,$(OWN_CHECKS) check-eco-case): signoff-%:
	$(PART) $* $(SIGNOFF_NEEDS) -- $(PART_MAKE) NUM_CORES=$(CHECK_CORES) $*

# Both cut-chain cases write case_cut_chain.odb and .v
signoff-scan-sim-case: | signoff-scan-check-case

# Kit-update ECO
# Its run also waits for the frozen run, so that two runs of the command never
# share the machine's memory.
signoff-eco:
	$(PART) eco $(SIGNOFF_NEEDS) -- $(PART_MAKE) eco

signoff-eco-run: signoff-eco | signoff-frozen-run
	$(PART) eco-run eco -- signoff run $(ECO_CONFIG) -D frozen=$(FLOW_DIR) -D eco=$(ECO_DIR) -j $(ECO_RUN_CORES)

signoff-check-eco: signoff-eco
	$(PART) check-eco eco -- $(PART_MAKE) check-eco

# Two parts run as in make signoff, with the four-state simulation given a
# netlist whose ce_rsp_valid register has lost its reset: the other part must
# still run and pass, and the table must fail
.PHONY: signoff-case
signoff-case: $(FLOW_DIR)/1_synth.odb
	python3 tests/cases/unreset_output.py $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/case_signoff_part.v
	rm -rf $(FLOW_DIR)/signoff_case
	FOUR_STATE_NETLIST=$(FLOW_DIR)/case_signoff_part.v FOUR_STATE_DIR=$(FLOW_DIR)/four_state_signoff_case \
	  $(MAKE) --no-print-directory -j 2 $(SETTLED) SIGNOFF_LOGS=$(FLOW_DIR)/signoff_case SIGNOFF_NEEDS= \
	  signoff-four-state signoff-four-state-case
	if scripts/signoff_part.sh table $(FLOW_DIR)/signoff_case four-state four-state-case; then \
	  echo "sign-off table passed with a failing part"; exit 1; \
	elif grep -q '^four-state  .* fail' $(FLOW_DIR)/signoff_case/times.txt && \
	    grep -q '^four-state-case .* pass$$' $(FLOW_DIR)/signoff_case/times.txt; then \
	  echo "sign-off table failed on the four-state part alone, as it must"; \
	else \
	  echo "sign-off table failed, but not on the four-state part alone"; exit 1; \
	fi

# Bank 0 alone: updates into its one-place update queue while Issue is held by the init sweep
# and back to back, a core reset with the place full and with an update offered at the reset
# edge, and read counters after reads spread over idle cycles (tests/rmu_bank_update_tb.sv)
.PHONY: bank-update-test bank-update-case init-reset-test init-reset-case commit-hold-test commit-hold-case
CASE_DIR := build/tests/cases
bank-update-test:
	tests/run_bank_test.sh rmu_bank_update_tb

# The same test on a bank whose update place takes an update without its ready, which it must reject
bank-update-case:
	rm -rf $(CASE_DIR)/ready_ignored && mkdir -p $(CASE_DIR)/ready_ignored && cp -r rtl $(CASE_DIR)/ready_ignored/
	sed -i 's/if (update.valid && update_ready) begin/if (update.valid) begin/' $(CASE_DIR)/ready_ignored/rtl/rmu_bank.sv
	if BANK_TEST_DIR=$(CASE_DIR)/ready_ignored/sim tests/run_bank_test.sh rmu_bank_update_tb \
	    $(CASE_DIR)/ready_ignored/rtl > $(CASE_DIR)/ready_ignored.log; then \
	  echo "bank update test accepted a place that ignores its ready"; exit 1; \
	elif grep -q '^BENCH FAIL.*update never taken' $(CASE_DIR)/ready_ignored.log; then \
	  echo "bank update test rejected the place that ignores its ready, as it must"; \
	else \
	  echo "bank update test failed, but not on the update place"; exit 1; \
	fi

# Both banks' init_done and sweep compared at every edge through core resets in and just after
# the sweep, a register reset and test mode, with ce_cmd_ready at R5 + INIT_CYCLES
# (tests/amiens_rmu_init_reset_tb.sv)
init-reset-test:
	tests/run_top_test.sh amiens_rmu_init_reset_tb

# The same test with bank 1 reset one edge early, which it must reject
init-reset-case:
	rm -rf $(CASE_DIR)/bank1_early && mkdir -p $(CASE_DIR)/bank1_early && cp -r rtl $(CASE_DIR)/bank1_early/
	awk '/u_bank1 \(/ { found = 1 } found && /\.reset +\(core_reset\)/ { sub(/\(core_reset\)/, "(core_reset_ready)"); found = 0 } { print }' \
	  rtl/amiens_rmu.sv > $(CASE_DIR)/bank1_early/rtl/amiens_rmu.sv
	if TOP_TEST_DIR=$(CASE_DIR)/bank1_early/sim tests/run_top_test.sh amiens_rmu_init_reset_tb \
	    $(CASE_DIR)/bank1_early/rtl > $(CASE_DIR)/bank1_early.log; then \
	  echo "init test accepted bank 1 leaving reset early"; exit 1; \
	elif grep -q '^BENCH FAIL: [0-9]* edges with the banks apart' $(CASE_DIR)/bank1_early.log; then \
	  echo "init test rejected bank 1 leaving reset early, as it must"; \
	else \
	  echo "init test failed, but not on the banks' sweeps"; exit 1; \
	fi

# Commit done of a move held at the copy-engine response port while a write and a read of the
# page, two posts and the fill responder meet it (tests/amiens_rmu_commit_hold_tb.sv)
commit-hold-test:
	tests/run_top_test.sh amiens_rmu_commit_hold_tb

# The same test on a tracker that frees the slot when it hands its commit done to the port, which
# it must reject. The case also ignores the port's report of the presented commit done, whose
# assertion would otherwise stop the run before the bench's verdict.
commit-hold-case:
	rm -rf $(CASE_DIR)/early_free && mkdir -p $(CASE_DIR)/early_free && cp -r rtl $(CASE_DIR)/early_free/
	sed -i -e 's/if (commit_free\[s\]) begin/if (commit_taken[s]) begin/' \
	  -e "s/commit_free\[s\] = commit_shown_centre/commit_free[s] = 1'b0/" $(CASE_DIR)/early_free/rtl/rmu_tracker.sv
	if TOP_TEST_DIR=$(CASE_DIR)/early_free/sim tests/run_top_test.sh amiens_rmu_commit_hold_tb \
	    $(CASE_DIR)/early_free/rtl > $(CASE_DIR)/early_free.log; then \
	  echo "commit hold test accepted a slot freed before its commit done is presented"; exit 1; \
	elif grep -q '^BENCH FAIL: write to P line 493 left on hbm lane 0 at frame 0736ef' $(CASE_DIR)/early_free.log; then \
	  echo "commit hold test rejected the slot freed early, as it must"; \
	else \
	  echo "commit hold test failed, but not on the write's frame"; exit 1; \
	fi

clean-flow:
	rm -rf $(FLOW_DIR)

-include model/model.mk

# Kit-update ECO and hand-off views
-include eco/eco.mk
-include flow/handoff.mk
