include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = upe_carrier
export DESIGN_NICKNAME = upe_carrier
# the partition's own sources, so that a change at the top does not synthesize it again
export RTL_FILES ?= $(addprefix $(PROJECT_DIR)/rtl/,upe_pkg.sv upe_reset_sync.sv upe_clock_gate.sv \
  upe_ctx_pair.sv upe_gold.sv upe_strip.sv upe_corr.sv upe_prefix_add.sv upe_accum.sv upe_ingress.sv upe_cfg.sv \
  upe_readout.sv upe_carrier.sv)
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE ?= $(PROJECT_DIR)/constraints/upe_carrier.sdc
export FLOW_SDC_FILE := $(SDC_FILE)

export MACRO_LIBS = $(RAM_LIB)
export ADDITIONAL_LEFS = $(RAM_LEF)
export ADDITIONAL_LIBS = $(RAM_LIB)

# synthesis
export SYNTH_HIERARCHICAL = 0

# floorplan, from scripts/floorplan.py
FLOORPLAN_OUT ?= $(WORK_HOME)/floorplan
-include $(FLOORPLAN_OUT)/upe_carrier.mk
export FLOORPLAN_DATA = $(FLOORPLAN_OUT)/upe_carrier.tcl
export PDN_TCL = $(FLOW_DIR)/upe_carrier/pdn.tcl

# scan
export SCAN_CHAINS = clk:4
export SCAN_PORT_OFFSET = 0

# placement; the accumulate loop's registers and selects are placed and
# buffered again after legalization
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/upe_carrier/loop_place.tcl

# clock tree; the accumulate loop is repaired with a margin over the flow's
export POST_CTS_TCL = $(FLOW_DIR)/upe_carrier/post_cts.tcl
export ACCUM_LOOP_MARGIN = 60

# routing; at the platform's 0.25 the global route left 112 overflows above the
# accumulator pairs and at 0.15 one, which stops the flow's later incremental route
export MAX_ROUTING_LAYER = M6
# the top routes across the partition in its free M6 tracks
export ABSTRACT_OPEN_LAYERS = M6
# slew limit (ps) on the views' data inputs, whose constraints are taken at an
# ideal slew, so that the top buffers its long nets to them
export ABSTRACT_INPUT_MAX_TRANSITION = 40
export ROUTING_LAYER_ADJUSTMENT = 0.10
