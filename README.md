# Chemnitz-DRFM

Chemnitz-DRFM is the echo generator of a 77 GHz radar target simulator, built in IHP SG13G2 for a 120 MHz core clock. It takes the radar's chirp as complex baseband samples from the ADC interface, makes five delayed, frequency-shifted and scaled echoes of it, each from its own scenario table that changes at every chirp start, and sends their saturated sum to the DAC interface, one sample per cycle. Each channel holds its delay line in a two-port 512 x 32 SRAM and its scenario table in a single-port 256 x 64 SRAM, so the block has ten SRAMs and about 67,000 cells. Configuration arrives as packets on a 32-bit valid/ready stream on its own 60 MHz clock.

![Layout of the routed block](runs/layout.png)

## Status

The block is **not signed off**. The RTL, testbench and constraints are complete, and the layout runs from the sources to a routed, filled and ECO'd GDS, but the last sign-off run still fails setup, slew, capacitance, clock slew, DRC and IR drop. Every open item stands in `signoff/pending` with its figure. RTL freeze is declared at this commit: later RTL changes need a reason from a report, a review or a failing test.

The bench, coverage and mutant figures below come from this commit. The layout figures come from runs 06 to 10 in `runs/`, on a netlist synthesized from the RTL of commit 5b88162 before its last change to `drfm_channel.sv`, so the RTL has two small changes since (the lane copy of `RUN` and the BIST-start read of `CHANNEL_STATE`) that the layout does not carry yet.

| target | specification | measured | source |
|---|---|---|---|
| clock, core | 120 MHz at slow (1.08 V, 125 C) | setup -1.197 ns on 23 endpoints after one ECO round, -0.142 ns on 3 after two | sign-off, runs 08 and 09 |
| clock, configuration | 60 MHz | met | sign-off, run 08 |
| hold, both modes, slow and fast | met | met | sign-off, run 08 |
| throughput | 120 MS/s | 120.0 MS/s | bench `test=workload` |
| latency at smallest coarse delay | at most 17 cycles | 16 cycles, equal over four power-ups | bench `test=latency` |
| bench runs | all pass | 11 of 11 | `signoff run --only bench` |
| coverage | 90% lines and branches | 99.7% lines, 99.3% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 control | pass, 2 survivors (BIST fail bits) | sign-off mutants |
| cells | planned 32,000, at most 64,000 | 66,806 without buffers and ties (1.04 times the limit's setting, within the 1.5 times allowed for synthesis) | `build/flow/reports/synth_cells.txt` |
| outline | 1.6 to 1, 54% utilization | die 2,660.16 x 1,674.54 um (4.455 mm2), core 2,640.00 x 1,651.86 um, 53.8% | runs 07, floorplan check |
| static IR drop | 1.6% at virus power (2% at 1.25 times) | 2.34% on VDD at 151.5 mW (estimate, own script) | run 10 |
| virus draws the most | virus above workload and BIST | 151.5 mW, 143.3 mW, 70.2 mW | run 10 |
| DRC, LVS | clean | LVS pass; DRC 476 markers (TopVia1 and Metal5 where the core and SRAM grids overlap) | run 06 |
| scan | nine chains, flushed | 9 chains, 5,611 flops, every chain flushed | `scripts/scan_shift.py` on 13_eco |
| no unknown output after reset | none | none in 400 cycles | `scripts/reset_x_check.py` on 13_eco |

This is a flat block, so there is one level and no flat-timing script.

## Documents

| document | content |
|---|---|
| `doc/specification.rst` | the design: pipeline, arithmetic, commits and mute, BIST, resets, floorplan and margins |
| `doc/interface.rst` | ports, packets, registers, and the outcome where requests meet |
| `doc/design_review.rst` | the faults found in the plan, their fixes and the tests that cover them |
| `doc/integration.rst` | what chip integration must provide and gets |
| `runs/` | the table of implementation runs and a record of each run that decided something |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs `signoff run signoff/drfm.toml --only lock,design,bench,coverage,mutants`, the flow from synthesis through detailed placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, and the floorplan check (`scripts/check_floorplan.tcl`). It ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the scripted ECO and the hand-off views, then the whole `signoff run`, the floorplan and clock reports and the project's own scripts (`make own-checks`: scan flush, four-state reset check, power of three workloads and IR drop with maps, which need matplotlib from `scripts/requirements.txt`). The stages can also be run one by one (`make synth`, `place`, `cts`, `route`, `final`, `eco`, `views`). Each stage writes its database under `build/flow` and runs again only when the content of one of its inputs changed.

## Tools

The project needs the machine's `signoff` command (the sign-off, version 1.6d), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with OpenROAD-flow-scripts' IHP platform files in `$FLOW_HOME`. Only what `signoff` passes is signed off.
