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

.PHONY: all platform synth floorplan pdn global_place place cts global_route route eco finish gds views copy-views \
        ci-place check-flow check-floorplan track-share test-checks clean-flow FORCE

all: gds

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
$(FLOW_DIR)/stamps/global_place: $(FLOW_DIR)/3_pdn.odb $(FLOW_DIR)/stamps/place_mode FORCE
	@$(STAMP) $@ "design platform synthesis placement" flow/common.tcl flow/global_place.tcl $(FUNC_SDC) \
	  $< $(FLOW_DIR)/stamps/place_mode

# CI sets PLACE_TIMING_DRIVEN on the command line, where the hash of
# config.mk does not see it, so its value is hashed from a file of its own.
$(FLOW_DIR)/stamps/place_mode: FORCE
	@mkdir -p $(@D)
	@echo "PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN)" | cmp -s - $@ || \
	  echo "PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN)" > $@

$(FLOW_DIR)/stamps/scan_stitch: $(FLOW_DIR)/4_1_global_place.odb FORCE
	@$(STAMP) $@ "design platform synthesis floorplan scan placement" flow/common.tcl flow/stitch.tcl flow/scan_stitch.tcl $<
$(FLOW_DIR)/stamps/place: $(FLOW_DIR)/4_2_scan_stitch.odb FORCE
	@$(STAMP) $@ "design platform synthesis placement" flow/common.tcl flow/place.tcl $(FUNC_SDC) $<
$(FLOW_DIR)/stamps/cts: $(FLOW_DIR)/4_place.odb FORCE
	@$(STAMP) $@ "design platform synthesis floorplan placement clock_tree" flow/common.tcl flow/clock_estimate.tcl flow/cts.tcl $(FUNC_SDC) $<
$(FLOW_DIR)/stamps/scan_order: $(FLOW_DIR)/5_0_tree.odb FORCE
	@$(STAMP) $@ "design platform scan clock_tree" flow/common.tcl flow/clock_estimate.tcl flow/stitch.tcl flow/scan_order.tcl $<
$(FLOW_DIR)/stamps/cts_repair: $(FLOW_DIR)/5_0_scan.odb FORCE
	@$(STAMP) $@ "design platform placement clock_tree" flow/common.tcl flow/clock_estimate.tcl flow/cts_repair.tcl $(FUNC_SDC) $<
$(FLOW_DIR)/stamps/cts_shift: $(FLOW_DIR)/5_cts.odb FORCE
	@$(STAMP) $@ "design platform placement clock_tree" flow/common.tcl flow/cts_shift.tcl $(SHIFT_SDC) $<
$(FLOW_DIR)/stamps/global_route: $(FLOW_DIR)/5_cts_shift.odb FORCE
	@$(STAMP) $@ "design platform placement clock_tree routing" flow/common.tcl flow/global_route.tcl $(FUNC_SDC) $<
$(FLOW_DIR)/stamps/detail_route: $(FLOW_DIR)/5_1_global_route.odb FORCE
	@$(STAMP) $@ "design platform placement routing" flow/common.tcl flow/detail_route.tcl $<
$(FLOW_DIR)/stamps/eco_shift: $(FLOW_DIR)/5_2_route.odb FORCE
	@$(STAMP) $@ "design platform placement clock_tree routing" flow/common.tcl flow/eco_shift.tcl $(SHIFT_SDC) $<
$(FLOW_DIR)/stamps/eco: $(FLOW_DIR)/5_3_eco_shift.odb FORCE
	@$(STAMP) $@ "design platform placement clock_tree routing" flow/common.tcl flow/eco.tcl $(FUNC_SDC) $<
$(FLOW_DIR)/stamps/eco_hold: $(FLOW_DIR)/5_3_eco.odb FORCE
	@$(STAMP) $@ "design platform placement clock_tree routing" flow/common.tcl flow/eco.tcl flow/eco_hold.tcl \
	  $(FUNC_SDC) $(SHIFT_SDC) $<
$(FLOW_DIR)/stamps/eco_lockup: $(FLOW_DIR)/5_4_eco_hold.odb FORCE
	@$(STAMP) $@ "design platform placement scan routing" flow/common.tcl flow/eco.tcl flow/eco_lockup.tcl \
	  $(FUNC_SDC) $(SHIFT_SDC) $<
$(FLOW_DIR)/stamps/finish: $(FLOW_DIR)/5_5_eco_lockup.odb FORCE
	@$(STAMP) $@ "design platform placement finishing" flow/common.tcl flow/finish.tcl $<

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

# clock tree
# The tree is built first, the scan chains are then stitched again in the
# order of the clock leaves, and timing is repaired on the new chains.
cts: $(FLOW_DIR)/5_cts.odb
$(FLOW_DIR)/5_0_tree.odb: $(FLOW_DIR)/stamps/cts
	$(OPENROAD) flow/cts.tcl $(RUN_LOG)
$(FLOW_DIR)/5_0_scan.odb: $(FLOW_DIR)/stamps/scan_order
	$(OPENROAD) flow/scan_order.tcl $(RUN_LOG)
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/stamps/cts_repair
	$(OPENROAD) flow/cts_repair.tcl $(RUN_LOG)
$(FLOW_DIR)/5_cts_shift.odb: $(FLOW_DIR)/stamps/cts_shift
	$(OPENROAD) flow/cts_shift.tcl $(RUN_LOG)

# routing
global_route: $(FLOW_DIR)/5_1_global_route.odb
$(FLOW_DIR)/5_1_global_route.odb: $(FLOW_DIR)/stamps/global_route
	$(OPENROAD) flow/global_route.tcl $(RUN_LOG)
route: $(FLOW_DIR)/5_2_route.odb
$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/stamps/detail_route
	$(OPENROAD) flow/detail_route.tcl $(RUN_LOG)

# eco
# The last hold, setup and electrical misses are repaired on the routed
# database: shift-mode hold first, then func, then every signal net is
# routed again. The hold misses left after that routing get delay cells, and
# every net is routed again. Last, each scan lockup latch moves beside the
# flop before it in its chain, whose clock leaf it shares.
eco: $(FLOW_DIR)/5_5_eco_lockup.odb
$(FLOW_DIR)/5_3_eco_shift.odb: $(FLOW_DIR)/stamps/eco_shift
	$(OPENROAD) flow/eco_shift.tcl $(RUN_LOG)
$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/stamps/eco
	$(OPENROAD) flow/eco.tcl $(RUN_LOG)
$(FLOW_DIR)/5_4_eco_hold.odb: $(FLOW_DIR)/stamps/eco_hold
	$(OPENROAD) flow/eco_hold.tcl $(RUN_LOG)
$(FLOW_DIR)/5_5_eco_lockup.odb: $(FLOW_DIR)/stamps/eco_lockup
	$(OPENROAD) flow/eco_lockup.tcl $(RUN_LOG)

# fill, final database and stream
# The SRAM macros have an abstract only, so their cells stay empty in the GDS.
finish: $(FLOW_DIR)/6_final.odb
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/stamps/finish
	$(OPENROAD) flow/finish.tcl $(RUN_LOG)
gds: $(FLOW_DIR)/6_final.gds
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	klayout -zz \
	  -rd design_name=$(DESIGN) -rd in_def=$(FLOW_DIR)/6_final.def \
	  -rd in_files="$(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_PLATFORM)/asap7_7m.lyt -rd layer_map="" \
	  -r $(STREAM_SCRIPT) 2>&1 | tee $(FLOW_DIR)/logs/6_final_gds.log; test $${PIPESTATUS[0]} -eq 0

# hand-off views
# Liberty and SPEF at SS, TT and FF, each corner in an OpenROAD session of its
# own, then the SDC of each mode, the netlist and the abstract with its supply
# pins at the feed points.
VIEW_CORNERS = SS TT FF
VIEW_MODES   = func shift
$(FLOW_DIR)/stamps/views: $(FLOW_DIR)/6_final.gds FORCE
	@$(STAMP) $@ "design platform synthesis floorplan power_grid scan placement clock_tree routing finishing" \
	  flow/common.tcl flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC) signoff/feed_points.toml \
	  $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds
views: $(FLOW_DIR)/views/$(DESIGN).gds
$(FLOW_DIR)/views/$(DESIGN).gds: $(FLOW_DIR)/stamps/views
	@mkdir -p $(FLOW_DIR)/views
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(FLOW_DIR)/logs/views_$$corner.log 2>&1 || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	  VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl > $(FLOW_DIR)/logs/views_$$mode.log 2>&1 || exit 1; \
	done
	cp $(FLOW_DIR)/6_final.gds $@
	ls -l $(FLOW_DIR)/views

# The abstract and the Liberty views are also kept in the checkout under
# views/, where sign-off holds them to the views just built.
VIEW_COPIES = $(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib)
copy-views:
	@mkdir -p views
	cd $(FLOW_DIR)/views && cp $(VIEW_COPIES) $(CURDIR)/views/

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

# scan shift simulation
# Icarus on the netlist written from SCAN_DB, with the kit cell models and the
# SRAM model of the reset simulation. Every scan_out must return the pattern
# after exactly the length of its chain in the stitch record. The spoiled run
# opens one chain and swaps links between two others, and exactly those three
# must fail.
SCAN_DB        ?= $(FLOW_DIR)/6_final.odb
SCAN_SHIFT_DIR  = $(FLOW_DIR)/scan_shift
SCAN_TIMEOUT    = 900
SCAN_MODELS     = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) tests/reset_x/fakeram_256x64.v
SCAN_COMPILE    = iverilog -g2012 -s scan_shift_tb -I $(SCAN_SHIFT_DIR) tests/scan_shift/scan_shift_tb.v \
                  $(SCAN_SHIFT_DIR)/cells.v $(SCAN_MODELS)

.PHONY: scan-shift test-scan-shift

scan-shift:
	@mkdir -p $(SCAN_SHIFT_DIR)
	SCAN_DB=$(SCAN_DB) SCAN_DIR=$(SCAN_SHIFT_DIR) $(OPENROAD) scripts/scan_netlist.tcl 2>&1 | \
	  tee $(SCAN_SHIFT_DIR)/netlist.log; test $${PIPESTATUS[0]} -eq 0
	$(SCAN_COMPILE) -o $(SCAN_SHIFT_DIR)/sim $(SCAN_SHIFT_DIR)/netlist.v
	{ timeout $(SCAN_TIMEOUT) vvp -n $(SCAN_SHIFT_DIR)/sim || echo "SCAN SHIFT FAIL: vvp ended with status $$?"; } | \
	  tee $(SCAN_SHIFT_DIR)/scan_shift.log
	grep -q '^SCAN SHIFT PASS' $(SCAN_SHIFT_DIR)/scan_shift.log

test-scan-shift: scan-shift
	@mkdir -p $(SCAN_SHIFT_DIR)/spoiled
	python3 tests/scan_shift/spoil_netlist.py $(SCAN_SHIFT_DIR)/netlist.v $(dir $(SCAN_DB))scan_chains.txt \
	  $(SCAN_SHIFT_DIR)/spoiled/netlist.v
	$(SCAN_COMPILE) -o $(SCAN_SHIFT_DIR)/spoiled/sim $(SCAN_SHIFT_DIR)/spoiled/netlist.v
	timeout $(SCAN_TIMEOUT) vvp -n $(SCAN_SHIFT_DIR)/spoiled/sim > $(SCAN_SHIFT_DIR)/spoiled/scan_shift.log
	grep -q '^SCAN SHIFT FAIL: 3 of 8 chains' $(SCAN_SHIFT_DIR)/spoiled/scan_shift.log
	grep -q '^chain 0 .* unknown [1-9][0-9]* .*FAIL$$' $(SCAN_SHIFT_DIR)/spoiled/scan_shift.log
	@echo "the scan shift simulation failed on its spoiled netlist"

# layout checks
# Each runs on the final layout unless LAYOUT_DB or LAYOUT_GDS names another.
# LAYOUT_SPEF, when set, replaces the placement estimate in clock-tree.
LAYOUT_DB   ?= $(FLOW_DIR)/6_final.odb
LAYOUT_GDS  ?= $(FLOW_DIR)/6_final.gds
LAYOUT_SPEF ?=
PYTHON_EXE  ?= python3

.PHONY: removed-layers clock-tree vt-utilization hold-report track-share-final test-layout-checks

removed-layers: $(LAYOUT_GDS)
	CHECK_GDS=$< $(PYTHON_EXE) scripts/removed_layers.py 2>&1 | tee $(FLOW_DIR)/logs/removed_layers.log; \
	  test $${PIPESTATUS[0]} -eq 0

clock-tree: $(LAYOUT_DB)
	CHECK_DB=$< CHECK_SPEF=$(LAYOUT_SPEF) $(OPENROAD) scripts/clock_tree.tcl 2>&1 | \
	  tee $(FLOW_DIR)/logs/clock_tree.log; test $${PIPESTATUS[0]} -eq 0

vt-utilization: $(LAYOUT_DB)
	CHECK_DB=$< $(OPENROAD) scripts/vt_utilization.tcl 2>&1 | tee $(FLOW_DIR)/logs/vt_utilization.log; \
	  test $${PIPESTATUS[0]} -eq 0

hold-report: $(LAYOUT_DB)
	CHECK_DB=$< $(OPENROAD) flow/hold_report.tcl 2>&1 | tee $(FLOW_DIR)/logs/hold_report.log; \
	  test $${PIPESTATUS[0]} -eq 0

track-share-final: $(LAYOUT_DB)
	CHECK_DB=$< $(OPENROAD) flow/track_share.tcl 2>&1 | tee $(FLOW_DIR)/logs/track_share_final.log; \
	  test $${PIPESTATUS[0]} -eq 0

LAYOUT_CASES = tests/layout_checks
test-layout-checks: $(LAYOUT_DB) $(LAYOUT_GDS)
	@mkdir -p $(FLOW_DIR)/test
	CHECK_GDS=$(LAYOUT_GDS) SPOILED_GDS=$(FLOW_DIR)/test/m8_rectangle.gds \
	  $(PYTHON_EXE) $(LAYOUT_CASES)/m8_rectangle.py > $(FLOW_DIR)/test/m8_rectangle_spoil.log 2>&1
	! CHECK_GDS=$(FLOW_DIR)/test/m8_rectangle.gds $(PYTHON_EXE) scripts/removed_layers.py \
	  > $(FLOW_DIR)/test/m8_rectangle.log 2>&1
	grep '^M8 .* 1 shapes in $(DESIGN)$$' $(FLOW_DIR)/test/m8_rectangle.log
	CHECK_DB=$(LAYOUT_DB) SPOILED_DB=$(FLOW_DIR)/test/slow_leaf.odb $(OPENROAD) $(LAYOUT_CASES)/slow_leaf.tcl \
	  > $(FLOW_DIR)/test/slow_leaf_spoil.log 2>&1
	! CHECK_DB=$(FLOW_DIR)/test/slow_leaf.odb $(OPENROAD) scripts/clock_tree.tcl \
	  > $(FLOW_DIR)/test/slow_leaf.log 2>&1
	grep '^skew .* FAIL' $(FLOW_DIR)/test/slow_leaf.log
	grep '^latest sink' $(FLOW_DIR)/test/slow_leaf.log | \
	  grep -F "($$(sed -n 's/^slowed //p' $(FLOW_DIR)/test/slow_leaf_spoil.log))"
	CHECK_DB=$(LAYOUT_DB) SPOILED_DB=$(FLOW_DIR)/test/slvt_swap.odb $(OPENROAD) $(LAYOUT_CASES)/slvt_swap.tcl \
	  > $(FLOW_DIR)/test/slvt_swap_spoil.log 2>&1
	! CHECK_DB=$(FLOW_DIR)/test/slvt_swap.odb $(OPENROAD) scripts/vt_utilization.tcl \
	  > $(FLOW_DIR)/test/slvt_swap.log 2>&1
	grep '^SLVT cells .* FAIL' $(FLOW_DIR)/test/slvt_swap.log
	@echo "every layout check failed on its spoiled input"

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:

# project tests
# The test command of the README. Sign-off runs here only on the groups that
# need no routed layout; the early run holds the placed database and its SDC
# to the limits in every mode and corner.
SIGNOFF_CONFIG = signoff/slice_compositor.toml
SIGNOFF_OUT   ?= build/signoff

.PHONY: test test-model test-signoff test-lanes test-workload-2 test-pick-writes test-first-beat test-first-beat-1 test-first-beat-2 \
        test-early signoff reset-x test-reset-x

test: test-model test-signoff test-lanes test-workload-2 test-pick-writes test-first-beat test-reset-x ci-place test-early test-checks

test-model:
	python3 -m pytest -q tests

test-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

# two-lane build
# Sign-off builds the bench at LANES = 1 only. Here the same bench is built
# with Verilator on a copy of the RTL whose LANES default is 2, with the SRAM
# and clock gate models of the reset simulation, and the bench's own LANES set
# to 2. test=lanes runs the taps of two lanes far apart in one ring macro and
# picks shortly before the cutoff, and test=workload measures the band rate
# against two lanes. Each run must end with BENCH PASS and no failure.
BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --build-jobs $(THREADS) --top-module slice_compositor_tb -o bench \
  tests/reset_x/ICGx1_ASAP7_75t_L.v tests/reset_x/fakeram_256x64.v
BENCH_TIMEOUT = 300

# bench build and one run: folder, RTL files, test name, log lines to show, bench LANES
define bench_run
$(BENCH_VERILATOR) -GLANES=$(if $(5),$(5),1) --Mdir $(1)/obj $(2) tb/slice_compositor_tb.sv \
  > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
{ timeout $(BENCH_TIMEOUT) $(1)/obj/bench +test=$(3) +period_ns=1.111 || \
    echo "BENCH FAIL: the bench ended with status $$?"; } > $(1)/$(3).log 2>&1
grep -E 'MISMATCH|ERROR|$(4)|BENCH' $(1)/$(3).log
grep -q '^BENCH PASS$$' $(1)/$(3).log
! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $(1)/$(3).log
endef

# copy of the RTL with LANES = 2 under the folder, and its bench run: folder, test name
define two_lane_run
@mkdir -p $(1)/rtl
cp $(RTL_FILES) $(1)/rtl/
sed -i 's/^  parameter LANES = 1$$/  parameter LANES = 2/' $(1)/rtl/slice_compositor.v
grep -q '^  parameter LANES = 2$$' $(1)/rtl/slice_compositor.v
$(call bench_run,$(1),$(addprefix $(1)/rtl/,$(notdir $(RTL_FILES))),$(2),$(3),2)
endef

LANES_DIR = build/lanes

test-lanes:
	$(call two_lane_run,$(LANES_DIR),lanes,first disp_valid)

# sustained workload at two lanes
WORKLOAD_2_DIR = build/workload_2

test-workload-2:
	$(call two_lane_run,$(WORKLOAD_2_DIR),workload,FIGURE)

# software entry writes around the pick
# Run test=pick_writes stays out of the sign-off bench, whose run time is
# already near the command's advice, so it gets a LANES = 1 build of its own.
PICK_DIR = build/pick_writes

test-pick-writes:
	@mkdir -p $(PICK_DIR)
	$(call bench_run,$(PICK_DIR),$(RTL_FILES),pick_writes,pick at)

# first beat of a band
# Run test=first_beat holds bands whose first beat needs up to four words of
# one ring macro to their exact first disp_valid, with one lane and with two.
FIRST_BEAT_DIR = build/first_beat

test-first-beat: test-first-beat-1 test-first-beat-2

test-first-beat-1:
	@mkdir -p $(FIRST_BEAT_DIR)/lanes_1
	$(call bench_run,$(FIRST_BEAT_DIR)/lanes_1,$(RTL_FILES),first_beat,first disp_valid)

test-first-beat-2:
	$(call two_lane_run,$(FIRST_BEAT_DIR)/lanes_2,first_beat,first disp_valid)

test-early: $(FLOW_DIR)/4_2_scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_OUT)/early

# sign-off
# Rebuilds the layout from the checkout to the GDS and the hand-off views,
# runs the sign-off command on the level, recording its figures in
# runs/signoff.csv, and then the project's own scripts. Every own script runs
# even after a failure, and the target fails if the command or any script
# failed.
# The clock tree check reads the slow-corner parasitics that sign-off extracted.
# The spoiled-input tests of the layout checks and of the scan simulation run
# here too, since they need the final layout.
OWN_CHECKS = reset-x scan-shift removed-layers clock-tree vt-utilization track-share-final \
             test-scan-shift test-layout-checks

signoff: $(FLOW_DIR)/6_final.gds
	$(MAKE) views
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT)/slice_compositor; status=$$?; \
	  $(MAKE) -k $(OWN_CHECKS) LAYOUT_SPEF=$(SIGNOFF_OUT)/slice_compositor/parasitics/SS.spef || status=1; \
	  exit $$status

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

# pictures and pin table
# The layout and clock tree pictures in runs/ and the pin table of the
# integration notes are drawn from the final database.
.PHONY: pictures pin-table
pictures: $(LAYOUT_DB)
	CHECK_DB=$< LAYOUT_DB=$< LAYOUT_DATA=$(FLOW_DIR)/layout_data.txt $(OPENROAD) scripts/layout_data.tcl \
	  > $(FLOW_DIR)/logs/layout_data.log 2>&1
	LAYOUT_DATA=$(FLOW_DIR)/layout_data.txt LAYOUT_PNG=runs/layout.png CLOCK_PNG=runs/clock_tree.png \
	  $(PYTHON_EXE) scripts/layout_png.py
pin-table: $(LAYOUT_DB)
	LAYOUT_DB=$< PIN_TABLE=doc/pin_table.rst $(OPENROAD) scripts/pin_table.tcl > $(FLOW_DIR)/logs/pin_table.log 2>&1

# track share record
# The grid's track share of the final database, kept in runs/ beside the
# README's figures.
TRACK_SHARE_RECORD ?= runs/track_share.txt
track-share-record: track-share-final
	{ echo "Grid track share of $(notdir $(LAYOUT_DB)), make track-share-final (flow/track_share.tcl)"; \
	  cat $(FLOW_DIR)/reports/track_share.rpt; } > $(TRACK_SHARE_RECORD)
	cat $(TRACK_SHARE_RECORD)
