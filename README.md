# Loksa-MRX

Loksa-MRX is the 4x4 line-of-sight MIMO equalizer and soft demapper of an
E-band backhaul modem, implemented in the ASAP7 kit for a 1.0625 GHz core
clock. It takes one frequency bin per core cycle from each of four receive
antennas, removes each antenna's phase drift, applies a per-bin 4x4 MMSE
matrix and demaps four streams of QPSK to 256-QAM into 5-bit LLRs, 34 Gb/s at
256-QAM. Four hardened lane partitions (`mrx_lane`) hold the antenna FIFOs,
derotators, phase loops and column multipliers; the top (`mrx_top`) holds
the 16 SRAMs, the sequencer, the channel and coefficient stores, the
inversion engine, the pilot detectors, the combiner, the demapper and the
AHB-Lite control.

![Top level after routing, run 032](doc/images/mrx_top_final_032.png)

The RTL was repaired after freeze in five places and then twice more in
its core reset (below). Run 030 laid both levels out again from the second
repair, commit 2878cdc, in an empty build folder at 10 threads; its lane
gives SIGNOFF PASS with `--record` (27 checks, at c0ffd5c), and the lane's
hand-off views in `handoff/` are run 030's. The machine that ran it was
shut down during the top's second ECO stage. Run 031 repeated it from an
empty build folder at 4215a54: its lane equals run 030's and gives
SIGNOFF PASS in the release run (28 checks, the rebuilt views among
them), and its top ended with one setup miss at SS, -6.9 ps, after the
trim stage's route had fallen back to a full reroute. Run 032 (commit
2db1ff6) adds a fourth ECO stage, which swaps the cells of setup paths
within 5 ps one flavour faster, and ran it with the fill, final and
hand-off steps on run 031's trim database: the top gives SIGNOFF PASS
with `--record` (29 checks; a first try failed only levels, since the
lane's own sign-off run had been left out of the copied build folder),
and every own check of its final database passes. The top's
views in `handoff/`, the picture above and the top's figures below are
run 032's.

`runs/signoff.csv` holds the lane's figures of run 030 and the top's of
run 032. No `make signoff` from an empty build folder at one commit has
given SIGNOFF PASS on both levels since the repairs: the top of run 032
was built in two clones, one resumed after a stop, and a whole `make signoff` from
an empty build folder takes more than six hours. Release 1.0 is not made,
and the design is not signed off as a release.

## RTL freeze and outline

The RTL is frozen at commit 0b2aff4. One change has been made since, with
the flat timing report of run 011 as its reason: each lane FIFO slot's write
enable is formed from registers, so that lane_valid meets it in one gate
instead of eight (run 012). Later RTL changes need a reason from a report,
a review or a failing test.

Five repairs followed at commit d4c293b. Each has a bench run that fails
on the RTL before it and passes after it (verification plan, sections 2
and 3), and both levels were laid out again from the repaired RTL (runs 026
and 027).

- A lane reset holds the lane's regional gate open until 40 core cycles
  after its release, so the FIFO's read side sees the reset and its
  release while the link is down (`lane_reset_gate`).
- The FIFO's flush steps its Gray read pointer one word a cycle, and a
  re-hunt lasts 32 core cycles (`core_reset_llr` and the Gray pointer
  check of every run).
- The engine reads in the gap before a frame's first training pop, and a
  debug access no longer waits for a parked engine (`debug_gap`).
- The LLR data registers clear in reset (`core_reset_llr`).
- ENGINE_BUSY falls in the status word that counts the pass
  (`status_passes`).

Two more repairs of the core reset followed at commit 2878cdc, each with
bench runs that fail on the RTL before it and pass after it (verification
plan, section 3), and both levels were laid out again from it (run 030).

- The lane FIFO's pointers take only the write side's reset, so a core
  reset that the write side does not take (clk_lane stopped, or no lane
  edge while the reset is low) leaves both in place, and the flush with
  the link down empties the FIFO inside the drain
  (`core_reset_lanes_stopped`, `core_reset_short`).
- Every regional gate stays open until four core cycles after a core
  reset's release, so a reset of one cycle reaches every unit behind a
  gate, and a lane's gate also stays open while its sts_lane_reset is
  high, so a write side whose clock stopped in reset is seen to leave it
  (`core_reset_gate`, `lane_clock_stop`).

The outlines below follow from the utilization targets by the derivation of
the specification's section 8. The FIFO change took the lane's netlist just
below a row boundary of that derivation, so the lane lost one row and the
top followed. The repaired netlist of run 027 took the top one width step
wider. The limits hold each die area.

| Level | Die (um) | Die area (um2) | Limit (um2) | Utilization | Run |
|---|---|---|---|---|---|
| `mrx_lane` | 83.400 x 57.240 | 4,773.8 | 4,840 | 59.9% routed (target 58% +- 2) | run 012 |
| `mrx_top` | 308.880 x 241.920 | 74,724 | 75,200 | 52% at the floorplan (target 52% +- 2) | run 027 |

Each level's cell count is planned from the first synthesis (run 001), and
the limits allow twice that.

| Level | Planned cells | Limit | Measured | Run |
|---|---|---|---|---|
| `mrx_lane` | 18,000 | 36,000 | 18,001 at synthesis, 18,381 placed | run 012 |
| `mrx_top` | 80,000 | 160,000 | 79,813 at synthesis, 90,025 placed | run 013 |
| design | 152,000 | | 151,817 at synthesis (four lanes and the top) | runs 012 and 013 |

## Targets and results

The table below compares the specification's targets with what has been
measured so far. Each figure names its run record in `runs/` and the commit
that the run was made from, or the section of the verification plan that
gives it. Every path into or out of an SRAM rests on the macros'
typical-only views, derated by 10% at SS and FF, so the top's slack, power
and IR figures are estimates where the SRAMs take part.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| LLR throughput, 4x4 256-QAM workload | >= 34.0 Gb/s | 34.006 Gb/s | bench `workload`, run 012, 30237df |
| Phase loop, last pilot write to new phasor | <= 24 cycles | 24 cycles | bench `phase_loop`, run 012, 30237df |
| Lane setup slack at SS, routed, extracted, 5% OCV | >= 0 ps | +8.5 ps | run 030, 2878cdc (sign-off at c0ffd5c) |
| Lane hold slack at FF, routed, extracted | >= 0 ps | +5.7 ps | run 030, 2878cdc (sign-off at c0ffd5c) |
| Lane routing and DRC markers beyond the kit's stock ones | 0 | 0 | run 030, 2878cdc |
| Lane clock insertion | <= 595 ps | 234.9 ps at most at SS (clk_lane, mean 229.2 ps over its port registers; sign-off) | run 030, 2878cdc; run 031, 4215a54 |
| Lane clock skew | <= 80 ps | 17.8 ps | run 030, 2878cdc |
| Lane static IR drop, its share of the limit | <= 0.5% per rail | 0.16% | run 030, 2878cdc |
| Whole sign-off run, each level | SIGNOFF PASS | lane: PASS with `--record`, 27 checks, on ten bench runs (run 030), and in the release run of run 031 (28 checks); top: PASS with `--record`, 29 checks (run 032) | run 030, c0ffd5c (lane); run 032, 2db1ff6 (top) |
| Top placed WNS at SS, scan flops and 5% OCV in | >= -47 ps | -2.3 ps (TNS -2.3 ps) | run 015, 37ddc62 (as run 013) |
| Top setup slack at SS, routed, extracted, 5% OCV | >= 0 ps | +6.8 ps (sign-off, whole run; u_chan_store.write_debug[0]_reg into a channel macro's wd_in[72]) | run 032, 2db1ff6 |
| Top hold slack, routed, extracted | >= 0 ps | +5.3 ps at FF (u_combiner.g_sum[1].g_part[1].low[0]_reg into coef_lane[62]_reg), +13.8 ps at TT, +17.7 ps at SS (sign-off, whole run) | run 032, 2db1ff6 |
| Top routing and DRC markers beyond the kit's stock ones | 0 | 0 (routing and DRC in the whole run) | run 032, 2db1ff6 |
| Top static IR drop, its share of the limit | <= 2.0% per rail | 1.27% (VDD), 1.13% (VSS) (sign-off, 560 bump points a rail; SRAM currents from the specification, so an estimate) | run 032, 2db1ff6 |
| Top slew, every pin, every corner | <= 320 ps | 0 pins over; worst 298.2 ps at SS (_073898_/C) | run 032, 2db1ff6 |
| Trunk, root to every regional gate output | <= 220 ps | 181.0 ps in the flat clock report (run 011: 293.9 ps) | run 032, 2db1ff6 |
| Spread of the regional gate outputs | <= 15 ps | 5.7 ps in the flat clock report (run 011: 56.4 ps) | run 032, 2db1ff6 |
| Top clk_core insertion | <= 595 ps | 573.7 ps at u_chan_store.estimate[75]_reg in the flat clock report (run 029: 507.3 ps) | run 032, 2db1ff6 |
| Insertion of clk_fab and clk_lane0..3 | <= 595 ps | 141.1 ps; 258.7 to 259.4 ps in the flat clock report | run 032, 2db1ff6 |
| Top clk_core skew, and across levels | <= 80 ps, <= 100 ps | 78.9 ps at the top, 76.4 ps across levels, in the flat clock report (the hand-off clock report: 64.7 ps across levels). Run 029: 51.6 ps and 49.2 ps | run 032, 2db1ff6 |
| Skew of clk_fab, and of clk_core and clk_lane in each lane | <= 80 ps | 16.9 ps; 19.8 ps and 11.2 ps | run 032, 2db1ff6 |
| Clock slew at TT | <= 60 ps | 51.3 ps at u_bin_seq.apply_pipe[10]_reg/CLK (hand-off clock report; sign-off's clocks check passes) | run 032, 2db1ff6 |
| Flat timing across the levels | >= 0 ps | setup +6.8 ps at SS, hold +5.3 ps at FF, in func and shift; 0 unconstrained endpoints | run 032, 2db1ff6 |
| Lane utilization | 58% +- 2 | 59.9% in the sign-off run | run 030, 2878cdc |
| Top utilization | 52% +- 2 | 53.6% at 6_final | run 032, 2db1ff6 |
| Channels between lanes | <= 12 um | 2.14 to 2.18 um at 6_final | run 032, 2db1ff6 |
| Scan chains | <= 1,000 flops, one clock each | 16 at the top (15 of 783 or 784 flops on clk_core, 1 of 331 on clk_fab), 4 per lane, longest 833, 20,603 scan flops each on one chain, every chain shifted on both final databases | run 032, 2db1ff6 |
| SLVT share | <= 25% | 0.01% at the top (8 of 93,078 cells, from the fourth ECO stage), 0 in the lane (0 of 18,363) | run 032, 2db1ff6; run 030 |
| Idle power against workload, standard cells at TT | <= 15% | 4.46% (2.874 against 64.521 mW) on both final databases with their SPEF | run 032, 2db1ff6 |
| Top power at full load, TT, workload | none set | 182.4 mW (sign-off; SRAMs from typical-only views, so an estimate). The first try of the same run on the same databases read 150.0 mW; why the figure moves between runs has not been traced | run 032, 2db1ff6 |
| Control outputs known after reset, four-state | every one | 86 of 86 on the RTL and on both final netlists | run 032, 2db1ff6 |
| Line and branch coverage, top bench | >= 90% | 99.8% and 99.6% (twelve runs) | CI at 4efe2b6 |
| Lane die area | <= 4,840 um2 | 4,773.8 um2 | run 012, 30237df |
| Top die area | <= 75,200 um2 | 74,724 um2 (the repaired netlist's 11,599 um2 of cells took the core one 0.432 um step wider) | run 027, e801aea |

## What is open

`signoff/pending` is empty. Open are:

- Release 1.0: no `make signoff` from an empty build folder at one commit
  has given SIGNOFF PASS on both levels since the RTL repairs. Run 026
  (`runs/026_rtl_repairs_lane_budget.rst`) stopped at the top's clock stage
  on the lane's new clk_lane mean, run 027
  (`runs/027_rtl_repairs_top_setup.rst`) in the trim stage on a setup miss
  that no swap could mend, and run 028 (`runs/028_top_trim_sizing.rst`)
  resumed the trim stage at 8423eab and failed only the clock report.
  Run 029 (`runs/029_eco_clock_sink.rst`) reran the ECO stages at
  8b61904 and passed sign-off with `--record` and every own check. Run
  030 (`runs/030_core_reset_repairs.rst`), from the core reset repairs,
  lost its top with the machine that ran it. Run 031
  (`runs/031_core_reset_repairs_again.rst`) repeated it from an empty
  build folder and ended with one setup miss at SS (-6.9 ps), and run 032
  (`runs/032_vt_swap_stage.rst`) mended it with the fourth ECO stage on
  run 031's trim database, in a copy of its build folder: the top's
  sign-off with `--record` passed. Next: one `make signoff` from an empty
  build folder at the commit that carries run 032's views and record.
- The top's flow from an empty build folder takes longer than the lane's
  by hours: in run 031 at 10 threads, 2 h 47 min from synthesis to the end
  of detailed routing, 1 h 17 min for the first ECO stage and about 1 h 20
  min for the second, whose routes fell back to full reroutes, and 1 h 45
  min for the trim stage, whose incremental route stopped on DRT-1231 at
  u_gate_pilot.u_icg/CLK in both tries and fell back to a full reroute as
  well. A whole `make signoff` from an empty build folder therefore takes
  more than six hours.
- The FIFO Gray read pointer check looks inside the lanes, so it runs in
  `make bench` (and CI) but not in the sign-off command's bench, which runs
  at the ports and on netlists.
- The four bench runs of the core-reset repairs run in `make bench` and
  CI only. The top's sign-off bench already lists the twelve runs that the
  sign-off command allows, so they are not run on the top's netlists or
  by its mutants; the lane's sign-off bench holds
  `core_reset_lanes_stopped`.
- Listed miss, `core_reset_clock_window` (verification plan, section 6):
  lane clocks stopped with the link up, before each write side has seen
  cfg_link fall, then a core reset. A write side stores the word on its
  pins when its clock runs again, after the drain has closed the lane's
  gate, and the next link-up stays in ACQUIRE until lanes overflow. The
  interface specification, section 1.1, lets a lane clock stop only from
  eight lane cycles after the link goes down or rst_core_n is asserted,
  which is the limit of the repair. `make bench` runs it last and fails
  unless it ends in BENCH FAIL.
- The integration notes' figures of IR share, clock insertion, mean
  arrivals and power are run 024's, from the layout before the RTL
  repairs; `doc/clock_report.txt` is run 032's.
- The top's clk_core skew (78.9 ps against 80) and clock slew at TT
  (51.3 ps against 60) are met by less than on run 029's layout (51.6 and
  38.6 ps). The chan and pilot regions' registers arrive latest (means
  532.5 and 534.7 ps, the latest register u_chan_store.estimate[75]_reg
  at 573.7 ps); the cause has not been traced.
- Hold at FF on the scan inputs into the top's registers: the trim stage
  reads its SDC on the extracted wires and keeps 8 ps on endpoints fed from
  input ports (d9921c2), and times each of its routes and mends what the
  route moved, up to three routes (969ea59): in run 023 its buffer on one
  scan input's wire had rerouted that wire away from another's, whose
  coupling fell from 7.5 to 0.3 fF and whose hold went from +13.1 to
  -2.5 ps. In run 024 the second round mended that endpoint and the third
  found nothing. The first two ECO stages still read their SDC before
  the parasitics, so they time port paths from a reference register a
  few ps off; left as it is, since the trim stage times them again.
- Repeatability of the top: since commit 144879d the lane databases and
  the top's databases up to the first ECO stage repeat byte for byte (runs
  022 and 023, 8 threads), and run 022's detailed route equals a probe's
  from the same global route. Run 025 (8 threads) repeated run 024's top
  (trim stage at 6 threads) in its final DEF, netlist and views.
- The trim stage's incremental route: in run 020 it kept 2 shorts on M3
  through every pass and through two more tries with the nets around them
  freed; in run 021 the route of its 18 nets passed on the first try.
  Since commit 14c5f4b a route that ends with markers goes straight to the
  full reroute in a session of its own (about 30 minutes).
- The first two ECO stages route every signal wire again. An incremental
  route of the second stage's 44 new and moved cells stopped on a pin
  access fault (DRT-1231) in every try, with and without pin access ahead
  of it (runs 015 and 016).
- An ECO stage whose route falls back to a full reroute keeps its own
  session, with the database loaded (19.4 GB resident in run 020), while
  the reroute session runs (peak 20.4 GB), so nothing else of that size
  fits beside it on a 48 GB machine.
- The top's workload power at TT read 150.0 and 182.4 mW in two sign-off
  runs of run 032 on the same databases and configuration; the cause has
  not been traced, so the figure is uncertain by that much as well as an
  estimate.
- The trim stage does not time the result of a full reroute again. The
  fourth ECO stage does, and mends setup only by flavour swaps: a path
  whose cells are all SLVT already, or whose swaps would break hold at
  FF, is left to sign-off to show. In run 032 it swapped eight cells of
  one path from LVT to SLVT, which took that path from -6.9 ps to above
  +5 ps.
- The tree builder's leaf clusters can stretch along the coefficient
  columns (one leaf of run 027's tree reached 70 um). The ECO stage mends
  the slow sink; the clustering itself is unchanged.
- Figures that rest on the SRAMs' typical-only views (every path into or
  out of an SRAM, power and IR) are estimates.

Sign-off's constraint check holds a written input delay minimum to at most
0 against the reference that it picks, which is the lane's clock pin where
the lanes enter as views. The top's hold at the lane antenna inputs is
therefore timed 124 ps early at FF (the lane's own clk_lane insertion), and
the top keeps hold buffers on those inputs that flat timing does not need.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, verification plan, review record, layout pictures |
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/`, `top/` |
| `sim/` | simulation models of the SRAM macros |
| `tb/` | self-checking top-level testbench, four-state reset testbench |
| `model/` | bit-accurate Python model and case generator |
| `tests/cases/` | generated bench cases and the bad inputs of the project's own checks |
| `constraints/` | SDC per level and mode |
| `flow/` | implementation scripts: `lib/` stages shared by both levels, `synth/`, and setup, floorplan and clock scripts per level |
| `designs/`, `signoff/` | sign-off configuration, the specification's limits, supply bumps, pending list |
| `scripts/` | CI and sign-off steps, the project's own checks (floorplan, scan shift, layout targets, loop latency, four-state reset, idle power, flat timing, clock report), NCO table and bump generators, layout pictures |
| `runs/` | run table and records |

## Tools

The project needs the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7` and that flow's `util/def2stream.py` and
`util/generate_klayout_tech.py`, OpenROAD, Yosys with `read_slang`, OpenSTA
(`sta`), Verilator, Icarus Verilog 13, KLayout, Tcl, Python 3 with pytest
and the `klayout` module, and the `signoff` command. The `signoff` command
is the project's sign-off; it is installed on the machine and is not part of
this repository.

## Building and testing

The test command is `make ci`; `.ci/run` installs pytest if it is missing,
checks that the tools are present and calls it. `scripts/ci.sh` runs the
steps below, logs each one under `build/ci/` and fails if any step fails.

1. `signoff run --only lock,design,bench,coverage,mutants` on the top, and
   `make bench`, in the background beside the steps below, which need none
   of their output. `make bench` builds the bench with the check of each
   lane FIFO's Gray read pointer, which looks inside the lanes and which the
   sign-off bench, run at the ports and on netlists, cannot build.
2. The model's tests (pytest).
3. `signoff run --only lock,design,bench,coverage` on the lane.
4. `make ci-flow`, the lane through placement and the top's synthesis.
5. `signoff run --early` on the lane's global placement and on the top's
   synthesized netlist.
6. `make check-floorplan` and `make check-floorplan-bad`.
7. `make check-scan BLOCK=mrx_lane`, `make check-scan-bad` and
   `make check-final-bad`.
8. The four-state reset simulation on the RTL and its self-test, the loop
   latency check's self-test, and the clock reports' bad inputs
   (`make check-clock-bad`, `make check-handoff-clock-bad`).

A sign-off step passes on SIGNOFF PARTIAL or OPEN and fails on FAIL or
ERROR. A clean-clone run with an empty HOME took 8.7 minutes (commit ce4f75e).

Flow targets take `BLOCK=mrx_lane` (the default) or `BLOCK=mrx_top`, and
write to `build/<block>/`:

| Target | Result |
|---|---|
| `make synth` | `1_synth.v` and per-unit cell counts |
| `make floorplan` | `2_floorplan.odb` |
| `make place` | `3_1_gplace.odb` (global placement), then `3_place.odb` and timing reports |
| `make clock` | lane: `4_clock.odb`; top: `4_1_tree.odb` (trunk and trees), then `4_clock.odb` (repair) |
| `make route` | `5_1_grt.odb` (global route), `5_2_droute.odb` (detailed route), at the top `5_3_eco.odb`, `5_4_patch.odb`, `5_5_trim.odb` and `5_6_vt.odb` (ECO rounds on the routed database), then `5_route.odb` (fill) |
| `make final` | `6_final.odb`, `.def`, `.v` and `.spef`, then `6_final.gds` |
| `make views` | the lane's LEF and Liberty views for the top |
| `make handoff` | both levels' hand-off views in `build/handoff/`: GDS, netlist, SPEF, SDC per mode, LEF and Liberty at SS, TT and FF |
| `make handoff-clock-report` | the hand-off clock report of both final databases, into `doc/clock_report.txt` |
| `make picture` | a PNG of a database, drawn from its DEF |

At the top, the clock stage builds the trunk, the regional gates and the
region trees from `flow/mrx_top/clock.tcl`, then brings every leaf of the
trees (a clock net that drives registers) within a 30 ps window below the
latest one by small delay buffers ahead of its driver
(`flow/lib/leaf_balance.tcl`). Routed wires move far leaves more than near
ones, so the global route stage balances the leaves again on the global
routes before its repair (`flow/mrx_top/route_clock.tcl`, reported in
`reports/5_1_clock_leaves.rpt`).

At the top, four ECO stages mend the last misses on the routed database
before fill. Each reads the routed wires' parasitics from an extraction
run in an OpenROAD session of its own, because extraction orders the wires
of its session in place and the detailed router then misreads them (run
014). `flow/mrx_top/eco.tcl` (`5_3_eco.odb`) enlarges the drivers of clock
nets with slow sinks, swaps the cells of late paths to LVT (same footprint
and pins, so no wire changes), buffers clock sinks that are still slow,
repairs slew with `scan_en` and `test_mode` free as in shift, and inserts
hold buffers. `flow/mrx_top/eco_patch.tcl` (`5_4_patch.odb`) mends what
those changes leave: LVT swaps for setup and for slow nets' drivers, a
buffer halfway along each net still over the slew limit, a leaf buffer for
port registers clocked early against their mean, and hold buffers. Both
change tens to hundreds of cells and route every signal wire again from
its guides, since an incremental route of that many new cells stopped on a
pin access fault (DRT-1231) in every try (runs 015 and 016).
`flow/mrx_top/eco_trim.tcl` (`5_5_trim.odb`) then brings each lane's
clk_core entry up to the mean clock arrival of the top's registers by
delay buffers, and puts one delay buffer ahead of each endpoint still
within 3 ps of a hold miss on the extracted wires (8 ps where the path
starts at an input port, since flat timing counts port delays from a
register picked over both levels' registers, which at FF arrive about
4 ps earlier), but for output ports and the lanes' inputs. It reads the
SDC again once the extracted parasitics are in, so that port delays count
from the register nearest the mean arrival on those wires, as in sign-off
(run 022). The second stage gives each lane input within 20 ps of a hold
miss up to six delay buffers before its reroute, as far as 30 ps of setup
a buffer leaves it 125 ps at SS, since that reroute moves the long wires
to the lanes by 10 ps and more. It routes only the nets that it changed, after pin
access on every pin (`flow/lib/eco_route.tcl`), so every other wire and
path stays as the second stage left it. Where the router stops on a pin
without an access point (DRT-1231), the nets around the changed cells and
around that pin lose their wires and the route runs again, up to four
tries; only then is every signal wire routed again, in a session of its
own (`flow/lib/eco_reroute.tcl`). Each of the trim stage's routes is
extracted in a session of its own and timed again, and what it moved into
the margin, such as a wire that lost its coupling to a rerouted
neighbour, takes another round of buffers and swaps and another
incremental route, up to three routes (run 024). Where the trim stage's
route fell back to a full reroute, its result is not timed there again:
`flow/mrx_top/eco_vt.tcl` (`5_6_vt.odb`) times it on its own extraction
and moves each combinational cell on a setup path within 5 ps one
flavour faster (RVT to LVT, LVT to SLVT), which keeps every footprint and
pin, so no wire changes; a swap that brings an endpoint's hold at FF
within 3 ps (8 ps from an input port), or lower than it stood, is undone.
SLVT cells are taken from this stage on only, and the fill, final and GDS
steps of the top read that flavour too (`LATE_VT_mrx_top` in the
Makefile). The shared procedures are in `flow/lib/eco_procs.tcl`.

The GDS is streamed by KLayout with the flow's `def2stream.py`. The top's
GDS takes in the lane's, and the fakeram macros, which have no layout in the
kit, stay empty cells. `make views` writes the lane's views from its last
stage (`LANE_STAGE`, 6_final by default), one corner per OpenROAD session,
with a `.insertion` file beside each Liberty view that gives the mean
register arrival of each of the lane's clocks. The top's floorplan and placement wait on the lane's LEF,
and its clock stage on the timing views and the insertion.

The main settings are given below.

| Setting | Default | Meaning |
|---|---|---|
| `THREADS` | 4 | threads of each flow stage |
| `VT` | R | the flavour that synthesis maps to (RVT) |
| `REPAIR_VT` | L | a flavour that repair may swap cells to, from the floorplan on (LVT) |
| `INV_MACS` | the RTL's, 1 | complex MACs of the inversion engine, at the top's synthesis |

A check that reads a level's database builds it first if it is out of date.

| Target | Check |
|---|---|
| `make bench` | the twelve testbench runs in Verilator, with the FIFO read pointer check |
| `make check-floorplan` | floorplan targets of the placed level |
| `make check-scan` | scan shift through every chain of `SCAN_STAGE` (3_place by default) |
| `make check-final` | utilization, lane channels and SLVT share of `FINAL_STAGE` (6_final by default) |
| `make check-floorplan-bad`, `check-scan-bad`, `check-final-bad`, `check-route-markers-bad`, `check-flat-bad`, `check-clock-bad`, `check-handoff-clock-bad` | each check on its bad input in `tests/cases/`, passing only when the check fails as expected |

`make signoff` builds both levels to GDS and their hand-off views, runs
the whole sign-off runs of the lane and the top as release runs (`signoff
run --release`: nothing may be open, the rebuilt abstracts must equal the
committed ones, and the main figures must lie within 2% of
`runs/signoff.csv`), and the bench and every own check on the final
databases, with a log per step in `build/signoff_checks/` and one line a
step in its `steps.txt`. The lane's sign-off run and the checks that need
no top run beside the top's flow, and the top's sign-off run beside the
checks of the top's final database. From an empty build folder it takes
about five hours on 8 threads (4 h 39 min in run 017, top flow 3 h 56 min
of it) and runs outside CI. The loop latency, four-state reset, idle power,
flat timing and clock report checks are run as the verification plan gives
(sections 4 and 9 to 11).

A stage is redone when the content of its inputs changes. `build/` may be a
link to a cache folder.
