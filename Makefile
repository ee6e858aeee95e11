include flow/config.mk

export FLOW_DIR      ?= build/flow
export FLOW_PLATFORM  = $(FLOW_DIR)/platform
export THREADS       ?= 8

export RTL_FILES := $(shell if [ -f design.json ]; then \
  python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
  else ls rtl/*.v; fi)

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
STAMP    = flow/stamp.sh
RUN_LOG  = 2>&1 | tee $(FLOW_DIR)/logs/$(notdir $(basename $@)).log; test $${PIPESTATUS[0]} -eq 0
SHELL    = /bin/bash

.PHONY: all platform synth floorplan pdn global_place place ci-place check-flow \
        check-floorplan track-share test-checks clean-flow FORCE

all: place

# stage stamps
# Each stamp holds a hash of its stage's scripts, settings and input files.
# The stamps are rehashed on every run and change only with that content.
$(FLOW_DIR)/stamps/platform: FORCE
	@$(STAMP) $@ "design platform" flow/platform.tcl
$(FLOW_DIR)/stamps/synth: $(FLOW_DIR)/platform/tech.lef FORCE
	@$(STAMP) $@ "design platform synthesis" flow/synth.tcl $(RTL_FILES)
$(FLOW_DIR)/stamps/floorplan: $(FLOW_DIR)/1_synth.v FORCE
	@$(STAMP) $@ "design platform synthesis floorplan" flow/common.tcl flow/floorplan.tcl $<
$(FLOW_DIR)/stamps/scan_swap: $(FLOW_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ "design platform synthesis floorplan scan" flow/common.tcl flow/scan_swap.tcl $<
$(FLOW_DIR)/stamps/pdn: $(FLOW_DIR)/2_scan.odb FORCE
	@$(STAMP) $@ "design platform synthesis floorplan power_grid placement" flow/common.tcl flow/pdn.tcl $<
$(FLOW_DIR)/stamps/global_place: $(FLOW_DIR)/3_pdn.odb FORCE
	@$(STAMP) $@ "design platform synthesis placement" flow/common.tcl flow/global_place.tcl $(FUNC_SDC) $<
$(FLOW_DIR)/stamps/scan_stitch: $(FLOW_DIR)/4_1_global_place.odb FORCE
	@$(STAMP) $@ "design platform synthesis floorplan scan placement" flow/common.tcl flow/scan_stitch.tcl $<
$(FLOW_DIR)/stamps/place: $(FLOW_DIR)/4_2_scan_stitch.odb FORCE
	@$(STAMP) $@ "design platform synthesis placement" flow/common.tcl flow/place.tcl $(FUNC_SDC) $<

# platform
platform: $(FLOW_DIR)/platform/tech.lef
$(FLOW_DIR)/platform/tech.lef: $(FLOW_DIR)/stamps/platform
	@mkdir -p $(FLOW_DIR)/logs
	tclsh flow/platform.tcl $(RUN_LOG)

# synthesis
synth: $(FLOW_DIR)/1_synth.v
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/stamps/synth
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/tmp
	TMPDIR=$(abspath $(FLOW_DIR)/tmp) yosys -c flow/synth.tcl $(RUN_LOG)

# floorplan, scan swap and power grid
floorplan: $(FLOW_DIR)/3_pdn.odb
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/stamps/floorplan
	$(OPENROAD) flow/floorplan.tcl $(RUN_LOG)
$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/stamps/scan_swap
	$(OPENROAD) flow/scan_swap.tcl $(RUN_LOG)
pdn: $(FLOW_DIR)/3_pdn.odb
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/stamps/pdn
	$(OPENROAD) flow/pdn.tcl $(RUN_LOG)

# placement
global_place: $(FLOW_DIR)/4_2_scan_stitch.odb
$(FLOW_DIR)/4_1_global_place.odb: $(FLOW_DIR)/stamps/global_place
	$(OPENROAD) flow/global_place.tcl $(RUN_LOG)
$(FLOW_DIR)/4_2_scan_stitch.odb: $(FLOW_DIR)/stamps/scan_stitch
	$(OPENROAD) flow/scan_stitch.tcl $(RUN_LOG)
place: $(FLOW_DIR)/4_place.odb
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/stamps/place
	$(OPENROAD) flow/place.tcl $(RUN_LOG)

# checks
# ci-place runs the flow through global placement and scan stitching, then
# fails on an unconstrained endpoint, an SDC name that matches nothing, an
# illegal macro, an unconnected supply, a miss of the floorplan targets or a
# supply track share over its limit.
ci-place: check-flow check-floorplan track-share

check-flow: $(FLOW_DIR)/4_2_scan_stitch.odb
	CHECK_DB=$< CHECK_SDC=$(FUNC_SDC) CHECK_SETUP=1 $(OPENROAD) flow/check_flow.tcl 2>&1 | \
	  tee $(FLOW_DIR)/logs/check_flow_func.log; test $${PIPESTATUS[0]} -eq 0
	CHECK_DB=$< CHECK_SDC=$(SHIFT_SDC) CHECK_SETUP=0 $(OPENROAD) flow/check_flow.tcl 2>&1 | \
	  tee $(FLOW_DIR)/logs/check_flow_shift.log; test $${PIPESTATUS[0]} -eq 0

check-floorplan: $(FLOW_DIR)/4_2_scan_stitch.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_floorplan.log; \
	  test $${PIPESTATUS[0]} -eq 0

track-share: $(FLOW_DIR)/3_pdn.odb
	CHECK_DB=$< $(OPENROAD) flow/track_share.tcl 2>&1 | tee $(FLOW_DIR)/logs/track_share.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Each own check runs once on a database or SDC spoiled on purpose, and must
# fail with the expected message.
CASES = tests/flow
test-checks: $(FLOW_DIR)/4_2_scan_stitch.odb
	@mkdir -p $(FLOW_DIR)/test
	CHECK_DB=$< SPOILED_DB=$(FLOW_DIR)/test/moved_pin.odb $(OPENROAD) $(CASES)/moved_pin.tcl \
	  > $(FLOW_DIR)/test/moved_pin_spoil.log 2>&1
	! CHECK_DB=$(FLOW_DIR)/test/moved_pin.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/test/moved_pin.log 2>&1
	grep 'port cam_data\[0\] is on the right edge' $(FLOW_DIR)/test/moved_pin.log
	CHECK_DB=$< SPOILED_DB=$(FLOW_DIR)/test/wide_straps.odb $(OPENROAD) $(CASES)/wide_straps.tcl \
	  > $(FLOW_DIR)/test/wide_straps_spoil.log 2>&1
	! CHECK_DB=$(FLOW_DIR)/test/wide_straps.odb $(OPENROAD) flow/track_share.tcl \
	  > $(FLOW_DIR)/test/wide_straps.log 2>&1
	grep '^M7 .* FAIL' $(FLOW_DIR)/test/wide_straps.log
	! CHECK_DB=$< CHECK_SDC=$(CASES)/unmatched.sdc CHECK_SETUP=1 $(OPENROAD) flow/check_flow.tcl \
	  > $(FLOW_DIR)/test/unmatched.log 2>&1
	grep 'get_pins no_such_register/D matches nothing' $(FLOW_DIR)/test/unmatched.log
	@echo "every own check failed on its spoiled input"

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:

# project tests
# The test command of the README. Sign-off runs here only on the groups that
# need no routed layout; the early run holds the placed database and its SDC
# to the limits in every mode and corner.
SIGNOFF_CONFIG = signoff/slice_compositor.toml
SIGNOFF_OUT   ?= build/signoff

.PHONY: test test-model test-signoff test-early reset-x test-reset-x

test: test-model test-signoff test-reset-x ci-place test-early test-checks

test-model:
	python3 -m pytest -q tests

test-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

test-early: $(FLOW_DIR)/4_2_scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_OUT)/early

# four-state reset simulation
# Icarus from unknown flops and memories: no control output may be unknown
# after both resets at their minimum length. The spoiled run resets disp_first
# to x and must fail.
RESET_X_DIR = $(FLOW_DIR)/reset_x

reset-x:
	@mkdir -p $(RESET_X_DIR)
	iverilog -g2012 -o $(RESET_X_DIR)/sim -s reset_x_tb tests/reset_x/*.v $(RTL_FILES)
	vvp -n $(RESET_X_DIR)/sim | tee $(RESET_X_DIR)/reset_x.log
	grep -q '^RESET X PASS' $(RESET_X_DIR)/reset_x.log

test-reset-x: reset-x
	@mkdir -p $(RESET_X_DIR)/spoiled
	cp $(RTL_FILES) $(RESET_X_DIR)/spoiled/
	sed -i "s/disp_first <= 1'b0;/disp_first <= 1'bx;/" $(RESET_X_DIR)/spoiled/display_out.v
	iverilog -g2012 -o $(RESET_X_DIR)/spoiled/sim -s reset_x_tb tests/reset_x/*.v $(RESET_X_DIR)/spoiled/*.v
	vvp -n $(RESET_X_DIR)/spoiled/sim > $(RESET_X_DIR)/spoiled/reset_x.log
	grep -q '^RESET X FAIL' $(RESET_X_DIR)/spoiled/reset_x.log
	@echo "the reset simulation failed on its spoiled input"
