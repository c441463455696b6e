# Own checks of the views and of bfw_pair: Liberty against the block, chain pin match, flat timing

PAIR_CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PAIR_CHECKS_BUILD ?= $(PAIR_CHECKS_ROOT)/build/checks/pair
PAIR_CHECKS_THREADS ?= 2
PAIR_CHECKS_PYTHON ?= python3
PAIR_CHECKS_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
PAIR_CHECKS_BLOCK ?= $(or $(BFW_BUILD),$(PAIR_CHECKS_ROOT)/build/flow/bfw)/results/asap7/bfw/base
PAIR_CHECKS_TOP ?= $(PAIR_CHECKS_ROOT)/build/flow/bfw_pair/results/asap7/bfw_pair/base
PAIR_CHECKS_VIEWS ?= $(PAIR_CHECKS_ROOT)/build/handoff/bfw

.PHONY: pair-checks pair-checks-misses check-views check-views-misses check-pins check-pins-misses check-flat \
        check-flat-misses

pair-checks: check-pins check-views check-flat

pair-checks-misses: check-pins-misses check-views-misses check-flat-misses

# Liberty views against the routed block, corner by corner
COMPARE_NETLIST ?= $(PAIR_CHECKS_BLOCK)/6_final.v
COMPARE_SPEF ?= $(PAIR_CHECKS_BLOCK)/6_final.spef
COMPARE_SDC ?= $(firstword $(wildcard $(PAIR_CHECKS_ROOT)/constraints/bfw_views.sdc) \
                           $(PAIR_CHECKS_ROOT)/constraints/bfw_func.sdc)
COMPARE_BUILD = $(PAIR_CHECKS_BUILD)/views
COMPARE_RUN = $(PAIR_CHECKS_PYTHON) $(PAIR_CHECKS_ROOT)/scripts/compare_views.py --netlist $(COMPARE_NETLIST) \
              --spef $(COMPARE_SPEF) --sdc $(COMPARE_SDC) --platform $(PAIR_CHECKS_PLATFORM) \
              --threads $(PAIR_CHECKS_THREADS)

check-views:
	$(COMPARE_RUN) --views $(PAIR_CHECKS_VIEWS) --work $(COMPARE_BUILD)/good

# The SS view's setup on chain_in_data[5] moves 20 ps, which must show as a miss of about 20 ps on that
# arc. A missing view must stop the check. Without its early clock-to-output arcs, the SS view must
# show wt_last's output hold as a miss, since logic after the register leaves its earliest path about
# 100 ps short of its latest.
check-views-misses:
	mkdir -p $(COMPARE_BUILD)/shifted
	awk -v pin='pin("chain_in_data[5]")' 'index($$0, pin) {inside = 1} \
	  inside && /timing_type : setup_rising/ {setup = 1} \
	  setup && /values\("/ {split($$0, part, "\""); sub(part[2], sprintf("%.5f", part[2] + 20)); \
	  if (++shifted == 2) inside = setup = 0} {print}' \
	  $(PAIR_CHECKS_VIEWS)/bfw_ss.lib > $(COMPARE_BUILD)/shifted/bfw_ss.lib
	! cmp -s $(PAIR_CHECKS_VIEWS)/bfw_ss.lib $(COMPARE_BUILD)/shifted/bfw_ss.lib
	$(COMPARE_RUN) --views $(COMPARE_BUILD)/shifted --corners SS --work $(COMPARE_BUILD)/shifted/run \
	  > $(COMPARE_BUILD)/shifted/compare.log; test $$? -eq 1
	awk '$$1 == "chain_in_data[5]" && $$2 == "setup" {found = 1; wrong = $$5 > -10 || $$5 < -30 || $$6 != "MISS"} \
	  END {exit !found || wrong}' $(COMPARE_BUILD)/shifted/run/compare_SS.txt
	grep '^chain_in_data\[5\] setup' $(COMPARE_BUILD)/shifted/run/compare_SS.txt
	$(COMPARE_RUN) --views $(COMPARE_BUILD)/none --work $(COMPARE_BUILD)/none > $(COMPARE_BUILD)/none.log; test $$? -eq 1
	grep -q 'FAIL: missing .*bfw_ss.lib' $(COMPARE_BUILD)/none.log
	mkdir -p $(COMPARE_BUILD)/late_only
	awk '/^      timing\(\) \{$$/ {held = $$0; next} \
	  held != "" {if ($$0 ~ /sdf_cond : "early"/) skip = 1; else print held; held = ""} \
	  skip {if ($$0 == "      }") skip = 0; next} {print}' \
	  $(PAIR_CHECKS_VIEWS)/bfw_ss.lib > $(COMPARE_BUILD)/late_only/bfw_ss.lib
	grep -q 'sdf_cond : "early"' $(PAIR_CHECKS_VIEWS)/bfw_ss.lib
	! grep -q 'sdf_cond : "early"' $(COMPARE_BUILD)/late_only/bfw_ss.lib
	$(COMPARE_RUN) --views $(COMPARE_BUILD)/late_only --corners SS --work $(COMPARE_BUILD)/late_only/run \
	  > $(COMPARE_BUILD)/late_only/compare.log; test $$? -eq 1
	awk '$$1 == "wt_last" && $$2 == "hold" {found = 1; wrong = $$5 < 50 || $$6 != "MISS"} END {exit !found || wrong}' \
	  $(COMPARE_BUILD)/late_only/run/compare_SS.txt
	grep '^wt_last hold' $(COMPARE_BUILD)/late_only/run/compare_SS.txt

# East chain pins against the west ones in the LEF abstract
PINS_LEF ?= $(PAIR_CHECKS_VIEWS)/bfw.lef
PINS_BUILD = $(PAIR_CHECKS_BUILD)/pins

check-pins:
	$(PAIR_CHECKS_PYTHON) $(PAIR_CHECKS_ROOT)/scripts/pin_match.py $(PINS_LEF)

# chain_out_data[5] moves up two M4 tracks, and chain_out_valid goes to another layer
check-pins-misses:
	mkdir -p $(PINS_BUILD)
	awk '/^ *PIN chain_out_data\[5\] *$$/ {inside = 1} inside && /^ *RECT/ {$$3 += 0.144; $$5 += 0.144} \
	  /^ *END chain_out_data\[5\] *$$/ {inside = 0} {print}' $(PINS_LEF) > $(PINS_BUILD)/moved.lef
	$(PAIR_CHECKS_PYTHON) $(PAIR_CHECKS_ROOT)/scripts/pin_match.py $(PINS_BUILD)/moved.lef > $(PINS_BUILD)/moved.log; \
	  test $$? -eq 1
	grep 'MISS data\[5\]: west y' $(PINS_BUILD)/moved.log
	awk '/^ *PIN chain_out_valid *$$/ {inside = 1} inside && /^ *LAYER/ {sub($$2, $$2 == "M4" ? "M6" : "M4")} \
	  /^ *END chain_out_valid *$$/ {inside = 0} {print}' $(PINS_LEF) > $(PINS_BUILD)/layer.lef
	$(PAIR_CHECKS_PYTHON) $(PAIR_CHECKS_ROOT)/scripts/pin_match.py $(PINS_BUILD)/layer.lef > $(PINS_BUILD)/layer.log; \
	  test $$? -eq 1
	grep 'MISS valid: west on' $(PINS_BUILD)/layer.log

# Flat timing of the pair in both modes, setup at SS and hold at FF
FLAT_TOP_NETLIST ?= $(PAIR_CHECKS_TOP)/6_final.v
FLAT_TOP_SPEF ?= $(PAIR_CHECKS_TOP)/6_final.spef
FLAT_BLOCK_NETLIST ?= $(PAIR_CHECKS_BLOCK)/6_final.v
FLAT_BLOCK_SPEF ?= $(PAIR_CHECKS_BLOCK)/6_final.spef
FLAT_SDC ?= $(PAIR_CHECKS_ROOT)/constraints/bfw_pair_func.sdc
FLAT_SHIFT_SDC ?= $(PAIR_CHECKS_ROOT)/constraints/bfw_pair_shift.sdc
FLAT_BUILD = $(PAIR_CHECKS_BUILD)/flat
FLAT_RUN = $(PAIR_CHECKS_PYTHON) $(PAIR_CHECKS_ROOT)/scripts/flat_timing.py --top-netlist $(FLAT_TOP_NETLIST) \
           --top-spef $(FLAT_TOP_SPEF) --block-netlist $(FLAT_BLOCK_NETLIST) --views $(PAIR_CHECKS_VIEWS) \
           --platform $(PAIR_CHECKS_PLATFORM) --threads $(PAIR_CHECKS_THREADS)

check-flat:
	status=0; \
	$(FLAT_RUN) --block-spef $(FLAT_BLOCK_SPEF) --sdc $(FLAT_SDC) --mode func --work $(FLAT_BUILD)/good || status=1; \
	$(FLAT_RUN) --block-spef $(FLAT_BLOCK_SPEF) --sdc $(FLAT_SHIFT_SDC) --mode shift --work $(FLAT_BUILD)/shift || status=1; \
	exit $$status

# 600 ps of setup uncertainty on clk must fail the link at SS, and test_mode held at 1 in shift must leave
# the gated registers unclocked. A missing SPEF must stop the check.
check-flat-misses:
	mkdir -p $(FLAT_BUILD)/tight
	printf '%s\n' 'source $(FLAT_SDC)' 'set_clock_uncertainty -setup 600 [get_clocks clk]' \
	  > $(FLAT_BUILD)/tight/tight.sdc
	$(FLAT_RUN) --block-spef $(FLAT_BLOCK_SPEF) --sdc $(FLAT_BUILD)/tight/tight.sdc --corners SS \
	  --work $(FLAT_BUILD)/tight > $(FLAT_BUILD)/tight/flat.log; test $$? -eq 1
	grep -E '^ +SS +setup +-[0-9.]+ +-[0-9.]+ +-[0-9.]+' $(FLAT_BUILD)/tight/flat.log
	grep -q 'FAIL: flat timing in func misses setup at SS' $(FLAT_BUILD)/tight/flat.log
	mkdir -p $(FLAT_BUILD)/held
	printf '%s\n' 'source $(FLAT_SHIFT_SDC)' 'set_case_analysis 1 [get_ports test_mode]' > $(FLAT_BUILD)/held/held.sdc
	$(FLAT_RUN) --block-spef $(FLAT_BLOCK_SPEF) --sdc $(FLAT_BUILD)/held/held.sdc --mode shift --corners FF \
	  --work $(FLAT_BUILD)/held > $(FLAT_BUILD)/held/flat.log; test $$? -eq 1
	grep -E 'FAIL: flat timing in shift misses .*[1-9][0-9]* unconstrained endpoints at FF \(flat\)' $(FLAT_BUILD)/held/flat.log
	$(FLAT_RUN) --block-spef $(FLAT_BUILD)/none.spef --sdc $(FLAT_SDC) --work $(FLAT_BUILD)/none \
	  > $(FLAT_BUILD)/none.log; test $$? -eq 1
	grep -q 'FAIL: missing .*none.spef' $(FLAT_BUILD)/none.log
