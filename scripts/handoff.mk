# Hand-off of bfw to the top: GDS, LEF, Liberty, netlist, SPEF and SDC of the routed block in one folder

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_OUT ?= $(HANDOFF_ROOT)/build/handoff/bfw
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_THREADS ?= 2
HANDOFF_PYTHON ?= python3
HANDOFF_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
HANDOFF_BLOCK ?= $(or $(BFW_BUILD),$(HANDOFF_ROOT)/build/flow/bfw)/results/asap7/bfw/base
HANDOFF_STAMP = $(HANDOFF_PYTHON) $(HANDOFF_ROOT)/flow/stamp.py
HANDOFF_SELF = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: handoff handoff-views handoff-files handoff-sdc handoff-check handoff-check-misses handoff-sdc-check \
        handoff-sdc-check-misses

handoff: handoff-views handoff-files handoff-sdc

# LEF and Liberty from the views targets, built beside the hand-off and copied into it
HANDOFF_VIEWS = $(HANDOFF_WORK)/views

handoff-views:
	$(HANDOFF_SELF) views VIEWS_OUT=$(HANDOFF_VIEWS) VIEWS_THREADS=$(HANDOFF_THREADS) \
	  VIEWS_ODB=$(HANDOFF_BLOCK)/6_final.odb VIEWS_SPEF=$(HANDOFF_BLOCK)/6_final.spef
	$(foreach view,bfw.lef bfw_ss.lib bfw_tt.lib bfw_ff.lib,$(HANDOFF_STAMP) $(HANDOFF_WORK)/stamps/$(view) \
	  --inputs $(HANDOFF_VIEWS)/$(view) --outputs $(HANDOFF_OUT)/$(view) -- \
	  cp $(HANDOFF_VIEWS)/$(view) $(HANDOFF_OUT)/$(view) &&) true

# Layout, netlist and parasitics as the flow wrote them. The netlist has no supply ports, because the
# top connects VDD and VSS to the block's M8 pins by global_connect. ASAP7 has one set of extraction
# rules, so the single SPEF serves SS, TT and FF.
HANDOFF_COPIES = 6_final.gds:bfw.gds 6_final.v:bfw.v 6_final.spef:bfw.spef

handoff-files:
	@mkdir -p $(HANDOFF_WORK)/stamps
	$(foreach copy,$(HANDOFF_COPIES),$(HANDOFF_STAMP) $(HANDOFF_WORK)/stamps/$(word 2,$(subst :, ,$(copy))) \
	  --inputs $(HANDOFF_BLOCK)/$(word 1,$(subst :, ,$(copy))) --outputs $(HANDOFF_OUT)/$(word 2,$(subst :, ,$(copy))) -- \
	  cp $(HANDOFF_BLOCK)/$(word 1,$(subst :, ,$(copy))) $(HANDOFF_OUT)/$(word 2,$(subst :, ,$(copy))) &&) true

# SDC by mode: the clock arrival that at_mean_arrival picks is measured at each corner on the routed
# block, then written into each mode's constraints as numbers. The tree is the same in both modes, so
# both take the arrival measured under func.
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_SDC_SCRIPT = $(HANDOFF_ROOT)/flow/handoff_sdc.tcl
HANDOFF_HELPER = /opt/signoff/sdc.tcl
HANDOFF_ARRIVALS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrival_$(corner).txt)
handoff_mode_sdc = $(HANDOFF_ROOT)/constraints/bfw_$(1).sdc $(HANDOFF_ROOT)/constraints/bfw_interface.sdc
handoff_libs = $(sort $(wildcard $(foreach vt,LVT RVT SLVT,$(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[12]*.lib*)))

define handoff_arrival
handoff-arrival-$(1):
	@mkdir -p $(HANDOFF_WORK)/stamps
	$(HANDOFF_STAMP) $(HANDOFF_WORK)/stamps/arrival_$(1) --inputs $(HANDOFF_BLOCK)/6_final.odb \
	  $(HANDOFF_BLOCK)/6_final.spef $(call handoff_mode_sdc,func) $(HANDOFF_HELPER) $(HANDOFF_SDC_SCRIPT) \
	  $(call handoff_libs,$(1)) --outputs $(HANDOFF_WORK)/arrival_$(1).txt -- \
	  env HANDOFF_STEP=measure HANDOFF_ODB=$(HANDOFF_BLOCK)/6_final.odb HANDOFF_SPEF=$(HANDOFF_BLOCK)/6_final.spef \
	  HANDOFF_MODE_SDC=$(HANDOFF_ROOT)/constraints/bfw_func.sdc HANDOFF_CORNER=$(1) \
	  HANDOFF_ARRIVAL=$(HANDOFF_WORK)/arrival_$(1).txt PLATFORM_DIR=$(HANDOFF_PLATFORM) \
	  openroad -no_init -threads $(HANDOFF_THREADS) -exit -log $(HANDOFF_WORK)/arrival_$(1).log $(HANDOFF_SDC_SCRIPT)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_arrival,$(corner))))

define handoff_mode
handoff-sdc-$(1): $(foreach corner,$(HANDOFF_CORNERS),handoff-arrival-$(corner))
	$(HANDOFF_STAMP) $(HANDOFF_WORK)/stamps/bfw_$(1).sdc --inputs $(call handoff_mode_sdc,$(1)) $(HANDOFF_SDC_SCRIPT) \
	  $(HANDOFF_ARRIVALS) --outputs $(HANDOFF_OUT)/bfw_$(1).sdc -- \
	  env HANDOFF_STEP=write HANDOFF_MODE_SDC=$(HANDOFF_ROOT)/constraints/bfw_$(1).sdc \
	  HANDOFF_ARRIVALS='$(HANDOFF_ARRIVALS)' HANDOFF_SDC=$(HANDOFF_OUT)/bfw_$(1).sdc tclsh $(HANDOFF_SDC_SCRIPT)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(mode))))

handoff-sdc: $(foreach mode,$(HANDOFF_MODES),handoff-sdc-$(mode))

# Checks on the handed-off files: each SDC loads against the netlist at every corner without a message,
# the chain pins match, and the Liberty models hold to the block. Every check runs, and the target
# fails at the end if any of them failed.
HANDOFF_CHECKS = $(HANDOFF_WORK)/checks
HANDOFF_NETLIST ?= $(HANDOFF_OUT)/bfw.v

handoff_load = env HANDOFF_STEP=load HANDOFF_NETLIST=$(1) HANDOFF_SDC=$(2) HANDOFF_CORNER=$(3) \
  PLATFORM_DIR=$(HANDOFF_PLATFORM) sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_SDC_SCRIPT) \
  > $(4) 2>&1; status=$$?; sed -n '/^handoff-sdc: reading/,$$p' $(4) > $(4).after; cat $(4).after; \
  test $$status -eq 0 && grep -q '^handoff-sdc: read ' $(4).after && ! grep -qiE 'warning|error' $(4).after

handoff-sdc-check:
	mkdir -p $(HANDOFF_CHECKS)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  ($(call handoff_load,$(HANDOFF_NETLIST),$(HANDOFF_OUT)/bfw_$(mode).sdc,$(corner),$(HANDOFF_CHECKS)/load_$(mode)_$(corner).log)) &&)) true

# The netlist loses its wt_ready port, which the SDC names, so the load must fail. So must a shift SDC
# that holds test_mode at 1, under which the kit's clock gates pass no rising edge.
handoff-sdc-check-misses:
	mkdir -p $(HANDOFF_CHECKS)
	sed '/^    wt_ready,$$/d; /^ input wt_ready;$$/d' $(HANDOFF_NETLIST) > $(HANDOFF_CHECKS)/no_wt_ready.v
	test $$(grep -c 'wt_ready' $(HANDOFF_CHECKS)/no_wt_ready.v) -lt $$(grep -c 'wt_ready' $(HANDOFF_NETLIST))
	! ($(call handoff_load,$(HANDOFF_CHECKS)/no_wt_ready.v,$(HANDOFF_OUT)/bfw_func.sdc,SS,$(HANDOFF_CHECKS)/load_no_wt_ready.log))
	grep -q "port 'wt_ready' not found" $(HANDOFF_CHECKS)/load_no_wt_ready.log.after
	printf '%s\n' 'source $(HANDOFF_OUT)/bfw_shift.sdc' 'set_case_analysis 1 [get_ports test_mode]' \
	  > $(HANDOFF_CHECKS)/test_mode_held.sdc
	! ($(call handoff_load,$(HANDOFF_NETLIST),$(HANDOFF_CHECKS)/test_mode_held.sdc,FF,$(HANDOFF_CHECKS)/load_test_mode_held.log))
	grep -E 'There are [0-9]+ unconstrained endpoints' $(HANDOFF_CHECKS)/load_test_mode_held.log.after

HANDOFF_PAIR_CHECKS = PINS_LEF=$(HANDOFF_OUT)/bfw.lef PAIR_CHECKS_VIEWS=$(HANDOFF_OUT) COMPARE_NETLIST=$(HANDOFF_NETLIST) \
  COMPARE_SPEF=$(HANDOFF_OUT)/bfw.spef PAIR_CHECKS_BUILD=$(HANDOFF_CHECKS) PAIR_CHECKS_THREADS=$(HANDOFF_THREADS)

handoff-check:
	status=0; \
	$(HANDOFF_SELF) handoff-sdc-check || { echo "handoff-check: handoff-sdc-check failed"; status=1; }; \
	for check in check-pins check-views; do \
	  $(HANDOFF_SELF) $$check $(HANDOFF_PAIR_CHECKS) || { echo "handoff-check: $$check failed"; status=1; }; \
	done; \
	exit $$status

handoff-check-misses:
	$(HANDOFF_SELF) handoff-sdc-check-misses
	$(HANDOFF_SELF) check-pins-misses $(HANDOFF_PAIR_CHECKS)
	$(HANDOFF_SELF) check-views-misses $(HANDOFF_PAIR_CHECKS)
