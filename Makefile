# ----------------------------------------------------------------------------
# Makefile : Loksa-MRX implementation flow and checks
# ----------------------------------------------------------------------------

-include tb/bench.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# ============================================================================
# Settings
# ============================================================================

BLOCK    ?= mrx_lane
VT        ?= R
REPAIR_VT ?= L
INV_MACS  ?=
THREADS   ?= 4
export THREADS REPAIR_VT

export FLOW_HOME ?= /opt/orfs/flow

OPENROAD := openroad -no_init -no_splash -exit
YOSYS    := TMPDIR=/tmp yosys -q
STAMP    := tclsh flow/lib/stamp.tcl

RTL_DIRS_mrx_lane := rtl/common rtl/lane
RTL_DIRS_mrx_top  := rtl/common rtl/lane rtl/top
BLOCK_RTL      = $(sort $(foreach dir,$(RTL_DIRS_$(1)),$(wildcard $(dir)/*.sv)))
BLOCK_SDC      = constraints/common.sdc $(sort $(wildcard constraints/$(1).sdc constraints/$(1).*.sdc))
SYNTH_INPUTS  := flow/synth/synth.tcl flow/lib/platform.tcl
FLOOR_INPUTS  := flow/lib/platform.tcl flow/lib/corners.tcl flow/lib/checks.tcl \
                 flow/lib/scan.tcl flow/lib/save.tcl
PLACE_INPUTS  := flow/lib/global_place.tcl flow/lib/stitch.tcl flow/lib/place.tcl \
                 flow/lib/platform.tcl flow/lib/corners.tcl flow/lib/checks.tcl flow/lib/rc.tcl \
                 flow/lib/report.tcl flow/lib/save.tcl
VIEW_INPUTS   := flow/lib/views.tcl flow/lib/platform.tcl flow/lib/corners.tcl \
                 flow/lib/checks.tcl flow/lib/rc.tcl flow/lib/clock_tree.tcl
CLOCK_INPUTS  := flow/lib/platform.tcl flow/lib/corners.tcl flow/lib/checks.tcl \
                 flow/lib/rc.tcl flow/lib/report.tcl flow/lib/save.tcl
ROUTE_INPUTS  := flow/lib/global_route.tcl flow/lib/detail_route.tcl $(CLOCK_INPUTS)
FINAL_INPUTS  := flow/lib/fill.tcl flow/lib/final.tcl $(CLOCK_INPUTS)

.DELETE_ON_ERROR:
.SECONDARY:
FORCE:

.DEFAULT_GOAL := place
.PHONY: FORCE synth floorplan place clock route final gds views ci signoff ci-flow check-floorplan check-floorplan-bad check-route-markers-bad clean

# ============================================================================
# Stages
# ============================================================================

# Each stage waits on a stamp that holds the hashes of its inputs. The stamp
# is refreshed on every run but rewritten only when a hash changes, so a stage
# reruns when the content of an input changes and not when only its date does.

synth:     build/$(BLOCK)/1_synth.v
floorplan: build/$(BLOCK)/2_floorplan.odb
place:     build/$(BLOCK)/3_place.odb
clock:     build/$(BLOCK)/4_clock.odb
route:     build/$(BLOCK)/5_route.odb
final:     build/$(BLOCK)/6_final.gds

build/%/stamps/synth: FORCE
	@$(STAMP) $@ $(call BLOCK_RTL,$*) $(SYNTH_INPUTS) VT=$(VT) INV_MACS=$(INV_MACS)

build/%/1_synth.v: build/%/stamps/synth
	@mkdir -p build/$*/logs
	BLOCK=$* VT=$(VT) REPAIR_VT= INV_MACS=$(INV_MACS) $(YOSYS) -l build/$*/logs/1_synth.log -c flow/synth/synth.tcl
	@cat build/$*/reports/1_synth_units.rpt

build/%/stamps/floorplan: build/%/1_synth.v FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/$*/floorplan.tcl $(wildcard flow/$*/pdn.tcl) \
	  flow/$*/setup.tcl:Constraints flow/$*/setup.tcl:Floorplan $(FLOOR_INPUTS) $(call BLOCK_SDC,$*) VT=$(VT) REPAIR_VT=$(REPAIR_VT)

build/%/2_floorplan.odb: build/%/stamps/floorplan
	$(OPENROAD) flow/$*/floorplan.tcl 2>&1 | tee build/$*/logs/2_floorplan.log

build/%/stamps/place: build/%/2_floorplan.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/$*/setup.tcl:Constraints flow/$*/setup.tcl:Floorplan \
	  flow/$*/setup.tcl:Placement $(PLACE_INPUTS) $(call BLOCK_SDC,$*) VT=$(VT)

build/%/3_1_gplace.odb: build/%/stamps/place
	BLOCK=$* $(OPENROAD) flow/lib/global_place.tcl 2>&1 | tee build/$*/logs/3_1_gplace.log

build/%/3_place.odb: build/%/3_1_gplace.odb
	BLOCK=$* $(OPENROAD) flow/lib/place.tcl 2>&1 | tee build/$*/logs/3_place.log

build/%/stamps/clock: build/%/3_place.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/$*/clock.tcl flow/$*/setup.tcl:Constraints \
	  flow/$*/setup.tcl:Floorplan flow/$*/setup.tcl:Clocks $(CLOCK_INPUTS) $(call BLOCK_SDC,$*) VT=$(VT) \
	  $(if $(filter mrx_top,$*),flow/lib/clock_tree.tcl flow/lib/leaf_balance.tcl)

build/%/4_clock.odb: build/%/stamps/clock
	$(OPENROAD) flow/$*/clock.tcl 2>&1 | tee build/$*/logs/4_clock.log

# The top builds its trees and repairs timing in stages of their own.
build/mrx_top/4_1_tree.odb: build/mrx_top/stamps/clock
	$(OPENROAD) flow/mrx_top/clock.tcl 2>&1 | tee build/mrx_top/logs/4_1_tree.log

build/mrx_top/stamps/clock_repair: build/mrx_top/4_1_tree.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/mrx_top/clock_repair.tcl flow/mrx_top/setup.tcl:Constraints \
	  flow/mrx_top/setup.tcl:Clocks $(CLOCK_INPUTS) flow/lib/clock_tree.tcl $(call BLOCK_SDC,mrx_top) VT=$(VT)

build/mrx_top/4_clock.odb: build/mrx_top/stamps/clock_repair
	$(OPENROAD) flow/mrx_top/clock_repair.tcl 2>&1 | tee build/mrx_top/logs/4_clock.log

build/%/stamps/route: build/%/4_clock.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/$*/setup.tcl:Constraints flow/$*/setup.tcl:Floorplan \
	  flow/$*/setup.tcl:Clocks flow/$*/setup.tcl:Routing $(ROUTE_INPUTS) $(call BLOCK_SDC,$*) VT=$(VT) \
	  $(if $(wildcard flow/$*/route_clock.tcl),flow/$*/route_clock.tcl flow/lib/clock_tree.tcl flow/lib/leaf_balance.tcl)

build/%/5_1_grt.odb: build/%/stamps/route
	BLOCK=$* $(OPENROAD) flow/lib/global_route.tcl 2>&1 | tee build/$*/logs/5_1_grt.log

build/%/5_2_droute.odb: build/%/5_1_grt.odb
	BLOCK=$* $(OPENROAD) flow/lib/detail_route.tcl 2>&1 | tee build/$*/logs/5_2_droute.log

# The top mends its last setup, hold and slew misses on the routed database,
# and its fill follows that stage.
build/mrx_top/stamps/eco: build/mrx_top/5_2_droute.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/mrx_top/eco.tcl flow/lib/eco_procs.tcl flow/lib/clock_tree.tcl \
	  flow/mrx_top/setup.tcl:Constraints flow/mrx_top/setup.tcl:Clocks flow/mrx_top/setup.tcl:Routing $(CLOCK_INPUTS) \
	  $(call BLOCK_SDC,mrx_top) VT=$(VT) REPAIR_VT=$(REPAIR_VT)

build/mrx_top/5_3_eco.odb: build/mrx_top/stamps/eco
	$(OPENROAD) flow/mrx_top/eco.tcl 2>&1 | tee build/mrx_top/logs/5_3_eco.log

# A second, small round mends what the first one's new wires left, and
# routes only its own changes.
build/mrx_top/stamps/patch: build/mrx_top/5_3_eco.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/mrx_top/eco_patch.tcl flow/lib/eco_procs.tcl \
	  flow/mrx_top/setup.tcl:Constraints flow/mrx_top/setup.tcl:Routing $(CLOCK_INPUTS) \
	  $(call BLOCK_SDC,mrx_top) VT=$(VT) REPAIR_VT=$(REPAIR_VT)

build/mrx_top/5_4_patch.odb: build/mrx_top/stamps/patch
	$(OPENROAD) flow/mrx_top/eco_patch.tcl 2>&1 | tee build/mrx_top/logs/5_4_patch.log

# A third round mends the few misses that the second one's full reroute
# left, and routes only the nets that it changes.
build/mrx_top/stamps/trim: build/mrx_top/5_4_patch.odb build/mrx_lane/views/mrx_lane_slow.insertion FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/mrx_top/eco_trim.tcl flow/lib/eco_procs.tcl flow/lib/eco_route.tcl flow/lib/eco_reroute.tcl \
	  flow/lib/clock_tree.tcl \
	  flow/mrx_top/setup.tcl:Constraints flow/mrx_top/setup.tcl:Routing $(CLOCK_INPUTS) \
	  $(call BLOCK_SDC,mrx_top) VT=$(VT) REPAIR_VT=$(REPAIR_VT)

build/mrx_top/5_5_trim.odb: build/mrx_top/stamps/trim
	$(OPENROAD) flow/mrx_top/eco_trim.tcl 2>&1 | tee build/mrx_top/logs/5_5_trim.log

# A fourth swaps the cells of setup paths that the trim stage's route left
# within its margin to a faster flavour, which changes no wire.
build/mrx_top/stamps/vt: build/mrx_top/5_5_trim.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/mrx_top/eco_vt.tcl flow/lib/eco_procs.tcl \
	  flow/mrx_top/setup.tcl:Constraints flow/mrx_top/setup.tcl:Routing $(CLOCK_INPUTS) \
	  $(call BLOCK_SDC,mrx_top) VT=$(VT) REPAIR_VT=$(REPAIR_VT) LATE_VT=$(LATE_VT_mrx_top)

build/mrx_top/5_6_vt.odb: build/mrx_top/stamps/vt
	REPAIR_VT="$(REPAIR_VT) $(LATE_VT_mrx_top)" $(OPENROAD) flow/mrx_top/eco_vt.tcl 2>&1 \
	  | tee build/mrx_top/logs/5_6_vt.log

build/mrx_top/stamps/final: build/mrx_top/5_6_vt.odb
FILL_FROM_mrx_top := 5_6_vt
# The flavour that only the last ECO stage may use, and every stage after it
LATE_VT_mrx_top := SL

build/%/stamps/final: build/%/5_2_droute.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/$*/setup.tcl:Constraints flow/$*/setup.tcl:Routing \
	  $(FINAL_INPUTS) $(call BLOCK_SDC,$*) VT=$(VT)

build/%/5_route.odb: build/%/stamps/final
	BLOCK=$* FILL_FROM=$(FILL_FROM_$*) REPAIR_VT="$(REPAIR_VT) $(LATE_VT_$*)" $(OPENROAD) flow/lib/fill.tcl 2>&1 | tee build/$*/logs/5_route.log

build/%/6_final.odb: build/%/5_route.odb
	BLOCK=$* REPAIR_VT="$(REPAIR_VT) $(LATE_VT_$*)" $(OPENROAD) flow/lib/final.tcl 2>&1 | tee build/$*/logs/6_final.log

# The stream takes the kit's cells and the lanes' own GDS. The fakeram
# macros have no layout in the kit and stay empty cells.
GDS_CELLS = $(foreach vt,$(VT) $(REPAIR_VT) $(LATE_VT_$*),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS  = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,$(VT) $(REPAIR_VT) $(LATE_VT_$*),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
            $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

build/mrx_top/6_final.gds: build/mrx_lane/6_final.gds
build/mrx_top/6_final.gds: GDS_EXTRA = build/mrx_lane/6_final.gds
build/mrx_top/6_final.gds: LEF_EXTRA = build/mrx_lane/views/mrx_lane.lef

# KLayout finds the LEFs from the DEF's folder, so the technology file is
# written beside the DEF with paths relative to it.
build/%/6_final.gds: build/%/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output build/$*/klayout.lyt \
	  --lef-files $(GDS_LEFS) $(LEF_EXTRA) --reference-dir build/$*
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$* -rd in_def=build/$*/6_final.def \
	  -rd in_files="$(GDS_CELLS) $(GDS_EXTRA)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=build/$*/6_final.partial.gds -rd tech_file=build/$*/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee build/$*/logs/6_gds.log
	mv build/$*/6_final.partial.gds $@

# ============================================================================
# Lane views
# ============================================================================

# The top reads the lane through an abstract and a timing view a corner. They
# are written from the lane's last database so far.
LANE_STAGE ?= 6_final
LANE_VIEWS := build/mrx_lane/views/mrx_lane.lef \
              $(foreach view,slow typical fast,build/mrx_lane/views/mrx_lane_$(view).lib)

views: $(LANE_VIEWS)

build/mrx_lane/stamps/views: build/mrx_lane/$(LANE_STAGE).odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/mrx_lane/setup.tcl:Constraints $(VIEW_INPUTS) \
	  $(call BLOCK_SDC,mrx_lane) VT=$(VT)

build/mrx_lane/views/mrx_lane_slow.lib build/mrx_lane/views/mrx_lane.lef \
build/mrx_lane/views/mrx_lane_slow.insertion &: build/mrx_lane/stamps/views
	BLOCK=mrx_lane VIEW_STAGE=$(LANE_STAGE) CORNER=ss $(OPENROAD) flow/lib/views.tcl 2>&1 \
	  | tee build/mrx_lane/logs/views_slow.log

build/mrx_lane/views/mrx_lane_typical.lib: build/mrx_lane/stamps/views
	BLOCK=mrx_lane VIEW_STAGE=$(LANE_STAGE) CORNER=tt $(OPENROAD) flow/lib/views.tcl 2>&1 \
	  | tee build/mrx_lane/logs/views_typical.log

build/mrx_lane/views/mrx_lane_fast.lib: build/mrx_lane/stamps/views
	BLOCK=mrx_lane VIEW_STAGE=$(LANE_STAGE) CORNER=ff $(OPENROAD) flow/lib/views.tcl 2>&1 \
	  | tee build/mrx_lane/logs/views_fast.log

# The lane's abstract fixes the top's floorplan and placement. Its timing
# views and insertion enter where the top's trees are built, so a lane that
# changes only in timing reruns the top from its clock stage.
build/mrx_top/stamps/floorplan build/mrx_top/stamps/place: build/mrx_lane/views/mrx_lane.lef
build/mrx_top/stamps/clock: $(LANE_VIEWS) build/mrx_lane/views/mrx_lane_slow.insertion \
  flow/lib/clock_tree.tcl

# ============================================================================
# Checks
# ============================================================================

ci:
	bash scripts/ci.sh

# Every level from RTL to GDS, both sign-off runs and the own checks. It
# takes hours and runs outside CI.
signoff:
	bash scripts/signoff.sh

# The lane through placement, and the top's netlist for its early sign-off
# run. Each stage stops on a constraint that matches nothing, an
# unconstrained endpoint, an illegal macro or an unconnected supply pin.
ci-flow: build/mrx_lane/3_place.odb build/mrx_top/1_synth.v

check-floorplan: build/$(BLOCK)/3_place.odb
	BLOCK=$(BLOCK) DESIGN=$< $(OPENROAD) scripts/check_floorplan.tcl

# The case holds a lane pin on the wrong edge. The target passes only when
# the check fails, and fails for that pin.
check-floorplan-bad:
	@mkdir -p build/tests
	! BLOCK=mrx_lane DESIGN=tests/cases/floorplan_bad/mrx_lane.def \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee build/tests/floorplan_bad.log
	grep -q "^FAIL pin_sides .*lane_valid" build/tests/floorplan_bad.log

# ============================================================================
# Scan and layout checks
# ============================================================================

# The shift simulation takes a level's database. At the top the lane chains
# are shifted through the lane's own netlist, written from its database.
SCAN_STAGE  ?= 3_place
FINAL_STAGE ?= 6_final

.PHONY: check-scan check-scan-bad check-final check-final-bad

check-scan: build/$(BLOCK)/$(SCAN_STAGE).odb
	python3 scripts/scan_shift.py --block $(BLOCK) --design $< --out build/$(BLOCK)/scan \
	  $(if $(filter mrx_top,$(BLOCK)),--lane build/mrx_lane/$(LANE_STAGE).odb)

# The case cuts chain 2 of a small lane netlist open. The target passes only
# when the check fails, for that chain and no other.
check-scan-bad:
	@mkdir -p build/tests
	! python3 scripts/scan_shift.py --block mrx_lane --design tests/cases/scan_broken/mrx_lane.v \
	  --out build/tests/scan_broken 2>&1 | tee build/tests/scan_broken.log
	grep -q "^FAIL chain 2 " build/tests/scan_broken.log
	! grep -q "^FAIL chain [013] " build/tests/scan_broken.log

check-final: build/$(BLOCK)/$(FINAL_STAGE).odb
	BLOCK=$(BLOCK) DESIGN=$< $(OPENROAD) scripts/check_final.tcl

# The case holds lanes 20 um apart and six SLVT cells of ten. The target
# passes only when the check fails for exactly those two items.
# The detailed router's report with two markers, and a missing report, must
# stop the check; an empty report must pass it.
ROUTE_MARKERS := tests/cases/route_markers
check-route-markers-bad:
	@mkdir -p build/tests
	! tclsh scripts/check_route_markers.tcl $(ROUTE_MARKERS)/bad_drc.rpt 2>&1 | tee build/tests/route_markers_bad.log
	grep -q "route markers: 2 left in" build/tests/route_markers_bad.log
	! tclsh scripts/check_route_markers.tcl $(ROUTE_MARKERS)/none.rpt 2>&1 | tee build/tests/route_markers_missing.log
	grep -q "route markers: .* is missing" build/tests/route_markers_missing.log
	tclsh scripts/check_route_markers.tcl $(ROUTE_MARKERS)/clean_drc.rpt

check-final-bad:
	@mkdir -p build/tests
	! BLOCK=mrx_top DESIGN=tests/cases/final_bad/mrx_top.def BLOCK_LEFS=tests/cases/final_bad/mrx_lane.lef \
	  $(OPENROAD) scripts/check_final.tcl 2>&1 | tee build/tests/final_bad.log
	grep -q "^FAIL lane_channels " build/tests/final_bad.log
	grep -q "^FAIL slvt_share " build/tests/final_bad.log
	test "$$(grep -c '^FAIL' build/tests/final_bad.log)" -eq 2

# ============================================================================
# Flat timing and clock report
# ============================================================================

STA := sta -no_init -no_splash -exit

.PHONY: flat-timing check-flat-bad clock-report check-clock-bad

# One session a mode and corner, setup at SS and hold at FF. Each reads both
# levels' final netlists and SPEF from build/ and needs no rebuild.
FLAT_SESSIONS := func-ss func-ff shift-ss shift-ff

flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))

flat-timing-%:
	@mkdir -p build/flat_timing
	MODE=$(firstword $(subst -, ,$*)) CORNER=$(lastword $(subst -, ,$*)) \
	  $(STA) scripts/flat_timing.tcl 2>&1 | tee build/flat_timing/$*.log

# Two faults in one session: lane 2 reads a copy of the lane SPEF cut after
# its first 200 nets, and the case's SDC runs clk_core at 700 ps. The target
# passes only when the check fails for both and the other lanes annotate.
# Two shift sessions at FF follow: one with clk_fab held at 0, and one that
# leaves scan_en's case value on the clock gates, which stops the edge. Both
# must fail on registers that no clock reaches.
check-flat-bad:
	@mkdir -p build/tests/flat_bad
	awk '/^\*D_NET/ { if (++nets > 200) exit } { print }' build/mrx_lane/6_final.spef \
	  > build/tests/flat_bad/mrx_lane_cut.spef
	! MODE=func CORNER=ss SDC=tests/cases/flat_bad/mrx_top.tight.sdc REPORT_DIR=build/tests/flat_bad \
	  LANE_SPEF="build/mrx_lane/6_final.spef build/mrx_lane/6_final.spef build/tests/flat_bad/mrx_lane_cut.spef build/mrx_lane/6_final.spef" \
	  $(STA) scripts/flat_timing.tcl 2>&1 | tee build/tests/flat_bad.log
	grep -q "^FAIL annotation u_lane2:" build/tests/flat_bad.log
	grep -q "^PASS annotation u_lane0:" build/tests/flat_bad.log
	grep -q "^FAIL overall setup -" build/tests/flat_bad.log
	@mkdir -p build/tests/flat_bad/unclocked build/tests/flat_bad/gate_case
	! MODE=shift CORNER=ff SDC=tests/cases/flat_bad/mrx_top.fab_clock_held.sdc REPORT_DIR=build/tests/flat_bad/unclocked \
	  $(STA) scripts/flat_timing.tcl 2>&1 | tee build/tests/flat_bad_unclocked.log
	grep -q "^FAIL clocks [1-9][0-9]* register clock pins" build/tests/flat_bad_unclocked.log
	grep -q "^FAIL endpoints [1-9]" build/tests/flat_bad_unclocked.log
	! MODE=shift CORNER=ff CLOCK_GATE_CASE=keep REPORT_DIR=build/tests/flat_bad/gate_case \
	  $(STA) scripts/flat_timing.tcl 2>&1 | tee build/tests/flat_bad_gate_case.log
	grep -q "^FAIL clocks [1-9][0-9]* register clock pins" build/tests/flat_bad_gate_case.log

# The lane's own trees from its final database, and every tree of the design
# from the flat load at SS
clock-report:
	@mkdir -p build/clock_report
	DESIGN=build/mrx_lane/6_final.odb REPORT=build/clock_report/mrx_lane.rpt \
	  $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee build/clock_report/mrx_lane.log
	DESIGN=flat REPORT=build/clock_report/flat.rpt \
	  $(STA) scripts/clock_report.tcl 2>&1 | tee build/clock_report/flat.log

# The case has clk_lane on its registers with no tree and one clk_core
# register behind six extra buffers. The target passes only when the report
# fails for both.
check-clock-bad:
	@mkdir -p build/tests
	! DESIGN=tests/cases/clock_bad/mrx_lane.def SDC=tests/cases/clock_bad/clocks.sdc \
	  REPORT=build/tests/clock_bad.rpt $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee build/tests/clock_bad.log
	grep -q "^FAIL tree clk_lane: no built tree" build/tests/clock_bad.log
	grep -q "^FAIL skew clk_core in mrx_lane" build/tests/clock_bad.log

# A stage's layout as a PNG, drawn by KLayout from a DEF of the database.
# The picture shows the database as it stands and never rebuilds it.
STAGE ?= 3_place

.PHONY: picture
picture:
	BLOCK=$(BLOCK) STAGE=$(STAGE) VT=$(VT) REPAIR_VT="$(REPAIR_VT) $(LATE_VT_$(BLOCK))" $(OPENROAD) flow/lib/def.tcl
	python3 scripts/layout_picture.py build/$(BLOCK)/$(STAGE).def build/$(BLOCK)/$(STAGE).lefs \
	  --technology $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output build/$(BLOCK)/$(STAGE).png

clean:
	rm -rf build/$(BLOCK)

# ============================================================================
# Hand-off
# ============================================================================

include flow/handoff.mk
