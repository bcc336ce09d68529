# Chemnitz-DRFM

Chemnitz-DRFM is the echo generator of a 77 GHz radar target simulator, built in IHP SG13G2 for a 120 MHz core clock. It takes the radar's chirp as complex baseband samples from the ADC interface, makes five delayed, frequency-shifted and scaled echoes of it, each from its own scenario table that changes at every chirp start, and sends their saturated sum to the DAC interface, one sample per cycle. Each channel holds its delay line in a two-port 512 x 32 SRAM and its scenario table in a single-port 256 x 64 SRAM, so the block has ten SRAMs and about 67,000 cells. Configuration arrives as packets on a 32-bit valid/ready stream on its own 60 MHz clock.

![Layout of the routed block](runs/layout.png)

## Status

Two states stand here: release 1.0, which is signed off, and the work on main toward release 1.1, which is not.

### Release 1.1, in progress: clock power

Release 1.1 cuts the clock tree's power at the same function, outline and targets. Main's flow now builds a tree planned level by level (specification, clock tree): an H-tree of `buf_8` with `buf_4` leaves from a `buf_16` root at each clock pin, clock nets on Metal4 and Metal5, each SRAM on a branch of its own with a delay chain for its lead, and every balancing step judged at slow and at fast, each read in a session of its own. Release 1.0's tree was 2,888 cells (78,320 um2), nearly all `buf_16`, 944 delay buffers of the balance stage among them. The project's sign-off configuration carries release 1.1's goals: the clock group at most 25 mW and the virus total at most 140 mW on sign-off's power check (40.5 and 151.4 mW in release 1.0).

Run 20 in `runs/` is the planned tree's first full build, `make signoff` from an empty folder in a clean clone, with stage inputs of commit c076a61 (the README's figures for release 1.1 come from it). Its whole `signoff run` on `15_eco` ends **SIGNOFF FAIL with 29 passed and one failed, record**: `runs/signoff.csv` still holds release 1.0's recorded figures (power 148.71 mW, setup +0.083 ns, cell area, excepted endpoints), and run 20's figures differ from them by more than the record allows. Timing, electrical, clocks, power, IR (0.157%), DRC, LVS and the goals (release 1.1's among them) pass. Release 1.1 is therefore not signed off, and its views, integration notes and insertion delays are not yet renewed; the project's own scripts after the sign-off had not finished when this landed, apart from the clock report and the power script run by hand. What the build shows on `15_eco`:

| figure | release 1.0 (run 19) | run 20 | source |
|---|---|---|---|
| clock group at virus, typical | 40.5 mW | 17.6 mW (aim 25) | sign-off, run 20 |
| virus total, typical | 151.4 mW | 128.0 mW (aim 140) | the same |
| clock tree cells, area | 2,888, 78,320 um2 | 1,808, 27,016 um2 | `scripts/clock_power.tcl` on 15_eco |
| clock group at virus / chirp workload / BIST | 41.4 / 39.2 / 26.9 mW | 16.5 / 15.7 / 10.7 mW on 12_final | `scripts/power_compare.py` (gate-level activity) |
| setup, slow / hold, worst corner | +0.067 / +0.085 ns | +0.275 / +0.086 ns | sign-off, run 20 |
| register skew at slow / fast | 0.668 / 0.335 ns | 0.632 / 0.322 ns (budgets 0.800 / 0.329) | `scripts/clock_report.tcl` on 15_eco |
| SRAM clocks inside both lead windows | 10 of 10 | 9 of 10: channel 4's table at -0.289 ns at slow (window -0.7 to -0.3) and -0.081 at fast | the same |
| mean `clk` register arrival, slow | 2.79 ns | 2.43 ns | the same |

Missed or not yet judged in release 1.1:
- The own clock report fails on one SRAM clock (channel 4's scenario table): the ECO moved its branch, took the move back, and it ended further out than before the move.
- The routed tree spreads wider than global route showed (0.761 against 0.524 ns at slow before the ECO), so the ECO still made clock edits: 15 leaf nets moved up, 515 leaf delay buffers, four SRAM branch moves and three delay buffers, each listed in run 20's record. The aim of no clock edits in the ECO is missed; the cause of the difference between global route and the routed tree is not found.
- Sign-off's record check fails until the record is renewed from run 20; the own scripts other than the clock report and the power script, the hand-off views and the insertion-delay table have not been run or renewed on run 20.

### Release 1.0, signed off

Release 1.0. The block is **signed off**, and the closure's one run from an empty folder is made: run 19 in `runs/` ran `make signoff` from an empty `build/` in a clean clone, without a stop and with no stage stamp renewed by hand, and its whole `signoff run` on `15_eco` ends SIGNOFF PASS (30 passed; not applicable: frozen, rebuilt, levels, faults). `signoff run --release` on the same build ends SIGNOFF PASS as well (the kit's extra DRC rules, which a release of over 10,000 cells may leave out, were not run). Every project script passes on the same database, the clock report among them, and `signoff/pending` was empty then. The build's stage inputs are those of commit 806bc6a (tag v1.0 marks the release's records); main's flow has changed since, so `make signoff` on main builds release 1.1's tree, and release 1.0 is rebuilt from that commit.

Run 19's ECO judges the clocks at slow and at fast, each corner read in a session of its own. The three misses of the project's clock report in run 17 (register skew at fast, and three scenario tables' SRAM clocks late at fast) came from an ECO that could only see the slow corner's arrivals; run 18 and its trials (in its record) found that and led to the changes that run 19 carries.

What release 1.0 misses or leaves unjudged:
- The ECO's second round made setup 0.011 ns worse than its input (+0.078 to +0.067 ns, still met), so the aim that no ECO round worsens setup is missed by that round.
- The kit's extra DRC rules are not run (sign-off allows that for a block over 10,000 cells; on this die they ran past 80 minutes in run 06).
- Current density and the drop at the slow corner are not judged.
- Layer density is not checked (sign-off's DRC notes it), and the SRAMs are black boxes to DRC and LVS.
- The SRAMs have a typical Liberty view only, so their power is an estimate.
- Sign-off's mutant check counts two survivors on the BIST fail bits; sign-off's bench may not reach inside the design, and `scripts/bist_fault.py`, which plants a memory fault from the bench, kills both.

Release 1.0's figures:

| target | specification | measured | source |
|---|---|---|---|
| clock, core | 120 MHz at slow (1.08 V, 125 C) | met, +0.067 ns worst | sign-off, run 19 |
| clock, configuration | 60 MHz | met | sign-off, run 19 |
| hold, both modes, every corner | met | met, +0.085 ns worst (fast) | sign-off, run 19 |
| slew, capacitance, fanout | Liberty's and the SRAMs' limits, fanout 8 | met at every corner | sign-off, run 19 |
| clock slew | 150 ps at typical | 68 ps worst | sign-off, run 19 |
| register clock skew | 0.8 ns at slow, scaled to 0.349 ns at fast | 0.668 ns at slow, 0.335 ns at fast | `scripts/clock_report.tcl` on 15_eco, run 19 |
| SRAM clock lead | -0.7 to -0.3 ns from the register mean at slow, scaled at fast | 10 of 10 inside at slow and at fast | `scripts/clock_report.tcl` on 15_eco, run 19 |
| throughput | 120 MS/s | 120.0 MS/s | bench `test=workload`, sign-off run 19 |
| latency at smallest coarse delay | at most 17 cycles | 16 cycles | bench `test=latency`, sign-off run 19 |
| bench runs | all pass | 11 of 11 on RTL; gate level on the synthesized and final netlists passes | sign-off bench and gatesim, run 19 |
| coverage | 90% lines and branches | 99.7% lines, 99.6% branches | sign-off coverage, run 19 |
| mutants | 85% of 30, 70% of 20 control | 93.3% of all, 100% of control | sign-off mutants, run 19 |
| cells | planned 32,000, corrected to 67,000 at synthesis | 67,326 logic cells, 84,814 placed | sign-off size and placement, run 19 |
| outline | 1.6 to 1, 54% utilization | die 2,660.16 x 1,674.54 um (4.455 mm2), core 2,640.00 x 1,651.86 um, 54.1% | sign-off placement and goals, run 19 |
| power, virus | the workload with the most power | 151.4 mW at the typical corner (clock tree 40.5, SRAMs 49.7, estimate) | sign-off power, run 19 |
| static IR drop | 1.6% at virus power (2% at 1.25 times) | 0.159% (1.90 mV), fed over the five TopMetal1 pin stripes per rail | sign-off ir, run 19 |
| virus draws the most | virus above the chirp workload and BIST | virus 155.4 mW, chirp workload 147.2 mW, BIST 73.8 mW | `scripts/power_compare.py` on 15_eco, run 19 |
| own IR at 1.25 times virus power | 2% (24 mV) on both rails | VDD 2.44 mV, VSS 2.36 mV | `scripts/ir_report.py` on 15_eco, run 19 |
| DRC, LVS, antenna | clean | 0 markers in the main deck, LVS and antenna pass; 0 markers under the stricter antenna reading | sign-off, run 19; `scripts/antenna_strict.sh` |
| scan | nine chains, flushed | 9 chains, 5,616 scan flops, every chain flushed and its length checked | `scripts/scan_shift.py` on 15_eco, run 19 |
| no unknown output after reset | none | none, on all five control and data output groups | `scripts/reset_x_check.py` on 15_eco, run 19 |
| memory BIST | a planted fault flags its memory alone | every SRAM in turn, on the RTL and on 15_eco | `scripts/bist_fault.py`, run 19 |

The own power and IR figures of run 19 are in its record (`runs/ir_virus.png` and `runs/ir_workload.png` are the maps of `15_eco`).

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

`make signoff` rebuilds the block from a clean checkout to GDS, runs the scripted ECO (three rounds of one recipe, each on its input's extraction) and the hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, and an SDC for each mode that stands alone), then the whole `signoff run`, the floorplan and clock reports and the project's own scripts (`make own-checks`: scan flush and chain order, four-state reset check, BIST with a planted memory fault on the RTL and the final netlist, power of three workloads by group and IR drop with maps, which need matplotlib and NumPy from `scripts/requirements.txt`, the earliest output changes, and antennas under a stricter reading of the kit's deck). `scripts/clock_power.tcl` breaks the clock group's power down by tree level, leaf and upper nets, delay buffers, gates, SRAM branches and the `cfg_clk` tree, on a routed database or, as a pre-route estimate, on global-route parasitics (`CLOCK_POWER_WIRES=global_routing`). The stages can also be run one by one (`make synth`, `place`, `cts`, `route`, `final`, `eco`, `views`). Each stage writes its database under `build/flow` and runs again only when the content of one of its inputs changed.

## Tools

The project needs the machine's `signoff` command (the sign-off, version 1.6d), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with OpenROAD-flow-scripts' IHP platform files in `$FLOW_HOME`. Only what `signoff` passes is signed off.
