# Chemnitz-DRFM

Chemnitz-DRFM is the echo generator of a 77 GHz radar target simulator, built in IHP SG13G2 for a 120 MHz core clock. It takes the radar's chirp as complex baseband samples from the ADC interface, makes five delayed, frequency-shifted and scaled echoes of it, each from its own scenario table that changes at every chirp start, and sends their saturated sum to the DAC interface, one sample per cycle. Each channel holds its delay line in a two-port 512 x 32 SRAM and its scenario table in a single-port 256 x 64 SRAM, so the block has ten SRAMs and about 67,000 cells. Configuration arrives as packets on a 32-bit valid/ready stream on its own 60 MHz clock.

![Layout of the routed block](runs/layout.png)

## Status

The block is **not signed off**. The last build (run 16 in `runs/`) started `make signoff` from an empty folder, was stopped after the second ECO round came out 0.164 ns short, and ran `make signoff` again on the same folder once a third round had been added. No stamp was renewed by hand, and every stage's inputs equal those of commit b14b8b5. The whole `signoff run` on `15_eco` ends SIGNOFF OPEN (28 passed; open: slack, electrical). Setup misses by 0.052 ns on one endpoint at slow, and one buffer drives 12 loads against a fanout limit of 8; both stay in `signoff/pending` with their figures. A trial on a copy of `15_eco` that put a buffer beside each slow-edged driver reached +0.175 ns of setup and +0.100 ns of hold; that step is not yet in the flow (run 16's record). Everything else passes: hold in both modes at every corner, slew and capacitance, clock slew, DRC, LVS, antenna, power, IR and the run record. RTL freeze is declared, and later RTL changes need a reason from a report, a review or a failing test.

The project's own clock report fails: register skew meets its 0.8 ns budget at slow (0.684 ns) but misses the scaled budget at fast, and 4 of 10 SRAM clock offsets at slow and 6 at fast lie outside their window. It is listed in `signoff/pending` as `clock_report`. The own IR analysis agrees with sign-off's once it is given the kit's layer resistances (run 13), and it passes.

What is left out or not judged: the kit's extra DRC rules are not run (sign-off allows that for a block over 10,000 cells, as at a release; on this die they ran past 80 minutes in run 06), current density and the drop at the slow corner are not judged, and the SRAMs have a typical Liberty view only, so their power is an estimate. The release run (`signoff run --release`) was not made, since the block is not signed off.

| target | specification | measured | source |
|---|---|---|---|
| clock, core | 120 MHz at slow (1.08 V, 125 C) | missed by 0.052 ns on 1 of 12,508 endpoints (open) | sign-off, run 16 |
| clock, configuration | 60 MHz | met | sign-off, run 16 |
| hold, both modes, every corner | met | met, +0.057 ns worst (fast) | sign-off, run 16 |
| slew and capacitance | Liberty's and the SRAMs' limits | met at every corner | sign-off, run 16 |
| fanout | 8 | 12 on one buffer (open) | sign-off, run 16 |
| clock slew | 150 ps at typical | 69 ps worst | sign-off, run 16 |
| register clock skew | 0.8 ns at slow, scaled to 0.351 ns at fast | 0.684 ns at slow, 0.403 ns at fast (open) | `scripts/clock_report.tcl` on 15_eco, run 16 |
| SRAM clock lead | -0.7 to -0.3 ns from the register mean at slow, scaled at fast | 6 of 10 inside at slow, 4 of 10 at fast (open) | `scripts/clock_report.tcl` on 15_eco, run 16 |
| throughput | 120 MS/s | 120.0 MS/s | bench `test=workload`, sign-off run 16 |
| latency at smallest coarse delay | at most 17 cycles | 16 cycles | bench `test=latency`, sign-off run 16 |
| bench runs | all pass | 11 of 11 on RTL; gate level on the synthesized and final netlists passes | sign-off bench and gatesim, run 16 |
| coverage | 90% lines and branches | 99.7% lines, 99.6% branches | sign-off coverage, run 16 |
| mutants | 85% of 30, 70% of 20 control | 93.3% of all, 100% of control | sign-off mutants, run 16 |
| cells | planned 32,000, corrected to 67,000 at synthesis | 67,326 logic cells, 84,351 placed | sign-off size and placement, run 16 |
| outline | 1.6 to 1, 54% utilization | die 2,660.16 x 1,674.54 um (4.455 mm2), core 2,640.00 x 1,651.86 um, 54.0% | sign-off placement and goals, run 16 |
| power, virus | the workload with the most power | 149.4 mW at the typical corner (clock tree 38.5, SRAMs 49.7, estimate) | sign-off power, run 16 |
| static IR drop | 1.6% at virus power (2% at 1.25 times) | 0.164% (1.97 mV), fed over the five TopMetal1 pin stripes per rail | sign-off ir, run 16 |
| virus draws the most | virus above the chirp workload and BIST | virus 153.4 mW, chirp workload 145.3 mW, BIST 72.3 mW, by group in run 16's record | `scripts/power_compare.py` on 15_eco, run 16 |
| own IR at 1.25 times virus power | 2% (24 mV) on both rails | VDD 2.47 mV, VSS 2.40 mV (VSS 5.04 mV on run 12's layout) | `scripts/ir_report.py` on 15_eco, run 16 |
| DRC, LVS, antenna | clean | 0 markers in the main deck, LVS and antenna pass | sign-off, run 16 |
| scan | nine chains, flushed | 9 chains, 5,616 scan flops, every chain flushed and its length checked | `scripts/scan_shift.py` on 15_eco, run 16 |
| no unknown output after reset | none | none, on all five control and data output groups | `scripts/reset_x_check.py` on 15_eco, run 16 |
| memory BIST | a planted fault flags its memory alone | every SRAM in turn, on the RTL and on 15_eco | `scripts/bist_fault.py`, run 16 |

The own power and IR figures of run 16 are in its record, next to those of run 12 (`runs/ir_virus.png` and `runs/ir_workload.png` are the maps of `15_eco`).

This is a flat block, so there is one level and no flat-timing script. IR drop is taken from the block's supply pins, the five full-height TopMetal1 tap stripes of each rail that the chip's TopMetal2 straps cover, as the specification describes.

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

`make signoff` rebuilds the block from a clean checkout to GDS, runs the scripted ECO (a repair round and two rounds that only size drivers) and the hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, and an SDC for each mode that stands alone), then the whole `signoff run`, the floorplan and clock reports and the project's own scripts (`make own-checks`: scan flush and chain order, four-state reset check, BIST with a planted memory fault on the RTL and the final netlist, power of three workloads by group and IR drop with maps, which need matplotlib and NumPy from `scripts/requirements.txt`). The stages can also be run one by one (`make synth`, `place`, `cts`, `route`, `final`, `eco`, `views`). Each stage writes its database under `build/flow` and runs again only when the content of one of its inputs changed.

## Tools

The project needs the machine's `signoff` command (the sign-off, version 1.6d), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with OpenROAD-flow-scripts' IHP platform files in `$FLOW_HOME`. Only what `signoff` passes is signed off.
