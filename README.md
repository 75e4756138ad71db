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

![Routed top level](doc/images/mrx_top_final.png)

The design is not signed off. The RTL, testbench and model are complete,
and both levels are synthesized with their scan chains stitched, routed and
streamed to GDS. The lane's whole sign-off run gives SIGNOFF PASS (run 007).
The top's first whole sign-off run (run 009) failed on slack, slew, clock
slew, port skew and IR drop. Two ECO stages on the routed database then
took extracted setup from -39.4 ps to a pass at every corner and hold from
-29.1 to -13.3 ps, and brought clock slew and port skew within their
limits (runs 010 and 011). The top's last whole run (run 011, recorded in
runs/signoff.csv) leaves open only items in signoff/pending: one lane
input's hold, 23 pins over the slew limit, the IR drop and the size. The
clock trunk misses its targets too, and flat timing finds a lane input path
that the lane's timing view hides; run 011 describes the constraint and RTL
change that a trial found for it.

## RTL freeze and outline

The RTL is frozen at commit 0b2aff4, the last change that the runs of this
pass called for (the stream gates opened at link_start, and one enable flop
kept for each clock gate). Later RTL changes need a reason from a report, a
review or a failing test.

The utilization targets give the outlines below, which can now join the
limits.

| Level | Die (um) | Core (um) | Utilization | Run |
|---|---|---|---|---|
| `mrx_lane` | 83.400 x 57.780 | 81.648 x 55.620 | 59.5% routed (target 58% +- 2) | run 007 |
| `mrx_top` | 306.720 x 244.080 | 302.400 x 239.760 | 51.8% placed (target 52% +- 2) | run 006 |

## Targets and results

The table below compares the specification's targets with what has been
measured so far. Each figure names the run record in `runs/`, the section of
the verification plan or the report that gives it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| LLR throughput, 4x4 256-QAM workload | >= 34.0 Gb/s | 34.006 Gb/s | bench `workload`, runs 003 and 007 |
| Phase loop, last pilot write to new phasor | <= 24 cycles | 24 cycles | bench `phase_loop`, runs 003 and 007, verification plan 4 |
| Lane setup slack at SS, routed, extracted, 5% OCV | >= 0 ps | +13.5 ps | run 007 |
| Lane hold slack at FF, routed, extracted | >= 0 ps | +3.7 ps | run 007 |
| Lane routing and DRC markers beyond the kit's stock ones | 0 | 0 | run 007 |
| Lane clock insertion | <= 595 ps | 231 ps (clk_lane) | run 007 |
| Lane clock skew | <= 80 ps | 19.8 ps | run 007 |
| Lane static IR drop, its share of the limit | <= 0.8% per rail | 0.16% | run 007 |
| Top placed WNS at SS, scan flops and 5% OCV in | >= -47 ps | -1.5 ps (TNS -1.9 ps) | run 006 |
| Top setup slack at SS, routed, extracted, 5% OCV | >= 0 ps | passes at every corner after the second ECO round; -5.9 ps after the first, -39.4 ps before | runs 011, 010 and 009 |
| Top hold slack, routed, extracted | >= 0 ps | -13.3 ps at FF (5 endpoints, lane1_data[1]) after the second ECO round, 31 endpoints after the first, -29.1 ps before | runs 011, 010 and 009 |
| Top routing and DRC markers beyond the kit's stock ones | 0 | 0 | runs 009 to 011 |
| Top static IR drop, its share of the limit | <= 1.7% per rail | 3.99% (VDD), 3.05% (VSS) | runs 010 and 011 |
| Trunk, root to every regional gate output | <= 220 ps | 293.9 ps | clock report, run 011 |
| Spread of the regional gate outputs | <= 15 ps | 56.4 ps | clock report, run 011 |
| Top clk_core insertion | <= 595 ps | 712.4 ps | clock report, run 011 |
| Top clk_core skew, and across levels | <= 80 ps, <= 100 ps | 198.0 ps, 138.5 ps | clock report, run 011 |
| Flat timing across the levels | >= 0 ps | setup -146.1 ps (lane1_valid into the lane), hold -8.7 ps | flat timing, run 011 |
| Lane utilization | 58% +- 2 | 59.0% by the own check, 59.5% in the sign-off run | verification plan 8.4, run 007 |
| Top utilization | 52% +- 2 | 53.6% at 6_final | run 011, verification plan 8.4 |
| Channels between lanes | <= 12 um | 2.17 um at 6_final | run 010, verification plan 8.4 |
| Scan chains | <= 1,000 flops, one clock each | 15 + 1 at the top, 4 per lane, longest 833, every chain shifted on both final databases | runs 005, 010 and 011, verification plan 8.4 |
| SLVT share | <= 25% | 0% (lane 0 of 18,411 cells at 6_final in run 010, top 0 of 90,396 in run 011) | runs 010 and 011, verification plan 8.4 |
| Idle power against workload, standard cells at TT | <= 15% | 3.56% on both final databases with their SPEF | run 011, verification plan 10.2 |
| Control outputs known after reset, four-state | every one | 86 of 86 on the RTL and on both final netlists | runs 010 and 011, verification plan 9.4 |
| Line and branch coverage, top bench | >= 90% | 99.8% and 99.5% | run 009 |
| Cells, lane (synthesis) | 24,000 planned | 17,995 | run 001 |
| Cells, top (synthesis) | 20,000 planned | 79,813 | run 006 |
| Cells, design (synthesis) | about 116,000 | 151,793 (four lanes of 17,995 and the top) | runs 006 and 007 |

Timing at placement uses estimated wires. Every path into or out of an
SRAM rests on the macros' typical-only views, derated by 10% at SS and FF,
so the top's slack, power and IR figures are estimates where the SRAMs
take part.

The top level is about 60,000 cells over its planned size, almost all in the
inversion engine (44,440 cells against 8,000 in run 001). Run 001 gives the
reasons and the corrected planned sizes. INV_MACS is 1, the setting nearest
the planned total.

## What is open

Every open item stands in `signoff/pending` with its figure. At the top
these are its size, its IR drop, the hold miss on one lane input and the
slew misses after the second ECO round (run 011), and the trunk, insertion
and skew targets that the clock report measures. Flat timing finds the
lane's input path from lane_valid 146 ps short at SS, although the top's
run with the lanes' views passes the same pin with 199 ps to spare: the
top's constraints count the lanes' input budget from the lane's clock pin,
231 ps ahead of the registers that the budget is counted from, and the
lane's write decode puts eight gates behind the pin. Run 011 records a
trial of both fixes. The 8 bench runs take about 45 s of CPU.

Every stage of `make signoff` has run from a clean checkout. A clean
checkout of commit 91d549d, built with 6 threads, reproduced the lane's
final database and the top's routed database of the working build byte for
byte and reached both GDS files in 4.5 hours (run 010). The same build
folder, brought to commit 1839c91, then ran the ECO stage, both sign-off
runs and the own checks. Its ECO database and final netlist were the
working build's byte for byte, and its top sign-off run and own checks gave
the figures of run 010; `make signoff` ended with 11 steps passed and 5
failed, the flat timing sessions and the clock report, whose misses stand
in `signoff/pending` (run 011).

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

1. The model's tests (pytest).
2. `signoff run --only lock,design,bench,coverage` on the lane, and the same
   with mutants on the top.
3. `make ci-flow`, the lane through placement and the top's synthesis.
4. `signoff run --early` on the lane's global placement and on the top's
   synthesized netlist.
5. `make check-floorplan` and `make check-floorplan-bad`.
6. `make check-scan BLOCK=mrx_lane`, `make check-scan-bad` and
   `make check-final-bad`.
7. The four-state reset simulation on the RTL and its self-test, and the
   loop latency check's self-test.

A sign-off step passes on SIGNOFF PARTIAL or OPEN and fails on FAIL or
ERROR.

Flow targets take `BLOCK=mrx_lane` (the default) or `BLOCK=mrx_top`, and
write to `build/<block>/`:

| Target | Result |
|---|---|
| `make synth` | `1_synth.v` and per-unit cell counts |
| `make floorplan` | `2_floorplan.odb` |
| `make place` | `3_1_gplace.odb` (global placement), then `3_place.odb` and timing reports |
| `make clock` | lane: `4_clock.odb`; top: `4_1_tree.odb` (trunk and trees), then `4_clock.odb` (repair) |
| `make route` | `5_1_grt.odb` (global route), `5_2_droute.odb` (detailed route), at the top `5_3_eco.odb` and `5_4_patch.odb` (ECO rounds on the routed database), then `5_route.odb` (fill) |
| `make final` | `6_final.odb`, `.def`, `.v` and `.spef`, then `6_final.gds` |
| `make views` | the lane's LEF and Liberty views for the top |
| `make picture` | a PNG of a database, drawn from its DEF |

At the top, two ECO stages mend the last misses on the routed database
before fill. Both extract the routed wires first. `flow/mrx_top/eco.tcl`
(`5_3_eco.odb`) enlarges the drivers of clock nets with slow sinks, swaps
the cells of late paths to LVT (same footprint and pins, so no wire
changes), buffers clock sinks that are still slow, repairs slew with
`scan_en` and `test_mode` free as in shift, and inserts hold buffers; it
then destroys every signal wire and routes every net again from its guides.
`flow/mrx_top/eco_patch.tcl` (`5_4_patch.odb`) mends what those new wires
leave: LVT swaps for setup and for slow nets' drivers, a leaf buffer for
port registers clocked early against their mean, and hold buffers. In both,
only the new and resized cells are legalized; the nets that they touch get
new guides, and then every signal wire is destroyed and every net routed
again, since the detailed router does not take this top's other wires as
they stand (runs 010 and 011). Their shared procedures are in
`flow/lib/eco_procs.tcl`.

The GDS is streamed by KLayout with the flow's `def2stream.py`. The top's
GDS takes in the lane's, and the fakeram macros, which have no layout in the
kit, stay empty cells. `make views` writes the lane's views from its last
stage (`LANE_STAGE`, 6_final by default), one corner per OpenROAD session,
with a `.insertion` file beside each Liberty view that gives the lane's
clk_core insertion. The top's floorplan and placement wait on the lane's LEF,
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
| `make bench` | the eight testbench runs in Verilator |
| `make check-floorplan` | floorplan targets of the placed level |
| `make check-scan` | scan shift through every chain of `SCAN_STAGE` (3_place by default) |
| `make check-final` | utilization, lane channels and SLVT share of `FINAL_STAGE` (6_final by default) |
| `make check-floorplan-bad`, `check-scan-bad`, `check-final-bad` | each check on its bad input in `tests/cases/`, passing only when the check fails as expected |

`make signoff` builds both levels to GDS, runs the whole sign-off runs of
the lane and then the top, and then the bench and every own check on the
final databases, with a log per step in `build/signoff_checks/`. It takes
hours and runs outside CI. The loop latency, four-state reset, idle power,
flat timing and clock report checks are run as the verification plan gives
(sections 4 and 9 to 11).

A stage is redone when the content of its inputs changes. `build/` may be a
link to a cache folder.
