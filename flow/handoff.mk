# ----------------------------------------------------------------------------
# handoff.mk : hand-off views of both levels and the clock report
# ----------------------------------------------------------------------------

# ============================================================================
# Hand-off views
# ============================================================================

# Every view is taken from a level's final database and parasitics under
# HANDOFF_SOURCE, which may point at a copy of an earlier run. The top's GDS
# already holds the lanes' layout.
HANDOFF_SOURCE ?= build
HANDOFF_DIR    ?= build/handoff
HANDOFF_LEVELS := mrx_lane mrx_top
HANDOFF_MODES  := func shift
HANDOFF_TIMING := slow typical fast
HANDOFF_RULES  := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_INPUTS := flow/lib/platform.tcl flow/lib/corners.tcl flow/lib/checks.tcl

HANDOFF_GDS_mrx_lane ?= $(HANDOFF_SOURCE)/mrx_lane/6_final.gds
HANDOFF_GDS_mrx_top  ?= $(HANDOFF_SOURCE)/mrx_top/6_final.gds

# The top's sessions read the lanes through the hand-off's lane views.
HANDOFF_LANE_LIBERTY := $(foreach view,$(HANDOFF_TIMING),$(HANDOFF_DIR)/mrx_lane/mrx_lane_$(view).lib)
HANDOFF_LANE_mrx_top := $(HANDOFF_LANE_LIBERTY)
HANDOFF_ENV_mrx_top  := LANE_VIEWS=$(HANDOFF_DIR)/mrx_lane

HANDOFF_FILES = $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).spef \
                $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc) \
                $(HANDOFF_DIR)/$(1)/$(1).lef \
                $(foreach view,$(HANDOFF_TIMING),$(HANDOFF_DIR)/$(1)/$(1)_$(view).lib)

.PHONY: handoff $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))
handoff: $(foreach level,$(HANDOFF_LEVELS),$(call HANDOFF_FILES,$(level)))
$(foreach level,$(HANDOFF_LEVELS),$(eval handoff-$(level): $(call HANDOFF_FILES,$(level))))

# Each file waits on a stamp of its inputs' content, so that it is rewritten
# when a database, a script or a constraint changes, or when HANDOFF_SOURCE
# points elsewhere.
define HANDOFF_LEVEL
$(HANDOFF_DIR)/stamps/$(1).gds: $(HANDOFF_GDS_$(1)) FORCE
	@$$(STAMP) $$@ $(HANDOFF_GDS_$(1))

$(HANDOFF_DIR)/stamps/$(1).v: $(HANDOFF_SOURCE)/$(1)/6_final.v FORCE
	@$$(STAMP) $$@ $(HANDOFF_SOURCE)/$(1)/6_final.v

$(HANDOFF_DIR)/stamps/$(1).spef: $(HANDOFF_SOURCE)/$(1)/6_final.spef FORCE
	@$$(STAMP) $$@ $(HANDOFF_SOURCE)/$(1)/6_final.spef $(HANDOFF_RULES)

$(HANDOFF_DIR)/stamps/$(1).sdc: $(HANDOFF_SOURCE)/$(1)/6_final.odb $(HANDOFF_DIR)/$(1)/$(1).spef \
  $(HANDOFF_LANE_$(1)) FORCE
	@$$(STAMP) $$@ $(HANDOFF_SOURCE)/$(1)/6_final.odb $(HANDOFF_DIR)/$(1)/$(1).spef scripts/handoff_sdc.tcl \
	  flow/$(1)/setup.tcl:Constraints $(HANDOFF_INPUTS) $$(call BLOCK_SDC,$(1)) $(HANDOFF_LANE_$(1))

$(HANDOFF_DIR)/stamps/$(1).views: $(HANDOFF_SOURCE)/$(1)/6_final.odb $(HANDOFF_DIR)/$(1)/$(1).spef \
  $(HANDOFF_LANE_$(1)) FORCE
	@$$(STAMP) $$@ $(HANDOFF_SOURCE)/$(1)/6_final.odb $(HANDOFF_DIR)/$(1)/$(1).spef scripts/handoff_views.tcl \
	  flow/$(1)/setup.tcl:Constraints $(HANDOFF_INPUTS) $$(call BLOCK_SDC,$(1)) $(HANDOFF_LANE_$(1))

# Layout and netlist
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_DIR)/stamps/$(1).gds
	@mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(HANDOFF_GDS_$(1)) $$@.partial
	mv $$@.partial $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_DIR)/stamps/$(1).v
	@mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(HANDOFF_SOURCE)/$(1)/6_final.v $$@

# The kit's extraction rules hold one process corner, so the flow's single
# extraction serves SS, TT and FF. The copy stops if the rules ever hold
# more than one.
$(HANDOFF_DIR)/$(1)/$(1).spef: $(HANDOFF_DIR)/stamps/$(1).spef
	@mkdir -p $(HANDOFF_DIR)/$(1)
	test "$$$$(awk '$$$$1 == "DensityRate" { print $$$$2 }' $(HANDOFF_RULES))" = 1
	awk 'NR == 2 { print "// SS, TT and FF: the kit'"'"'s extraction rules hold one process corner" } { print }' \
	  $(HANDOFF_SOURCE)/$(1)/6_final.spef > $$@.partial
	mv $$@.partial $$@

# Constraints of each mode, and a second session that reads them back
$(HANDOFF_DIR)/$(1)/$(1).%.sdc: $(HANDOFF_DIR)/stamps/$(1).sdc
	@mkdir -p $(HANDOFF_DIR)/logs
	BLOCK=$(1) MODE=$$* DESIGN=$(HANDOFF_SOURCE)/$(1)/6_final.odb SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef \
	  OUTPUT=$$@ $(HANDOFF_ENV_$(1)) $$(OPENROAD) scripts/handoff_sdc.tcl 2>&1 \
	  | tee $(HANDOFF_DIR)/logs/$(1).$$*.sdc.log
	CHECK=1 BLOCK=$(1) MODE=$$* DESIGN=$(HANDOFF_SOURCE)/$(1)/6_final.odb SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef \
	  OUTPUT=$$@ $(HANDOFF_ENV_$(1)) $$(OPENROAD) scripts/handoff_sdc.tcl 2>&1 \
	  | tee $(HANDOFF_DIR)/logs/$(1).$$*.sdc_check.log
	grep -q "^read back " $(HANDOFF_DIR)/logs/$(1).$$*.sdc_check.log

# Abstract and timing views, one corner a session
$(HANDOFF_DIR)/$(1)/$(1)_slow.lib $(HANDOFF_DIR)/$(1)/$(1).lef &: $(HANDOFF_DIR)/stamps/$(1).views
	@mkdir -p $(HANDOFF_DIR)/logs
	BLOCK=$(1) CORNER=ss DESIGN=$(HANDOFF_SOURCE)/$(1)/6_final.odb SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef \
	  OUT=$(HANDOFF_DIR)/$(1) $(HANDOFF_ENV_$(1)) $$(OPENROAD) scripts/handoff_views.tcl 2>&1 \
	  | tee $(HANDOFF_DIR)/logs/$(1).slow.log

$(HANDOFF_DIR)/$(1)/$(1)_typical.lib: $(HANDOFF_DIR)/stamps/$(1).views
	@mkdir -p $(HANDOFF_DIR)/logs
	BLOCK=$(1) CORNER=tt DESIGN=$(HANDOFF_SOURCE)/$(1)/6_final.odb SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef \
	  OUT=$(HANDOFF_DIR)/$(1) $(HANDOFF_ENV_$(1)) $$(OPENROAD) scripts/handoff_views.tcl 2>&1 \
	  | tee $(HANDOFF_DIR)/logs/$(1).typical.log

$(HANDOFF_DIR)/$(1)/$(1)_fast.lib: $(HANDOFF_DIR)/stamps/$(1).views
	@mkdir -p $(HANDOFF_DIR)/logs
	BLOCK=$(1) CORNER=ff DESIGN=$(HANDOFF_SOURCE)/$(1)/6_final.odb SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef \
	  OUT=$(HANDOFF_DIR)/$(1) $(HANDOFF_ENV_$(1)) $$(OPENROAD) scripts/handoff_views.tcl 2>&1 \
	  | tee $(HANDOFF_DIR)/logs/$(1).fast.log
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call HANDOFF_LEVEL,$(level))))

# ============================================================================
# Hand-off clock report
# ============================================================================

# One session a level and corner writes its figures, and a last step joins
# them with the idle power check's report into a committed file. Name the
# run that made the databases in HANDOFF_RUN.
HANDOFF_RUN          ?= the working build
HANDOFF_CLOCK_REPORT ?= doc/clock_report.txt
IDLE_POWER_REPORT    ?= build/signoff_checks/idle_power/power.log
HANDOFF_CORNERS      := ss tt ff
HANDOFF_FIGURES      := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/clock/$(level)_$(corner).fig))

.PHONY: handoff-clock-report check-handoff-clock-bad

handoff-clock-report: $(HANDOFF_FIGURES)
	DESIGN=handoff FIGURES_DIR=$(HANDOFF_DIR)/clock IDLE_POWER_REPORT=$(IDLE_POWER_REPORT) RUN="$(HANDOFF_RUN)" \
	  REPORT=$(HANDOFF_CLOCK_REPORT) tclsh scripts/clock_report.tcl

define HANDOFF_CLOCK
$(HANDOFF_DIR)/stamps/$(1).clock: $(HANDOFF_SOURCE)/$(1)/6_final.odb $(HANDOFF_SOURCE)/$(1)/6_final.spef \
  $(HANDOFF_LANE_$(1)) FORCE
	@$$(STAMP) $$@ $(HANDOFF_SOURCE)/$(1)/6_final.odb $(HANDOFF_SOURCE)/$(1)/6_final.spef scripts/clock_report.tcl \
	  flow/$(1)/setup.tcl:Constraints $(HANDOFF_INPUTS) $$(call BLOCK_SDC,$(1)) $(HANDOFF_LANE_$(1))

$(HANDOFF_DIR)/clock/$(1)_%.fig: $(HANDOFF_DIR)/stamps/$(1).clock
	@mkdir -p $(HANDOFF_DIR)/clock
	DESIGN=$(HANDOFF_SOURCE)/$(1)/6_final.odb SPEF=$(HANDOFF_SOURCE)/$(1)/6_final.spef BLOCK=$(1) CORNER=$$* \
	  FIGURES=$$@.partial REPORT=$(HANDOFF_DIR)/clock/$(1)_$$*.rpt $(HANDOFF_ENV_$(1)) \
	  $$(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(HANDOFF_DIR)/clock/$(1)_$$*.log
	mv $$@.partial $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call HANDOFF_CLOCK,$(level))))

# The case holds run 011's figures, whose trunk, gate spread, clk_core
# insertion and skew miss their targets, and names no idle power report.
# The target passes only when the report fails for each of them, and when a
# copy of the case without the top's TT figures stops.
HANDOFF_CLOCK_BAD := tests/cases/clock_bad/handoff
HANDOFF_TESTS     ?= build/tests

check-handoff-clock-bad:
	@mkdir -p $(HANDOFF_TESTS)/handoff_clock_bad
	! DESIGN=handoff FIGURES_DIR=$(HANDOFF_CLOCK_BAD) IDLE_POWER_REPORT=$(HANDOFF_TESTS)/handoff_clock_bad/none.log \
	  RUN="the bad case" REPORT=$(HANDOFF_TESTS)/handoff_clock_bad/clock_report.txt tclsh scripts/clock_report.tcl \
	  2>&1 | tee $(HANDOFF_TESTS)/handoff_clock_bad.log
	grep -q "^FAIL trunk " $(HANDOFF_TESTS)/handoff_clock_bad.log
	grep -q "^FAIL gate_spread " $(HANDOFF_TESTS)/handoff_clock_bad.log
	grep -q "^FAIL insertion clk_core: " $(HANDOFF_TESTS)/handoff_clock_bad.log
	grep -q "^FAIL skew clk_core in mrx_top: " $(HANDOFF_TESTS)/handoff_clock_bad.log
	grep -q "^FAIL skew clk_core across levels: " $(HANDOFF_TESTS)/handoff_clock_bad.log
	grep -q "^FAIL idle_power .* is missing" $(HANDOFF_TESTS)/handoff_clock_bad.log
	grep -q "^PASS skew clk_lane in mrx_lane: " $(HANDOFF_TESTS)/handoff_clock_bad.log
	rm -rf $(HANDOFF_TESTS)/handoff_clock_bad/figures
	cp -r $(HANDOFF_CLOCK_BAD) $(HANDOFF_TESTS)/handoff_clock_bad/figures
	rm $(HANDOFF_TESTS)/handoff_clock_bad/figures/mrx_top_tt.fig
	! DESIGN=handoff FIGURES_DIR=$(HANDOFF_TESTS)/handoff_clock_bad/figures IDLE_POWER_REPORT=$(HANDOFF_TESTS)/handoff_clock_bad/none.log \
	  RUN="the bad case" REPORT=$(HANDOFF_TESTS)/handoff_clock_bad/cut.txt tclsh scripts/clock_report.tcl \
	  2>&1 | tee $(HANDOFF_TESTS)/handoff_clock_bad_cut.log
	grep -q "^FAIL figures .*mrx_top_tt.fig is missing" $(HANDOFF_TESTS)/handoff_clock_bad_cut.log
