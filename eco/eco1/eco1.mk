# Functional ECO 1 on release 1.1's routed bfw (ID version 2): a write to LAST_JOB that addresses byte
# 2 or 3 clears the job count, and ID reads 0x4246_5702. Included by the top-level Makefile.
#
# The base RTL, benches and flow scripts stay as they are. The change is a patch (rtl.patch, and
# tb.patch for the benches and the reset-X check's bench), applied to a copy under build/eco1/src.

ECO1_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ECO1_DIR = $(ECO1_ROOT)/eco/eco1
ECO1_BUILD ?= $(ECO1_ROOT)/build/eco1
ECO1_SRC = $(ECO1_BUILD)/src
ECO1_PATCHES = $(ECO1_DIR)/rtl.patch $(ECO1_DIR)/tb.patch
ECO1_COPIED = rtl tb scripts/reset_x_tb.sv

.PHONY: eco1-src eco1-bench

# The patched copy: rtl/, tb/ and the reset-X bench, with both patches applied. It is made anew each
# time in a scratch folder and moved into place; the flow's stamps compare content, not dates.
eco1-src:
	rm -rf $(ECO1_SRC).new && mkdir -p $(ECO1_SRC).new/scripts
	cd $(ECO1_ROOT) && cp -r $(ECO1_COPIED) --parents $(ECO1_SRC).new/
	cd $(ECO1_SRC).new && for p in $(ECO1_PATCHES); do patch -p1 --forward --no-backup-if-mismatch < $$p || exit 1; done
	rm -rf $(ECO1_SRC) && mv $(ECO1_SRC).new $(ECO1_SRC)

# The patched copy's bench, which CI runs beside the base bench
eco1-bench: eco1-src
	$(SIGNOFF) run signoff/bfw_eco1.toml -j $(SIGNOFF_CORES) --only design,bench --out build/signoff/bfw_eco1-bench

# Synthesis of the patched copy with release 1.1's synthesis settings (flow/synth.mk, flow/config.mk)
ECO1_FLOW = $(ECO1_BUILD)/flow/bfw
ECO1_RESULTS = $(ECO1_BUILD)/results
ECO1_STAMPS = $(ECO1_BUILD)/stamps
ECO1_SYNTH = $(ECO1_FLOW)/results/asap7/bfw/base/1_2_yosys.v
ECO1_RTL = $(addprefix $(ECO1_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_ROOT)/designs/bfw_eco1.json))
ECO1_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
            FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_CORES) BFW_BUILD=$(ECO1_FLOW) BFW_RTL='$(ECO1_RTL)' \
            DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: eco1-synth

eco1-synth: eco1-src
	@mkdir -p $(ECO1_STAMPS)
	$(STAMP) $(ECO1_STAMPS)/yosys --inputs $(ECO1_RTL) $(SYNTH_SETTINGS) \
	  --text '$(FLOW_DONT_USE)' '$(SYNTH_KNOBS)' '$(FLOW_PERIODS)' --outputs $(ECO1_SYNTH) -- \
	  $(ECO1_ORFS) do-yosys-canonicalize do-yosys

# The changed cones: which u_regs register inputs changed function (proved by yosys on the two
# netlists' cones), and the cells that rebuild them in release 1.1's routed database
ECO1_START = $(FLOW_RESULTS)/6_final.odb
ECO1_RELEASE_SYNTH = $(FLOW_RESULTS)/1_2_yosys.v
ECO1_RUN = $(ECO1_FLOW)/results/asap7/bfw/base
ECO1_LOGS = $(ECO1_FLOW)/logs/asap7/bfw/base
ECO1_LIBERTY = $(sort $(wildcard $(foreach group,AO OA SIMPLE INVBUF,$(foreach vt,LVT SLVT,\
               $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))))

.PHONY: eco1-cone eco1-place eco1-route eco1 eco1-steps eco1-place-steps eco1-route-steps

eco1-cone: eco1-synth final
	$(STAMP) $(ECO1_STAMPS)/cone --inputs $(ECO1_RELEASE_SYNTH) $(ECO1_SYNTH) $(ECO1_START) $(ECO1_DIR)/cone.py \
	  --text '$(ECO1_LIBERTY)' --outputs $(ECO1_RUN)/eco1/edits.tcl -- \
	  sh -c 'mkdir -p $(ECO1_RUN)/eco1 && openroad -python -no_init -exit $(ECO1_DIR)/cone.py $(ECO1_RELEASE_SYNTH) \
	  $(ECO1_SYNTH) $(ECO1_START) $(ECO1_RUN)/eco1 $(ECO1_LIBERTY) > $(ECO1_RUN)/eco1/cone.log 2>&1 || \
	  { tail -5 $(ECO1_RUN)/eco1/cone.log; exit 1; }; tail -1 $(ECO1_RUN)/eco1/cone.log'

# New cells placed with every start cell locked, dead gates removed (eco1.tcl)
eco1-place: eco1-cone
	$(STAMP) $(ECO1_STAMPS)/place --inputs $(ECO1_STAMPS)/cone $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_final.spef \
	  $(ECO1_DIR)/eco1.tcl \
	  --outputs $(ECO1_RUN)/5_4_eco_legal.odb -- $(FLOW_SELF) eco1-place-steps

eco1-place-steps:
	cp $(ECO1_START) $(ECO1_RUN)/eco1_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO1_RUN)/eco1_start.sdc
	cp $(FLOW_RESULTS)/6_final.spef $(ECO1_RUN)/eco1_start.spef
	ECO1_EDITS=$(ECO1_RUN)/eco1/edits.tcl $(ECO1_ORFS) run RUN_SCRIPT=$(ECO1_DIR)/eco1.tcl RUN_LOG_NAME_STEM=5_4_eco1

# Routing of the changed nets alone, by the release flow's ECO routing (flow/eco_route.tcl). If detailed
# routing stops on DRT-1231 (a pin without access point, at a cell that the ECO did not touch), the nets
# of every cell that any failed attempt named are routed again too (ECO_REROUTE=pins, with the failed
# attempts' logs joined in 5_4_eco_route_failed.log), in a fresh session from 5_4_eco_legal.odb each
# time, up to ECO1_ROUTE_TRIES attempts in all. Each attempt names a new cell: on release 1.1's block
# (r27) the first two attempts stopped at one lane register each, and the third, with both, routed.
# The release flow's last fallback, every net on new guides, is left out: it would change the routing
# that the ECO keeps. A stop for any other reason, or a DRT-1231 at the last attempt, fails the stage.
ECO1_ROUTE = $(ECO1_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_route.tcl
ECO1_ROUTE_TRIES = 5
ECO1_FAILED = $(ECO1_LOGS)/5_4_eco_route_failed.log

eco1-route: eco1-place
	$(STAMP) $(ECO1_STAMPS)/route --inputs $(ECO1_STAMPS)/place $(FLOW_ROOT)/flow/eco_route.tcl \
	  $(FLOW_ROOT)/flow/pre_global_route.tcl --outputs $(ECO1_RUN)/5_4_eco.odb -- $(FLOW_SELF) eco1-route-steps

eco1-route-steps:
	rm -f $(ECO1_RUN)/5_4_eco.odb $(ECO1_LOGS)/5_4_eco_route*.log
	$(ECO1_ROUTE) RUN_LOG_NAME_STEM=5_4_eco_route ECO_REROUTE=changed && exit 0; \
	stem=5_4_eco_route; \
	for try in $$(seq 2 $(ECO1_ROUTE_TRIES)); do \
	  grep -q 'DRT-1231' $(ECO1_LOGS)/$$stem.log || { echo "eco1-route: $$stem stopped without DRT-1231"; exit 1; }; \
	  grep 'DRT-1231' $(ECO1_LOGS)/$$stem.log >> $(ECO1_FAILED); \
	  stem=5_4_eco_route_pins$$try; \
	  echo "eco1-route: attempt $$try routes the nets of the cells in $(ECO1_FAILED):"; cat $(ECO1_FAILED); \
	  $(ECO1_ROUTE) RUN_LOG_NAME_STEM=$$stem ECO_REROUTE=pins ECO_FAILED_LOG=$(ECO1_FAILED) && exit 0; \
	done; \
	echo "eco1-route: no attempt of $(ECO1_ROUTE_TRIES) routed"; exit 1

# Extraction, final report and GDS, as the release flow finishes
eco1: eco1-route
	$(STAMP) $(ECO1_STAMPS)/final --inputs $(ECO1_STAMPS)/route --outputs $(ECO1_RUN)/6_final.odb $(ECO1_RUN)/6_final.gds -- \
	  $(FLOW_SELF) eco1-steps

eco1-steps:
	cp $(ECO1_RUN)/5_4_eco.odb $(ECO1_RUN)/6_1_fill.odb
	cp $(ECO1_RUN)/5_4_eco.sdc $(ECO1_RUN)/6_1_fill.sdc
	$(ECO1_ORFS) do-6_final.sdc do-6_report do-gds elapsed

# Hand-off views of the ECO's block, and the pair built from them
ECO1_HANDOFF = $(ECO1_BUILD)/handoff/bfw
ECO1_PAIR = $(ECO1_BUILD)/flow/bfw_pair

.PHONY: eco1-handoff eco1-pair eco1-check-reset-x eco1-check-reset-x-misses eco1-checks signoff-eco1

eco1-handoff: eco1
	$(FLOW_SELF) handoff HANDOFF_OUT=$(ECO1_HANDOFF) HANDOFF_BLOCK=$(ECO1_RUN)

eco1-pair: eco1-handoff
	$(FLOW_SELF) pair-final PAIR_VIEWS=$(ECO1_HANDOFF) PAIR_BUILD=$(ECO1_PAIR)

# Reset X on the patched RTL, with the patched copy of the check's bench (ID version 2)
ECO1_RESET_X = $(ECO1_BUILD)/checks/reset_x

define eco1_reset_x
	mkdir -p $(1)
	yosys -q -l $(1)/elaborate.log -p 'read_verilog -lib $(RESET_X_MODELS); read_slang --top bfw $(2); \
	  hierarchy -top bfw; proc; bwmuxmap; write_verilog -noattr $(1)/bfw_rtl.v'
	iverilog -g2012 -o $(1)/reset_x.vvp -s reset_x_tb $(1)/bfw_rtl.v $(RESET_X_MODELS) \
	  $(ECO1_SRC)/scripts/reset_x_tb.sv
endef

eco1-check-reset-x: eco1-src
	$(call eco1_reset_x,$(ECO1_RESET_X)/rtl,$(ECO1_RTL))
	$(call reset_x_simulate,$(ECO1_RESET_X)/rtl)

# As check-reset-x-misses: the weight port's queue count loses its reset, so wt_valid comes out unknown
eco1-check-reset-x-misses: eco1-src
	mkdir -p $(ECO1_RESET_X)/no_reset
	sed "s/queue_count_q <= '0;//" $(ECO1_SRC)/rtl/bfw_wout.sv > $(ECO1_RESET_X)/no_reset/bfw_wout.sv
	! cmp -s $(ECO1_SRC)/rtl/bfw_wout.sv $(ECO1_RESET_X)/no_reset/bfw_wout.sv
	$(call eco1_reset_x,$(ECO1_RESET_X)/no_reset,$(filter-out %/bfw_wout.sv,$(ECO1_RTL)) \
	  $(ECO1_RESET_X)/no_reset/bfw_wout.sv)
	$(call reset_x_simulate,$(ECO1_RESET_X)/no_reset); test $$? -eq 1
	grep -q 'wt_valid x' $(ECO1_RESET_X)/no_reset/reset_x.log

# The own checks on the ECO's block, its views and its pair. The scan chains are release 1.1's, which
# the ECO keeps.
ECO1_CHECK_FILES = CHECKS_BUILD=$(ECO1_BUILD)/checks SCAN_ODB=$(ECO1_RUN)/6_final.odb \
  SCAN_CHAINS=$(BFW_BUILD)/reports/asap7/bfw/base/scan_chains.txt VT_ODB=$(ECO1_RUN)/6_final.odb \
  CLOCK_ODB=$(ECO1_RUN)/6_final.odb CLOCK_SPEF=$(ECO1_RUN)/6_final.spef \
  PAIR_CHECKS_BLOCK=$(ECO1_RUN) PAIR_CHECKS_TOP=$(ECO1_PAIR)/results/asap7/bfw_pair/base \
  PAIR_CHECKS_VIEWS=$(ECO1_HANDOFF) PAIR_CHECKS_BUILD=$(ECO1_BUILD)/checks/pair HANDOFF_OUT=$(ECO1_HANDOFF) \
  HANDOFF_BLOCK=$(ECO1_RUN)
ECO1_CHECKS = eco1-check-reset-x eco1-check-reset-x-misses check-vt check-vt-misses check-clock \
              check-clock-misses check-scan check-scan-misses handoff-check handoff-check-misses pair-checks \
              pair-checks-misses

eco1-checks:
	status=0; \
	for check in $(ECO1_CHECKS); do \
	  $(FLOW_SELF) $$check $(ECO1_CHECK_FILES) || { echo "eco1-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# ECO 1 from release 1.1's routed database to sign-off of the block and the pair, then the own checks.
# Every step runs, and the target fails at the end if any of them failed.
signoff-eco1:
	$(FLOW_SELF) eco1-pair
	status=0; \
	$(SIGNOFF) run signoff/bfw_eco1.toml -j $(SIGNOFF_CORES) || status=1; \
	$(SIGNOFF) run signoff/bfw_pair_eco1.toml -j $(SIGNOFF_CORES) || status=1; \
	$(FLOW_SELF) eco1-checks || status=1; \
	exit $$status
