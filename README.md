# Chemnitz-DRFM

Chemnitz-DRFM is the echo generator of a 77 GHz radar target simulator, built in IHP SG13G2 for a 120 MHz core clock. It takes the radar's chirp as complex baseband samples from the ADC interface, makes five delayed, frequency-shifted and scaled echoes of it, each from its own scenario table that changes at every chirp start, and sends their saturated sum to the DAC interface, one sample per cycle. Each channel holds its delay line in a two-port 512 x 32 SRAM and its scenario table in a single-port 256 x 64 SRAM, so the block has ten SRAMs and about 67,000 cells. Configuration arrives as packets on a 32-bit valid/ready stream on its own 60 MHz clock.

![Layout of the routed block](runs/layout.png)

## Status

The block is **not signed off**. The last whole `signoff run` (run 12 in `runs/`, on `15_eco`, built from an empty folder from the sources of commit b4f781d; later commits change only documents, records and pending rows) ends SIGNOFF OPEN (28 passed; open: clocks, electrical): setup and hold are met in both modes at every corner, DRC, LVS, antenna, power and IR pass, and three items stay open in `signoff/pending` with their figures: 7 slew and 18 capacitance pins over their limits at slow, and 4 register clock pins at 292 ps of slew against 150 at typical. The project's own IR script fails on VSS (below), and the own clock report finds 6 of 10 SRAM clock offsets outside their window; both are open rows too. RTL freeze is declared: later RTL changes need a reason from a report, a review or a failing test.

What is left out or not judged: the kit's extra DRC rules are not run (sign-off allows that for a block over 10,000 cells, as at a release; on this die they ran past 80 minutes in run 06), current density and the drop at the slow corner are not judged, and the SRAMs have a typical Liberty view only, so their power is an estimate.

| target | specification | measured | source |
|---|---|---|---|
| clock, core | 120 MHz at slow (1.08 V, 125 C) | met: setup slack +0.083 ns in func at slow | sign-off, run 12 |
| clock, configuration | 60 MHz | met | sign-off, run 12 |
| hold, both modes, every corner | met | met, +0.088 ns worst | sign-off, run 12 |
| slew and capacitance | Liberty's and the SRAMs' limits | 7 slew and 18 capacitance pins over at slow, 9 and 4 capacitance pins at typical and fast (open) | sign-off, run 12 |
| clock slew | 150 ps at typical | 292 ps on 4 of 5,616 register clock pins (open) | sign-off, run 12 |
| clock tree, own measure | SRAM clocks about 0.5 ns ahead of the register mean (-0.7 to -0.3 ns at slow) | 4 of 10 SRAMs inside the window; delay lines of channels 0, 1 and 3 at -0.70 to -0.77 ns, tables of channels 0, 1 and 4 at -0.03 to -0.28 ns (open); register skew 1.027 ns at slow, 0.584 ns at fast | `scripts/clock_report.tcl` on 15_eco, run 12 |
| throughput | 120 MS/s | 120.0 MS/s | bench `test=workload`, sign-off run 12 |
| latency at smallest coarse delay | at most 17 cycles | 16 cycles | bench `test=latency`, sign-off run 12 |
| bench runs | all pass | 11 of 11 on RTL; gate level on the synthesized and final netlists passes | sign-off bench and gatesim, run 12 |
| coverage | 90% lines and branches | 99.7% lines (641 of 643), 99.6% branches (273 of 274) | sign-off coverage, run 12 |
| mutants | 85% of 30, 70% of 20 control | 93.3% of all, 100% of control | sign-off mutants, run 12 |
| cells | planned 32,000, at most 1.5 times the limit's setting | 67,326 logic cells (70,968 synthesized with buffers and ties), 84,361 placed | sign-off size and placement, run 12 |
| outline | 1.6 to 1, 54% utilization | die 2,660.16 x 1,674.54 um (4.455 mm2), core 2,640.00 x 1,651.86 um, 54.1% | sign-off placement, run 12 |
| power, virus | the workload with the most power | 148.7 mW at the typical corner | sign-off power, run 12 |
| static IR drop | 1.6% at virus power (2% at 1.25 times) | 0.33% (3.97 mV), fed over the five TopMetal1 pin stripes per rail | sign-off ir, run 12 |
| virus draws the most | virus above the chirp workload and BIST | virus 152.4 mW, chirp workload 144.1 mW, BIST 71.3 mW | `scripts/power_compare.py` on 15_eco, run 12 |
| own IR at 1.25 times virus power | 2% (24 mV) | VDD 11.2 mV (pass); VSS 32.5 mV, fails (open, see below) | `scripts/ir_report.py` on 15_eco, run 12 |
| DRC, LVS | clean | DRC 0 markers in the main deck, LVS pass | sign-off, run 12 |
| scan | nine chains, flushed | 9 chains, 5,616 scan flops, every chain flushed | `scripts/scan_shift.py` on 15_eco |
| no unknown output after reset | none | none, on all five control and data output groups | `scripts/reset_x_check.py` on 15_eco |

The project's own IR script (`scripts/ir_report.py`, OpenROAD's static analysis fed over the same pins) fails on VSS: 25.98 mV at 152.37 mW of virus power, 32.48 mV at 1.25 times against 24 mV, while sign-off's ir check reads 0.33% (3.97 mV) on the worst net. The two disagree by a factor of six on VSS and of two on VDD (8.93 mV), and the cause of that gap is not found. The own map (`runs/ir_virus.png`) puts the VSS hot spots at the west edge of each scenario table, over the table's height: the core grid's VSS tap stripe at x = 1,742 um lies inside the table's 10 um halo, which keeps it out of the rows beside the table, so their VSS rails are fed from the stripe 132 um farther west, while the VDD stripe at x = 1,726 um stays. This is listed as an open own item in `signoff/pending`; the grid fix (tap stripes clear of every macro halo) needs a new layout.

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

`make signoff` rebuilds the block from a clean checkout to GDS, runs the scripted ECO (two repair rounds and a third that only sizes drivers) and the hand-off views, then the whole `signoff run`, the floorplan and clock reports and the project's own scripts (`make own-checks`: scan flush, four-state reset check, power of three workloads and IR drop with maps, which need matplotlib from `scripts/requirements.txt`; on 15_eco the IR script fails on VSS, as listed above). The stages can also be run one by one (`make synth`, `place`, `cts`, `route`, `final`, `eco`, `views`). Each stage writes its database under `build/flow` and runs again only when the content of one of its inputs changed.

## Tools

The project needs the machine's `signoff` command (the sign-off, version 1.6d), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with OpenROAD-flow-scripts' IHP platform files in `$FLOW_HOME`. Only what `signoff` passes is signed off.
