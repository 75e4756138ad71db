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

![Placed top level](doc/images/mrx_top_placed.png)

The design is not signed off. It is at the trial-netlist stage: full RTL,
testbench and model, both levels synthesized, scan chains stitched, and both
levels placed on the designed floorplan with timing at the slow corner.
Clock trees, routing, GDS and whole sign-off runs come next.

## Targets and results

The table below compares the specification's targets with what has been
measured so far. Each figure names the run that produced it; runs are listed
in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| LLR throughput, 4x4 256-QAM workload | >= 34.0 Gb/s | 34.006 Gb/s | bench `workload`, run 003 |
| Phase loop, last pilot write to new phasor | <= 24 cycles | 24 cycles | bench `phase_loop`, run 003 |
| Lane placed WNS at SS, scan flops and 5% OCV in | >= -47 ps | -17.4 ps (TNS -54.7 ps) | run 005 |
| Top placed WNS at SS, scan flops and 5% OCV in | >= -47 ps | -44.1 ps (TNS -554 ps) | run 005 |
| Lane utilization at placement | 58% +- 2 | 56.6% | run 005 |
| Top utilization at placement | 52% +- 2 | 51.8% | run 005 |
| Channels between lanes | <= 12 um | 2.16 um | run 005 |
| Scan chains | <= 1,000 flops, one clock each | 15 + 1 at the top, 4 per lane, longest 833 | run 005 |
| Cells, lane (synthesis) | 24,000 planned | 17,995 | run 001 |
| Cells, top (synthesis) | 20,000 planned | 77,326 | run 001 |
| Cells, design (synthesis) | about 116,000 | 149,306 | run 001 |
| SLVT share | <= 25% | 0 of 18,283 lane and 91,904 top cells (RVT only) | DEF of run 005 |

Timing at placement uses ideal clocks and estimated wires, and the SRAM
timing rests on typical-only views derated by 10%, so the top's figures are
estimates. Runs 001 to 005 were made at the commits their records name; the
placement figures come from the flow at the commit that adds run 005.

The top level is 57,000 cells over its planned size, almost all in the
inversion engine (44,440 cells against 8,000). Run 001 gives the reasons and
the corrected planned sizes. INV_MACS is 1, the setting nearest the planned
total.

## What is open

Every open item stands in `signoff/pending` with its figure. The main ones
are the top level's size check, the clock trees, routing and GDS of both
levels, and every layout and timing check of a whole sign-off run, which
have not been run yet.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, verification plan, review record |
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/`, `top/` |
| `sim/` | simulation models of the SRAM macros |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-accurate Python model and case generator |
| `tests/cases/` | generated bench cases and the floorplan check's bad input |
| `constraints/` | SDC per level and mode |
| `flow/` | implementation scripts: library, synthesis, one folder per level |
| `designs/`, `signoff/` | sign-off configuration and the specification's limits |
| `scripts/` | floorplan check, CI steps, NCO table generator |
| `runs/` | run table and records |

## Tools

The project needs the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, OpenROAD, Yosys with `read_slang`, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
`signoff` command, which is the project's sign-off and is not part of this
repository.

## Building and testing

The test command is `make ci`; `.ci/run` installs what it needs and calls
it. It runs the model's tests, `signoff run --only lock,design,bench` on both
levels with mutants at the top, the lane through global placement with the
top's synthesis, `signoff run --early` on both levels, and the floorplan
check with its bad input.

Other targets take `BLOCK=mrx_lane` or `BLOCK=mrx_top`:

| Target | Result |
|---|---|
| `make synth` | `build/<block>/1_synth.v` and per-unit cell counts |
| `make floorplan` | `build/<block>/2_floorplan.odb` |
| `make place` | `build/<block>/3_place.odb` and timing reports |
| `make clock` | `build/<block>/4_clock.odb` |
| `make views` | the lane's LEF and Liberty views for the top |
| `make bench` | every testbench run in Verilator |
| `make picture` | a PNG of a placed database |

A stage is redone when the content of its inputs changes. `build/` may be a
link to a cache folder.
