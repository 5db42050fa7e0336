# ORFS synthesis settings for Amiens-RMU; our own Tcl stages take over from the floorplan

export DESIGN_NAME = amiens_rmu
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SDC_FILE = $(PROJECT_DIR)/flow/amiens_rmu.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Corner and threshold voltages
# The slow corner sets the clock. LVT comes first so that registers, latches and
# clock gates map to LVT, and SLVT is kept for combinational cells.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
# The stock adder map (FAx1, HAxp5) and Yosys's generic ABC pass both leave
# slow arithmetic on ASAP7, so both are off and the final ABC run maps for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
# Flip-flops keep their RTL names (flow/synth.tcl)
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                        $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Routing
# Signals stay on M2 to M7 and M1 is left to cell pins; M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
