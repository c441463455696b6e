# bfw_pair on ASAP7, OpenROAD-flow-scripts design configuration

PAIR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PAIR_BUILD ?= $(PAIR_ROOT)/build/flow/bfw_pair
PAIR_VIEWS ?= $(PAIR_ROOT)/build/handoff/bfw
BFW_BUILD ?= $(PAIR_ROOT)/build/flow/bfw

export DESIGN_NAME = bfw_pair
export DESIGN_NICKNAME = bfw_pair
export PLATFORM = asap7
export WORK_HOME = $(PAIR_BUILD)
export PAIR_ROOT
export PAIR_BUILD
export PAIR_SDC = $(PAIR_ROOT)/constraints/bfw_pair.sdc

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Parasitics estimates, as in the block
export LAYER_PARASITICS_FILE = $(PAIR_ROOT)/flow/parasitics.tcl

export SKIP_REPORT_METRICS ?= 1

# Settings by stage
include $(PAIR_ROOT)/flow/pair/synth.mk
include $(PAIR_ROOT)/flow/pair/floorplan.mk
include $(PAIR_ROOT)/flow/pair/place.mk
include $(PAIR_ROOT)/flow/pair/cts.mk
include $(PAIR_ROOT)/flow/pair/route.mk
