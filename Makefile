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
VT       ?= R
INV_MACS ?=

export FLOW_HOME ?= /opt/orfs/flow

OPENROAD := openroad -no_init -no_splash -exit
YOSYS    := TMPDIR=/tmp yosys -q
STAMP    := tclsh flow/lib/stamp.tcl

RTL_FILES     := $(sort $(wildcard rtl/*/*.sv))
BLOCK_SDC      = constraints/common.sdc $(sort $(wildcard constraints/$(1).sdc constraints/$(1).*.sdc))
SYNTH_INPUTS  := flow/synth/synth.tcl flow/lib/platform.tcl
FLOOR_INPUTS  := flow/lib/platform.tcl flow/lib/corners.tcl flow/lib/checks.tcl \
                 flow/lib/scan.tcl flow/lib/save.tcl
PLACE_INPUTS  := flow/lib/global_place.tcl flow/lib/stitch.tcl flow/lib/place.tcl \
                 flow/lib/platform.tcl flow/lib/corners.tcl flow/lib/checks.tcl flow/lib/rc.tcl \
                 flow/lib/report.tcl flow/lib/save.tcl
VIEW_INPUTS   := flow/lib/views.tcl flow/lib/platform.tcl flow/lib/corners.tcl \
                 flow/lib/checks.tcl flow/lib/rc.tcl
CLOCK_INPUTS  := flow/lib/platform.tcl flow/lib/corners.tcl flow/lib/checks.tcl \
                 flow/lib/rc.tcl flow/lib/report.tcl flow/lib/save.tcl

.DELETE_ON_ERROR:
.SECONDARY:
FORCE:

.DEFAULT_GOAL := place
.PHONY: FORCE synth floorplan place clock views ci ci-flow check-floorplan check-floorplan-bad clean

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

build/%/stamps/synth: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SYNTH_INPUTS) VT=$(VT) INV_MACS=$(INV_MACS)

build/%/1_synth.v: build/%/stamps/synth
	@mkdir -p build/$*/logs
	BLOCK=$* VT=$(VT) INV_MACS=$(INV_MACS) $(YOSYS) -l build/$*/logs/1_synth.log -c flow/synth/synth.tcl
	@cat build/$*/reports/1_synth_units.rpt

build/%/stamps/floorplan: build/%/1_synth.v FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/$*/floorplan.tcl flow/$*/setup.tcl:Constraints \
	  flow/$*/setup.tcl:Floorplan $(FLOOR_INPUTS) $(call BLOCK_SDC,$*) VT=$(VT)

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
	  flow/$*/setup.tcl:Floorplan flow/$*/setup.tcl:Clocks $(CLOCK_INPUTS) $(call BLOCK_SDC,$*) VT=$(VT)

build/%/4_clock.odb: build/%/stamps/clock
	$(OPENROAD) flow/$*/clock.tcl 2>&1 | tee build/$*/logs/4_clock.log

# ============================================================================
# Lane views
# ============================================================================

# The top reads the lane through an abstract and a timing view a corner. They
# are written from the lane's last database so far.
LANE_STAGE := 4_clock
LANE_VIEWS := build/mrx_lane/views/mrx_lane.lef \
              $(foreach view,slow typical fast,build/mrx_lane/views/mrx_lane_$(view).lib)

views: $(LANE_VIEWS)

build/mrx_lane/stamps/views: build/mrx_lane/$(LANE_STAGE).odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/mrx_lane/setup.tcl:Constraints $(VIEW_INPUTS) \
	  $(call BLOCK_SDC,mrx_lane) VT=$(VT)

build/mrx_lane/views/mrx_lane_slow.lib build/mrx_lane/views/mrx_lane.lef &: build/mrx_lane/stamps/views
	BLOCK=mrx_lane VIEW_STAGE=$(LANE_STAGE) CORNER=ss $(OPENROAD) flow/lib/views.tcl 2>&1 \
	  | tee build/mrx_lane/logs/views_slow.log

build/mrx_lane/views/mrx_lane_typical.lib: build/mrx_lane/stamps/views
	BLOCK=mrx_lane VIEW_STAGE=$(LANE_STAGE) CORNER=tt $(OPENROAD) flow/lib/views.tcl 2>&1 \
	  | tee build/mrx_lane/logs/views_typical.log

build/mrx_lane/views/mrx_lane_fast.lib: build/mrx_lane/stamps/views
	BLOCK=mrx_lane VIEW_STAGE=$(LANE_STAGE) CORNER=ff $(OPENROAD) flow/lib/views.tcl 2>&1 \
	  | tee build/mrx_lane/logs/views_fast.log

build/mrx_top/stamps/floorplan build/mrx_top/stamps/place: $(LANE_VIEWS)

# ============================================================================
# Checks
# ============================================================================

ci:
	bash scripts/ci.sh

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

# A stage's layout as a PNG, drawn by KLayout from a DEF of the database.
# The picture shows the database as it stands and never rebuilds it.
STAGE ?= 3_place

.PHONY: picture
picture:
	BLOCK=$(BLOCK) STAGE=$(STAGE) VT=$(VT) $(OPENROAD) flow/lib/def.tcl
	python3 scripts/layout_picture.py build/$(BLOCK)/$(STAGE).def build/$(BLOCK)/$(STAGE).lefs \
	  --technology $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output build/$(BLOCK)/$(STAGE).png

clean:
	rm -rf build/$(BLOCK)
