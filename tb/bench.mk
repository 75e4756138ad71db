# ----------------------------------------------------------------------------
# bench.mk : builds the top-level testbench and runs every run
# ----------------------------------------------------------------------------

BENCH_DIR    := build/bench
BENCH_RTL     = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) \
                $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard sim/*.v))
BENCH_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_TB      = tb/mrx_tb.sv $(wildcard tb/*.svh)
BENCH_PERIOD := 0.941
BENCH_RUNS   := workload:1 modulations:2 twobytwo:3 lane_fabric_reset:4 core_reset:5 \
                overflow:6 phase_loop:7 link_header:9 lane_reset_gate:10 debug_gap:11 \
                core_reset_llr:12 status_passes:13 core_reset_lanes_stopped:14 \
                core_reset_short:15 core_reset_gate:16 lane_clock_stop:17

# Listed misses: runs that fail on the present RTL, kept with the reason in
# the verification plan, section 6. The target fails if one of them ends in
# anything but BENCH FAIL, so the list stays true.
BENCH_MISSES := core_reset_clock_window:18

# The testbench tasks are inlined into its processes, so the C++ is built
# at -O1 as the sign-off build does; higher levels take minutes longer.
# INTERNAL_CHECKS builds the FIFO read pointer check, which looks inside the
# lanes. Sign-off runs the bench on netlists and builds it without.
BENCH_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
                   -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY -Wno-MULTIDRIVEN \
                   -Wno-SPECIFYIGN -DFUNCTIONAL -DINTERNAL_CHECKS \
                   --x-initial unique --x-assign unique \
                   --output-groups 4 --output-split-cfuncs 1000 \
                   -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
                   -Itb --top-module mrx_tb --Mdir $(BENCH_DIR)/obj -o mrx_tb

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/obj/mrx_tb

$(BENCH_DIR)/obj/mrx_tb: $(BENCH_RTL) $(BENCH_TB) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) $(BENCH_RTL) $(BENCH_CELLS) tb/mrx_tb.sv > $(BENCH_DIR)/build.log 2>&1

# Each run prints its last line; the target fails if any run does not pass.
define bench_recipe
	@failed=0; \
	for run in $(1); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/mrx_tb +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/$$test.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$test.log | tail -1); \
	  printf '%-24s %6.1f s  %s\n' $$test $$(echo "$$(date +%s.%N) - $$start" | bc) "$$last"; \
	  if [ "$(2)" = miss ]; then \
	    case "$$last" in "BENCH FAIL"*) ;; *) echo "$$test does not fail as listed"; failed=1 ;; esac; \
	  else \
	    [ "$$last" = "BENCH PASS" ] || failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

bench: $(BENCH_DIR)/obj/mrx_tb
	$(call bench_recipe,$(BENCH_RUNS),run)
	@echo "listed misses:"
	$(call bench_recipe,$(BENCH_MISSES),miss)

# The including Makefile keeps its own default goal.
.DEFAULT_GOAL :=
