# bfw_pair physical flow, included by the top-level Makefile

# Each stage runs through flow/stamp.py and ORFS's do- targets, as the block's flow does.

PAIR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow
PAIR_CORES ?= 3
PAIR_PYTHON ?= python3
PAIR_BUILD ?= $(PAIR_ROOT)/build/flow/bfw_pair
# The pair is built from the block's hand-off files (make handoff)
PAIR_VIEWS ?= $(PAIR_ROOT)/build/handoff/bfw
BFW_BUILD ?= $(PAIR_ROOT)/build/flow/bfw
PAIR_BLOCK_GDS ?= $(PAIR_VIEWS)/bfw.gds

PAIR_RESULTS = $(PAIR_BUILD)/results/asap7/bfw_pair/base
PAIR_STAMPS = $(PAIR_BUILD)/stamps
PAIR_PLACED = $(PAIR_RESULTS)/3_3_place_gp.odb
PAIR_CONFIG = $(PAIR_ROOT)/flow/pair/config.mk
PAIR_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PAIR_CONFIG) \
            FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(PAIR_CORES) PAIR_BUILD=$(PAIR_BUILD) PAIR_VIEWS=$(PAIR_VIEWS) \
            BFW_BUILD=$(BFW_BUILD) PAIR_BLOCK_GDS=$(PAIR_BLOCK_GDS)
PAIR_STAMP = $(PAIR_PYTHON) $(PAIR_ROOT)/flow/stamp.py
PAIR_SELF = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

pair_files = $(addprefix $(PAIR_ROOT)/flow/pair/,$(1))
pair_knobs = $(foreach knob,$(1),$(knob)=$($(knob)))

PAIR_VIEW_FILES = $(addprefix $(PAIR_VIEWS)/,bfw.lef bfw_ss.lib bfw_ff.lib)
PAIR_SYNTH_INPUTS = $(PAIR_ROOT)/rtl/bfw_pair.sv $(PAIR_ROOT)/constraints/bfw_pair.sdc $(PAIR_VIEW_FILES) \
                    $(call pair_files,config.mk synth.mk)
PAIR_FLOORPLAN_INPUTS = $(call pair_files,floorplan.mk floorplan.py pins.tcl macros.tcl pdn.tcl) \
                        $(PAIR_ROOT)/flow/parasitics.tcl
PAIR_PLACE_KNOBS = $(call pair_knobs,PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN)
PAIR_REPAIR_KNOBS = $(call pair_knobs,SLEW_MARGIN HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN)

.PHONY: pair-synth pair-floorplan pair-global-place pair-place pair-cts pair-route pair-final pair-signoff-early \
        pair-flow-ci pair-floorplan-steps pair-global-place-steps

# Synthesis of the top alone; the copies are the block's Liberty cell
pair-synth:
	@mkdir -p $(PAIR_STAMPS)
	$(PAIR_STAMP) $(PAIR_STAMPS)/synth --inputs $(PAIR_SYNTH_INPUTS) --outputs $(PAIR_RESULTS)/1_synth.odb -- \
	  $(PAIR_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Floorplan: die, copies, pins, taps and the power grid
pair-floorplan: pair-synth
	$(PAIR_STAMP) $(PAIR_STAMPS)/floorplan --inputs $(PAIR_STAMPS)/synth $(PAIR_FLOORPLAN_INPUTS) \
	  --outputs $(PAIR_RESULTS)/2_floorplan.odb -- $(PAIR_SELF) pair-floorplan-steps

pair-floorplan-steps:
	mkdir -p $(PAIR_BUILD)/floorplan
	openroad -python -exit $(PAIR_ROOT)/flow/pair/floorplan.py $(PAIR_RESULTS)/1_synth.odb $(PAIR_BUILD)/floorplan
	$(PAIR_ORFS) do-floorplan

# Global placement, then the block flow's checks on the placed database
pair-global-place: pair-floorplan
	$(PAIR_STAMP) $(PAIR_STAMPS)/global-place --inputs $(PAIR_STAMPS)/floorplan $(call pair_files,place.mk post_global_place.tcl) \
	  $(PAIR_ROOT)/flow/checks.tcl --text '$(PAIR_PLACE_KNOBS)' --outputs $(PAIR_PLACED) -- \
	  $(PAIR_SELF) pair-global-place-steps

pair-global-place-steps:
	$(PAIR_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(PAIR_ORFS) run RUN_SCRIPT=$(PAIR_ROOT)/flow/checks.tcl RUN_LOG_NAME_STEM=3_9_checks \
	  BFW_CHECK_ODB=$(PAIR_PLACED) BFW_SDC=$(PAIR_ROOT)/constraints/bfw_pair.sdc

# Repair and detailed placement
pair-place: pair-global-place
	$(PAIR_STAMP) $(PAIR_STAMPS)/place --inputs $(PAIR_STAMPS)/global-place $(call pair_files,place.mk) \
	  --text '$(PAIR_REPAIR_KNOBS)' \
	  --outputs $(PAIR_RESULTS)/3_place.odb -- \
	  $(PAIR_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree from the north middle to both copies, and repair after it
pair-cts: pair-place
	$(PAIR_STAMP) $(PAIR_STAMPS)/cts --inputs $(PAIR_STAMPS)/place $(call pair_files,cts.mk pre_cts.tcl post_cts.tcl) \
	  --text '$(PAIR_REPAIR_KNOBS)' --outputs $(PAIR_RESULTS)/4_cts.odb -- $(PAIR_ORFS) do-cts

pair-route: pair-cts
	$(PAIR_STAMP) $(PAIR_STAMPS)/route --inputs $(PAIR_STAMPS)/cts $(call pair_files,route.mk) \
	  --outputs $(PAIR_RESULTS)/5_route.odb -- $(PAIR_ORFS) do-route

# Final report, parasitics and the GDS with the block's merged in
pair-final: pair-route
	$(PAIR_STAMP) $(PAIR_STAMPS)/final --inputs $(PAIR_STAMPS)/route $(wildcard $(PAIR_BLOCK_GDS)) \
	  --outputs $(PAIR_RESULTS)/6_final.odb $(PAIR_RESULTS)/6_final.gds -- $(PAIR_ORFS) do-finish do-gds

# Constraints of the placed pair against its limits, with the views it was placed with
pair-signoff-early: pair-global-place
	cd $(PAIR_ROOT) && signoff run signoff/bfw_pair.toml -j $(PAIR_CORES) --out $(PAIR_BUILD)/signoff-early \
	  -D views=$(PAIR_VIEWS) --early $(PAIR_PLACED)

# CI has no routed block. It writes views of the placed block from the block's own CI run, with ideal
# clocks, and places the pair in a build folder of its own.
PAIR_CI_BUILD ?= $(PAIR_ROOT)/build/flow/bfw_pair-ci
PAIR_CI_BLOCK ?= $(BFW_BUILD)/results/asap7/bfw/base/3_3_place_gp.odb

pair-flow-ci:
	$(MAKE) --no-print-directory -j3 -f $(PAIR_ROOT)/scripts/views.mk views VIEWS_ODB=$(PAIR_CI_BLOCK) VIEWS_SPEF= \
	  VIEWS_CLOCKS=ideal VIEWS_OUT=$(PAIR_CI_BUILD)/views
	$(PAIR_SELF) pair-signoff-early PAIR_BUILD=$(PAIR_CI_BUILD) PAIR_VIEWS=$(PAIR_CI_BUILD)/views
