# Hand-off views of the frozen block and of its kit-update ECO

# Each set of views is read from a finished database and never starts a flow
# stage or the ECO. HANDOFF_ECO_DIR is the ECO's folder (ECO_DIR), and
# HANDOFF_STAGE lets the views be tried on an earlier database (3_place).
HANDOFF_DIR ?= build/handoff
HANDOFF_ECO_DIR ?= $(or $(ECO_DIR),build/eco)
HANDOFF_STAGE ?= 6_final
HANDOFF_CORES ?= 2
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_OPENROAD = NUM_CORES=$(HANDOFF_CORES) openroad -exit -no_init -threads $(HANDOFF_CORES)
HANDOFF_SCRIPTS := flow/handoff.tcl flow/kit.tcl flow/amiens_rmu.sdc

.PHONY: handoff handoff-frozen handoff-eco handoff-views
handoff: handoff-frozen handoff-eco

handoff-frozen:
	$(MAKE) --no-print-directory handoff-views HANDOFF_SOURCE=$(FLOW_DIR) \
	  HANDOFF_OUT=$(HANDOFF_DIR)/frozen HANDOFF_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# The ECO is extracted with the updated kit's scaled rules.
handoff-eco: $(KIT_UPDATE_DIR)/dont_use.txt
	$(MAKE) --no-print-directory handoff-views HANDOFF_SOURCE=$(HANDOFF_ECO_DIR) \
	  HANDOFF_OUT=$(HANDOFF_DIR)/eco HANDOFF_RULES=$(KIT_UPDATE_DIR)/rcx_patterns.rules

ifdef HANDOFF_OUT
HANDOFF_DB := $(HANDOFF_SOURCE)/$(HANDOFF_STAGE).odb
HANDOFF_GDS := $(HANDOFF_SOURCE)/$(HANDOFF_STAGE).gds
HANDOFF_VIEW := $(HANDOFF_OUT)/amiens_rmu
HANDOFF_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF_VIEW)_%.lib)
HANDOFF_SPEFS := $(HANDOFF_CORNERS:%=$(HANDOFF_VIEW)_%.spef)

handoff-views: $(HANDOFF_VIEW).odb $(HANDOFF_VIEW).gds $(HANDOFF_VIEW).lef $(HANDOFF_VIEW).v \
  $(HANDOFF_VIEW)_pg.v $(HANDOFF_VIEW).pins $(HANDOFF_LIBS) $(HANDOFF_SPEFS) \
  $(HANDOFF_MODES:%=$(HANDOFF_VIEW)_%.sdc)

# Source stamp
$(HANDOFF_OUT)/source.inputs: FORCE
	@test -f $(HANDOFF_DB) || { echo "handoff: $(HANDOFF_DB) does not exist"; exit 1; }
	$(call stamp,$(HANDOFF_DB) $(wildcard $(HANDOFF_GDS)) $(HANDOFF_RULES),$(HANDOFF_STAGE))

# Database and GDS
$(HANDOFF_VIEW).odb: $(HANDOFF_OUT)/source.inputs
	cp $(HANDOFF_DB) $@

$(HANDOFF_VIEW).gds: $(HANDOFF_OUT)/source.inputs
	@test -f $(HANDOFF_GDS) || { echo "handoff: $(HANDOFF_GDS) does not exist"; exit 1; }
	cp $(HANDOFF_GDS) $@

# LEF abstract and netlists
$(HANDOFF_VIEW).lef $(HANDOFF_VIEW).v $(HANDOFF_VIEW)_pg.v &: $(HANDOFF_VIEW).odb flow/handoff.tcl
	mkdir -p $(HANDOFF_OUT)/logs
	HANDOFF_STEP=abstract HANDOFF_OUT=$(HANDOFF_OUT) \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_OUT)/logs/abstract.log flow/handoff.tcl

# Pin order, with its table for the integration notes
$(HANDOFF_VIEW).pins $(HANDOFF_VIEW)_pins.rst &: $(HANDOFF_VIEW).odb scripts/pin_order.tcl
	mkdir -p $(HANDOFF_OUT)/logs
	PIN_ORDER_DB=$(HANDOFF_VIEW).odb PIN_ORDER_OUT=$(HANDOFF_VIEW).pins PIN_ORDER_TABLE=$(HANDOFF_VIEW)_pins.rst \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_OUT)/logs/pin_order.log scripts/pin_order.tcl

# Timing model and SPEF, one corner a session
# With several corners loaded, the fast model would get the slow corner's
# clock-to-output.
$(HANDOFF_VIEW)_%.lib $(HANDOFF_VIEW)_%.spef: $(HANDOFF_VIEW).odb $(HANDOFF_SCRIPTS)
	mkdir -p $(HANDOFF_OUT)/logs
	HANDOFF_STEP=corner HANDOFF_CORNER=$* HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_RULES=$(HANDOFF_RULES) \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_OUT)/logs/corner_$*.log flow/handoff.tcl

# Constraints of each mode, as read on the extracted block
$(HANDOFF_VIEW)_%.sdc: $(HANDOFF_VIEW).odb $(HANDOFF_SPEFS) $(HANDOFF_SCRIPTS)
	mkdir -p $(HANDOFF_OUT)/logs
	HANDOFF_STEP=mode SIGNOFF_MODE=$* HANDOFF_OUT=$(HANDOFF_OUT) \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_OUT)/logs/mode_$*.log flow/handoff.tcl
else
handoff-views:
	@echo "handoff-views: run make handoff, handoff-frozen or handoff-eco"; exit 1
endif
