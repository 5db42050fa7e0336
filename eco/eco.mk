# Kit-update ECO on a copy of the frozen routed database

ECO_DIR ?= build/eco
ECO_START ?= $(FLOW_DIR)/6_final.odb
ECO_CORES ?= 8
ECO_ROUTE_CORES ?= $(ROUTE_CORES)

# Repair rounds, one corner a session: data slew at the fast corner on the
# extracted wires, setup at the slow corner, hold at the fast, typical and
# slow corners, then setup again. They route nothing, and
# one routing session after them routes what they changed
# (flow/route_fix.tcl and flow/route_fix_route.tcl, as in the fix stage, with
# the updated kit).
ECO_ROUNDS := 0_slew_fast:fast:slew 1_setup_slow:slow:setup 2_hold_fast:fast:hold 3_hold_typical:typical:hold \
  4_hold_slow:slow:hold 5_setup_slow:slow:setup
ECO_CORNERS := slow typical fast
# The setup rounds aim at the plan's 40 ps. Aimed at 10 ps in 1.2's first
# build, the last one read +10.2 ps on placement estimates for the enables
# of the tracker's mapping clock gates, which routing then read at -6.1 ps.
# The ECO's last round is a setup round, so no hold round follows it.
ECO_ENV = KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) FIX_DIR=$(ECO_DIR) FIX_PREFIX=eco FIX_SETUP_MARGIN=40
ECO_OPENROAD = $(ECO_ENV) NUM_CORES=$(ECO_CORES) openroad -exit -no_init -threads $(ECO_CORES)
ECO_SCRIPTS := flow/kit.tcl flow/routed_kit.tcl flow/amiens_rmu.sdc

.PHONY: eco check-eco check-eco-case
eco: $(ECO_DIR)/6_final.gds

$(ECO_DIR)/0_frozen.odb: $(ECO_START)
	mkdir -p $(@D)
	cp $< $@

# Timing of the frozen database with the updated kit, one corner a session
$(ECO_DIR)/0_before.done: $(ECO_DIR)/0_frozen.odb $(KIT_UPDATE_DIR)/dont_use.txt eco/timing.tcl $(ECO_SCRIPTS)
	for corner in $(ECO_CORNERS); do \
	  KIT_CORNERS=$$corner ECO_IN=$(ECO_DIR)/0_frozen.odb ECO_LABEL=before \
	    $(ECO_OPENROAD) -log $(ECO_DIR)/0_before_$$corner.log eco/timing.tcl; \
	done
	touch $@

# Repair rounds and the routing session (flow/fix_session.sh, which goes on
# from the last finished step when a run was stopped)
ECO_SESSION_FILES := flow/route_fix.tcl flow/route_fix_route.tcl flow/route_fix_check.tcl \
  flow/fix_session.sh scripts/kit_update.py $(ECO_SCRIPTS)
$(ECO_DIR)/5_eco.odb: $(ECO_DIR)/0_before.done $(ECO_SESSION_FILES)
	$(ECO_ENV) SESSION_DIR=$(ECO_DIR) SESSION_IN=$(ECO_DIR)/0_frozen.odb SESSION_OUT=$@ \
	  SESSION_ROUNDS="$(ECO_ROUNDS)" SESSION_PASSES=8 SESSION_ROUND_CORES=$(ECO_CORES) \
	  SESSION_ROUTE_CORES=$(ECO_ROUTE_CORES) SESSION_ROUTE_LOG=$(ECO_DIR)/6_route \
	  SESSION_CHECK_LOG=$(ECO_DIR)/6_check flow/fix_session.sh $(ECO_SESSION_FILES)

# Views, GDS, and timing at every corner
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/5_eco.odb eco/final.tcl eco/timing.tcl flow/gds_cuts.py
	KIT_CORNERS=slow ECO_IN=$< ECO_FROZEN=$(ECO_DIR)/0_frozen.odb \
	  $(ECO_OPENROAD) -log $(ECO_DIR)/6_final.log eco/final.tcl
	for corner in $(ECO_CORNERS); do \
	  KIT_CORNERS=$$corner ECO_IN=$(ECO_DIR)/6_final.odb ECO_LABEL=after \
	    $(ECO_OPENROAD) -log $(ECO_DIR)/6_after_$$corner.log eco/timing.tcl; \
	done
	grep -h "^eco \(before\|after\|final\|changes\|route\|routed\|[0-9]_[a-z_]*\)" $(ECO_DIR)/*.log

# Own checks of the ECO: no banned cell, SRAMs where they were frozen, SLVT share
ECO_FROZEN_DB ?= $(FLOW_DIR)/6_final.odb
ECO_CHECK = KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) FROZEN_DB=$(ECO_FROZEN_DB) NUM_CORES=2 openroad -exit -no_init -threads 2
check-eco: $(ECO_DIR)/6_final.gds $(KIT_UPDATE_DIR)/dont_use.txt
	CHECK_DB=$(ECO_DIR)/6_final.odb $(ECO_CHECK) -log $(ECO_DIR)/check_eco.log scripts/check_eco.tcl

# The check run on the frozen database, which holds a banned cell (or, where
# it holds none, on a copy with one flop swapped to its banned SLVT twin); it
# must reject it
check-eco-case: $(ECO_FROZEN_DB) $(KIT_UPDATE_DIR)/dont_use.txt
	mkdir -p $(ECO_DIR)
	CASE_IN=$(ECO_FROZEN_DB) CASE_OUT=$(ECO_DIR)/case_banned.odb $(ECO_CHECK) \
	  -log $(ECO_DIR)/case_banned.log tests/cases/banned_cell.tcl
	if CHECK_DB=$(ECO_DIR)/case_banned.odb $(ECO_CHECK) -log $(ECO_DIR)/check_eco_case.log scripts/check_eco.tcl; then \
	  echo "ECO check accepted a banned cell"; exit 1; \
	elif grep -q '^FAIL banned' $(ECO_DIR)/check_eco_case.log; then \
	  echo "ECO check rejected the banned cell, as it must"; \
	else \
	  echo "ECO check failed, but not on the banned cell"; exit 1; \
	fi
