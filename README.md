# Chemnitz-DRFM

Chemnitz-DRFM is the echo generator of a 77 GHz radar target simulator, built in IHP SG13G2 for a 120 MHz core clock. It takes the radar's chirp as complex baseband samples from the ADC interface, makes five delayed, frequency-shifted and scaled echoes of it, each from its own scenario table that changes at every chirp start, and sends their saturated sum to the DAC interface, one sample per cycle. Each channel holds its delay line in a two-port 512 x 32 SRAM and its scenario table in a single-port 256 x 64 SRAM, so the block has ten SRAMs and about 67,000 cells. Configuration arrives as packets on a 32-bit valid/ready stream on its own 60 MHz clock.

![Layout of the routed block](runs/layout.png)

## Status

Release 1.0. The block is **signed off**: the whole `signoff run` on run 17's `15_eco` ends SIGNOFF PASS (30 passed; not applicable: frozen, rebuilt, levels, faults), and `signoff run --release` on the same build ends SIGNOFF PASS as well. The build's stage inputs are those of commit f7ca41a; later commits change only documents, records, the pending list, the renewed record figures and `scripts/antenna_strict.sh`, which runs after the build and was run again by hand once its path fix landed. The project's own clock report is open (below), so not every own check passes.

The last build is run 17 in `runs/`. `make signoff` started from an empty folder and ran through `12_final`, the three ECO rounds and most of the views; the views' read-back check then stopped on a netlist name that the ECO had begun with a digit. The names were fixed and `make signoff` ran again on the same folder: it found stages 01 to 12 unchanged and ran the ECO rounds, the views, the whole `signoff run` and the own checks again, with the same figures at every step. No stamp was renewed by hand. So the closure's one uninterrupted run from an empty folder was not made; the stages ran from empty once, in two parts.

Its whole `signoff run` met every figure: setup +0.042 ns at slow, hold +0.101 ns at fast in both modes, no slew, capacitance or fanout item, clock slew 83 ps, IR 0.159%, DRC 0 markers, LVS, antenna and routing. The first whole run, inside `make signoff`, failed only on two pending rows under which nothing failed any more and on one record figure (excepted endpoints 4028 against 4038). The rows were removed, the record renewed with `--only routing,exceptions --record`, and the second whole run and the release run passed.

Open, in `signoff/pending` as the project's own row `clock_report`: the project's clock report. Register skew meets its 0.8 ns budget at slow (0.634 ns) but misses the scaled budget at fast (0.368 against 0.349 ns), and the SRAM clocks of three scenario tables lie 15 to 41 ps outside their window at fast, while all ten are inside at slow. Three attempts have missed these (run 17's record says which and what limits them). The ECO's second round made setup 0.047 ns worse than its input, though still met, so the aim that no round worsens setup is missed by that round.

What is left out or not judged: the kit's extra DRC rules are not run (sign-off allows that for a block over 10,000 cells; on this die they ran past 80 minutes in run 06), current density and the drop at the slow corner are not judged, and the SRAMs have a typical Liberty view only, so their power is an estimate.

| target | specification | measured | source |
|---|---|---|---|
| clock, core | 120 MHz at slow (1.08 V, 125 C) | met, +0.042 ns worst | sign-off, run 17 |
| clock, configuration | 60 MHz | met | sign-off, run 17 |
| hold, both modes, every corner | met | met, +0.101 ns worst (fast) | sign-off, run 17 |
| slew, capacitance, fanout | Liberty's and the SRAMs' limits, fanout 8 | met at every corner | sign-off, run 17 |
| clock slew | 150 ps at typical | 83 ps worst | sign-off, run 17 |
| register clock skew | 0.8 ns at slow, scaled to 0.349 ns at fast | 0.634 ns at slow, 0.368 ns at fast (open) | `scripts/clock_report.tcl` on 15_eco, run 17 |
| SRAM clock lead | -0.7 to -0.3 ns from the register mean at slow, scaled at fast | 10 of 10 inside at slow, 7 of 10 at fast (open) | `scripts/clock_report.tcl` on 15_eco, run 17 |
| throughput | 120 MS/s | 120.0 MS/s | bench `test=workload`, sign-off run 17 |
| latency at smallest coarse delay | at most 17 cycles | 16 cycles | bench `test=latency`, sign-off run 17 |
| bench runs | all pass | 11 of 11 on RTL; gate level on the synthesized and final netlists passes | sign-off bench and gatesim, run 17 |
| coverage | 90% lines and branches | 99.7% lines, 99.6% branches | sign-off coverage, run 17 |
| mutants | 85% of 30, 70% of 20 control | 93.3% of all, 100% of control | sign-off mutants, run 17 |
| cells | planned 32,000, corrected to 67,000 at synthesis | 67,326 logic cells, 84,637 placed | sign-off size and placement, run 17 |
| outline | 1.6 to 1, 54% utilization | die 2,660.16 x 1,674.54 um (4.455 mm2), core 2,640.00 x 1,651.86 um, 54.1% | sign-off placement and goals, run 17 |
| power, virus | the workload with the most power | 150.8 mW at the typical corner (clock tree 39.9, SRAMs 49.7, estimate) | sign-off power, run 17 |
| static IR drop | 1.6% at virus power (2% at 1.25 times) | 0.159% (1.91 mV), fed over the five TopMetal1 pin stripes per rail | sign-off ir, run 17 |
| virus draws the most | virus above the chirp workload and BIST | virus 154.8 mW, chirp workload 146.8 mW, BIST 73.7 mW | `scripts/power_compare.py` on 15_eco, run 17 |
| own IR at 1.25 times virus power | 2% (24 mV) on both rails | VDD 2.43 mV, VSS 2.36 mV | `scripts/ir_report.py` on 15_eco, run 17 |
| DRC, LVS, antenna | clean | 0 markers in the main deck, LVS and antenna pass; 0 markers under the stricter antenna reading | sign-off, run 17; `scripts/antenna_strict.sh` |
| scan | nine chains, flushed | 9 chains, 5,616 scan flops, every chain flushed and its length checked | `scripts/scan_shift.py` on 15_eco, run 17 |
| no unknown output after reset | none | none, on all five control and data output groups | `scripts/reset_x_check.py` on 15_eco, run 17 |
| memory BIST | a planted fault flags its memory alone | every SRAM in turn, on the RTL and on 15_eco | `scripts/bist_fault.py`, run 17 |

The own power and IR figures of run 17 are in its record (`runs/ir_virus.png` and `runs/ir_workload.png` are the maps of `15_eco`).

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

`make signoff` rebuilds the block from a clean checkout to GDS, runs the scripted ECO (three rounds of one recipe, each on its input's extraction) and the hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, and an SDC for each mode that stands alone), then the whole `signoff run`, the floorplan and clock reports and the project's own scripts (`make own-checks`: scan flush and chain order, four-state reset check, BIST with a planted memory fault on the RTL and the final netlist, power of three workloads by group and IR drop with maps, which need matplotlib and NumPy from `scripts/requirements.txt`, the earliest output changes, and antennas under a stricter reading of the kit's deck). The stages can also be run one by one (`make synth`, `place`, `cts`, `route`, `final`, `eco`, `views`). Each stage writes its database under `build/flow` and runs again only when the content of one of its inputs changed.

## Tools

The project needs the machine's `signoff` command (the sign-off, version 1.6d), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with OpenROAD-flow-scripts' IHP platform files in `$FLOW_HOME`. Only what `signoff` passes is signed off.
