# Chemnitz-DRFM

Chemnitz-DRFM is the echo generator of a 77 GHz radar target simulator, built in IHP SG13G2 for a 120 MHz core clock. It takes the radar's chirp as complex baseband samples from the ADC interface, makes five delayed, frequency-shifted and scaled echoes of it, each from its own scenario table that changes at every chirp start, and sends their saturated sum to the DAC interface, one sample per cycle. Each channel holds its delay line in a two-port 512 x 32 SRAM and its scenario table in a single-port 256 x 64 SRAM, so the block has ten SRAMs and about 67,000 cells. Configuration arrives as packets on a 32-bit valid/ready stream on its own 60 MHz clock.

![Layout of the routed block](runs/layout.png)

## Status

Release 1.2 is **signed off**: one `make signoff` from an empty `build/` in a clean clone of commit 940ae36 ran without a stop and ended with status 0, its whole sign-off ends SIGNOFF PASS at both configurations with the record compared, and every one of the project's scripts passes (run 27). It is release 1.1.1's routed database with one functional ECO (specification, release 1.2 by ECO), which makes three changes:
- `STATUS.DAC_CLIP`, a sticky bit that flags a clipped DAC sample, with the `ID` revision 0x02 (`ID` reads 0x4452_0205);
- `cfg_in_ready` falls with `cfg_rst_n` itself, so a configuration reset pulse shorter than two `cfg_clk` cycles no longer loses the words that the port takes after it;
- the lanes take `RUN` three cycles behind the register, so one `CTRL` write of `RUN` with `FRAME_RESTART` acts whole at one commit.

Release 1.2 is run 27 in `runs/`: `make signoff` from an empty `build/` in a clean clone of commit 940ae36, from 21:26 to 00:42, without a stop and with status 0. Its rebuilt base matched release 1.1.1's checksum, the base's whole `drfm` sign-off ends **SIGNOFF PASS** (30 passed, the record compared), the whole `drfm_eco` sign-off of `16_release` ends **SIGNOFF PASS** (31 passed, the record compared), and the recipe's own scripts pass on `16_release`. Its `15_eco.def`, `16_release.def` and `16_release.v` equal run 26's byte for byte, and its `16_release.gds` equals run 26's under `strmcmp`. On run 26's databases, run 27 gives: `signoff run signoff/drfm_eco.toml --release` **SIGNOFF PASS** (31 passed, the record check comparing; not applicable: rebuilt, levels, faults), `signoff run signoff/drfm.toml --release` on the base **SIGNOFF PASS** (30 passed, the record check comparing; not applicable: frozen, rebuilt, levels, faults), and every project script passes on `16_release`, the drop at 1.25 times the virus power, the chirp workload's drop, the maps and the earliest output changes among them. The figures below are runs 26 and 27's, from the stage inputs of commit b75b9ac. Later commits keep them, except that `flow/clock_balance.tcl` now takes the SRAM clock buffers in name order, with which that stage writes release 1.1.1's database byte for byte (run 27).

| target | release 1.1.1 (run 23) | release 1.2 (run 26) | source |
|---|---|---|---|
| setup, slow (aim: 1.1.1 less 20 ps) | +0.166 ns | +0.166 ns | sign-off, `signoff/drfm_eco.toml` |
| hold, fast (aim: 1.1.1 less 20 ps) | +0.101 ns | +0.101 ns | sign-off |
| clock group / total at virus (aims 25 / 140 mW) | 20.9 / 131.5 mW | 20.9 / 131.5 mW | sign-off power |
| register skew, slow / fast (budgets 0.800 / 0.327 ns) | 0.575 / 0.257 ns | 0.575 / 0.257 ns | `scripts/clock_report.tcl` |
| SRAM clocks inside their windows | 10 of 10 (36 ps slow, 11 ps fast) | 10 of 10 (36 ps slow, 11 ps fast) | the same |
| static IR drop | 0.149% | 0.149% (1.79 mV) | sign-off ir |
| own IR drop at 1.25 times virus power (limit 24 mV) | VDD 2.25 mV, VSS 1.99 mV | VDD 2.25 mV, VSS 1.99 mV (chirp workload 2.21 and 1.95 mV) | `scripts/ir_report.py` (run 27) |
| earliest output change, fast (DAC, `cfg_out_data`, `cfg_out_valid`, `cfg_in_ready`) | 1.307, 1.024, 1.454, 1.033 ns | 1.307, 1.030, 1.459, 1.044 ns | `scripts/output_timing.tcl` (run 27) |
| release run (`--release`), record compared | SIGNOFF PASS | SIGNOFF PASS, and the base's again | sign-off (run 27) |
| antenna | clean | clean, with no diode needed | sign-off antenna |
| DRC, LVS | clean | clean | sign-off |
| frozen: cells added, removed, resized, moved | | 52 (4 registers, 47 cone cells and one buffer), 27, 0, 0 | sign-off frozen |
| frozen: nets routed again | | 151: 52 new, 27 removed with swept gates, 72 base nets, all of them nets that the ECO routed | sign-off frozen, `eco/rerouted.py` |
| scan chains | 656 and 7 x 657 on `clk`, 361 on `cfg_clk` | chain 3 at 658 and chain 5 at 660, the rest unchanged | `scripts/scan_shift.py` (22 of 22) |
| fall of `cfg_rst_n` to fall of `cfg_in_ready` | two or three `cfg_clk` edges | 3.580 ns at slow | `scripts/reset_ready.tcl` |
| bench runs | 11 of 11 | 12 of 12 (new `test=clip`; new cases in `test=cfg_reset`, `test=modes` and `test=scan_reset`), gate level on the synthesized and final netlists | sign-off bench and gatesim |

The base stays release 1.1.1: `rtl/`, `constraints/` and `design.json` are unchanged, `tb/` differs in one comment and in one more case of `test=backpressure` (below), and `flow/` in the order in which the clock balance stage takes the SRAM clock buffers, which gives release 1.1.1's database in any environment (run 27). `make` rebuilds its `15_eco` as run 23 built it, and `eco/base_def.sha256` holds run 23's `15_eco.def` checksum, which the ECO stage checks first. The ECO's RTL and bench changes are `eco/clip_flag.patch` and `eco/config_path.patch`; `make eco-release` applies them to a copy and builds `build/eco/16_release`, and `make eco-views` writes its hand-off views.

Release 1.1.1, the base of release 1.2, is **signed off**. It is release 1.1 with two corrections to the flow, which close release 1.1's one missed target, an SRAM clock outside its lead window. Global route and the placement estimate of clock wires take Metal5 at 0.155 fF/um and each via at the LEF's 20 ohm, the values that the extraction of release 1.1's tree showed, where the platform gives 0.086 fF/um and 2 ohm; with the platform's values global route read the tree's spread 0.24 ns short, and the ECO still balanced the tree. The ECO now edits an SRAM clock only if it lies outside a window, and hangs at most one branch on a tap net in a round. The clock tree is planned level by level as in release 1.1 (specification, clock tree): an H-tree of `buf_8` with `buf_4` leaves from a `buf_16` root at each clock pin, clock nets on Metal4 and Metal5, each SRAM on a branch of its own with a delay chain for its lead, and every balancing step judged at slow and at fast, each read in a session of its own. The RTL and the testbench are those of release 1.0.

Release 1.1.1 is run 23 in `runs/`: `make signoff` from an empty `build/` in a clean clone of commit b07292f, without a stop, and `signoff run --release` on the same build once its views were written. The project's own scripts were run on the same databases beside the recipe, and the recipe ran them again after its sign-off run with the same results; `make` ended with status 0. Both sign-off runs on `15_eco` end **SIGNOFF PASS** (30 passed; not applicable: frozen, rebuilt, levels, faults), and every project script passes: the floorplan and clock reports, scan flush, the four-state reset check, BIST with a planted fault, power of three workloads, IR drop, the earliest output changes and the stricter antenna reading. Run 23's records are in commits ca2c400 and b99c445; its stage inputs are those of b07292f, which equal those of trial run 22. Release 1.1 is run 21, built from commit 332130c, and release 1.0 is run 19, built from commit 806bc6a; both stay buildable from there, release 1.1 with the reservation on the clock balance stage's order below.

| target | specification | release 1.0 (run 19) | release 1.1 (run 21) | release 1.1.1 (run 23) | source |
|---|---|---|---|---|---|
| clock, core | 120 MHz at slow (1.08 V, 125 C) | met, +0.067 ns worst | met, +0.275 ns worst | met, +0.166 ns worst | sign-off |
| clock, configuration | 60 MHz | met | met | met | sign-off |
| hold, both modes, every corner | met | +0.085 ns worst (fast) | +0.086 ns worst (fast) | +0.101 ns worst (fast) | sign-off |
| slew, capacitance, fanout | Liberty's and the SRAMs' limits, fanout 8 | met at every corner | met at every corner | met at every corner | sign-off |
| clock slew | 150 ps at typical | 68 ps worst | 84 ps worst | 85 ps worst | sign-off |
| register clock skew | 0.8 ns at slow, scaled at fast | 0.668 ns at slow, 0.335 ns at fast (budget 0.349) | 0.632 ns at slow, 0.322 ns at fast (budget 0.329) | 0.575 ns at slow, 0.257 ns at fast (budget 0.327) | `scripts/clock_report.tcl` on 15_eco |
| SRAM clock lead | -0.7 to -0.3 ns from the register mean at slow, scaled at fast | 10 of 10 inside at slow and at fast (nearest edges 36 ps at slow, 11 ps at fast) | **9 of 10**: channel 4's table at -0.289 ns at slow and -0.081 ns at fast (windows end at -0.300 and -0.124) | 10 of 10 inside at slow and at fast (nearest edges 36 ps at slow, 11 ps at fast) | `scripts/clock_report.tcl` on 15_eco |
| clock group at virus, typical | release 1.1: at most 25 mW | 40.5 mW | 17.6 mW | 20.9 mW | sign-off power, goal in `signoff/drfm.toml` |
| power at virus, typical | release 1.1: at most 140 mW | 151.4 mW (SRAMs 49.7) | 128.0 mW (SRAMs 49.7) | 131.5 mW (SRAMs 49.7) | sign-off power, goal in `signoff/drfm.toml` |
| clock tree cells, area | | 2,888 cells, 78,320 um2 | 1,808 cells, 27,016 um2 | 2,906 cells, 36,907 um2 | `scripts/clock_power.tcl` on 15_eco |
| virus draws the most | virus above the chirp workload and BIST | virus 155.4, chirp workload 147.2, BIST 73.8 mW | virus 131.5, chirp workload 124.5, BIST 57.8 mW | virus 135.1, chirp workload 127.8, BIST 59.6 mW | `scripts/power_compare.py` on 15_eco |
| clock group, virus / chirp workload / BIST | | 41.4 / 39.2 / 26.9 mW | 18.0 / 17.0 / 11.1 mW | 21.4 / 20.1 / 12.7 mW | the same |
| throughput | 120 MS/s | 120.0 MS/s | 120.0 MS/s | 120.0 MS/s | bench `test=workload`, sign-off |
| latency at smallest coarse delay | at most 17 cycles | 16 cycles | 16 cycles | 16 cycles | bench `test=latency`, sign-off |
| bench runs | all pass | 11 of 11 on RTL; gate level on the synthesized and final netlists | the same | the same | sign-off bench and gatesim |
| coverage | 90% lines and branches | 99.7% lines, 99.6% branches | the same | the same | sign-off coverage |
| mutants | 85% of 30, 70% of 20 control | 93.3% of all, 100% of control | the same | the same | sign-off mutants |
| cells | planned 32,000, corrected to 67,000 at synthesis | 67,326 logic cells, 84,814 placed | 67,326 logic cells, 83,601 placed | 67,326 logic cells, 84,764 placed | sign-off size and placement |
| outline | 1.6 to 1, 54% utilization | die 2,660.16 x 1,674.54 um (4.455 mm2), core 2,640.00 x 1,651.86 um, 54.1% | the same outline, 52.9% | the same outline, 53.2% | sign-off placement and goals |
| static IR drop | 1.6% at virus power (2% at 1.25 times) | 0.159% (1.90 mV) | 0.157% (1.89 mV) | 0.149% (1.79 mV) | sign-off ir |
| own IR at 1.25 times virus power | 2% (24 mV) on both rails | VDD 2.44 mV, VSS 2.36 mV | VDD 2.38 mV, VSS 1.96 mV | VDD 2.25 mV, VSS 1.99 mV | `scripts/ir_report.py` on 15_eco |
| DRC, LVS, antenna | clean | 0 markers in the main deck, LVS and antenna pass; 0 markers under the stricter antenna reading | the same | the same | sign-off; `scripts/antenna_strict.sh` |
| scan | nine chains, flushed | 9 chains, 5,616 scan flops, every chain flushed and its length checked | the same | the same | `scripts/scan_shift.py` on 15_eco |
| no unknown output after reset | none | none, on all five control and data output groups | the same | the same | `scripts/reset_x_check.py` on 15_eco |
| memory BIST | a planted fault flags its memory alone | every SRAM in turn, on the RTL and on 15_eco | the same | the same | `scripts/bist_fault.py` |

Power is sign-off's figure at the typical corner, from a simulation without cell delays (no glitch power). The own power and IR figures of each run are in its record, with the maps of release 1.2's `16_release` (`runs/ir_virus.png`, `runs/ir_workload.png`, run 27); release 1.1.1's are in commit ca2c400.

### Insertion delay

The chip balances its tree against the block's mean register arrival, so a chip balanced to an earlier release must take up the difference below in its port budgets. The figures come from the hand-off views of each release (integration notes, clocks): the mean register arrival from an ideal edge at the pin, and in brackets with an `sg13g2_buf_4` driving the pin, as sign-off times the block. Release 1.1.1's `clk` tree is later than release 1.1's, because its balance stage delays the early leaf groups to meet the spread that the corrected estimate shows. Release 1.2 keeps release 1.1.1's tree, and its views (run 26) give the same mean arrivals to within 1 ps.

| clock | corner | release 1.0 (ns) | release 1.1 (ns) | release 1.1.1 (ns) | 1.1.1 against 1.0 (ns) | 1.1.1 against 1.1 (ns) |
|---|---|---|---|---|---|---|
| `clk` | slow | 2.793 (3.168) | 1.982 (2.310) | 2.142 (2.487) | -0.651 (-0.681) | +0.160 (+0.177) |
| `clk` | typical | 1.820 (2.015) | 1.268 (1.436) | 1.364 (1.541) | -0.456 (-0.474) | +0.096 (+0.105) |
| `clk` | fast | 1.282 (1.380) | 0.863 (0.951) | 0.926 (1.016) | -0.356 (-0.364) | +0.063 (+0.065) |
| `cfg_clk` | slow | 0.967 (1.323) | 0.967 (1.338) | 0.986 (1.374) | +0.019 (+0.051) | +0.019 (+0.036) |
| `cfg_clk` | typical | 0.667 (0.848) | 0.653 (0.838) | 0.667 (0.860) | 0.000 (+0.012) | +0.014 (+0.022) |
| `cfg_clk` | fast | 0.491 (0.583) | 0.464 (0.558) | 0.475 (0.574) | -0.016 (-0.009) | +0.011 (+0.016) |

### Open, missed or not judged

In release 1.2 (runs 26 and 27):
- The two `signoff run --release` runs ran on run 26's databases, beside the recipe, not on the recipe's build; the recipe's `15_eco.def`, `16_release.def` and `16_release.v` equal run 26's byte for byte and its GDS equals run 26's under `strmcmp`, so they judged the same layout. Run 27's first `make signoff` from an empty `build/` (commit 6207851) stopped at the ECO's base checksum, because the clock balance stage took the SRAM clock buffers in an order that followed the size of the environment, and its `15_eco` therefore differed from release 1.1.1's; commit 940ae36 mends the order, and the stage then writes release 1.1.1's database byte for byte. Run 27's second `make signoff`, on commit 940ae36, rebuilt release 1.1.1's base and ran to its end.
- Sign-off does not time the path from the fall of `cfg_rst_n` to the fall of `cfg_in_ready`, because it runs through the asynchronous clears of two flip-flops, whose arcs the timer leaves out by default and sign-off's timing script does not enable. `scripts/reset_ready.tcl` enables those arcs and measures it on the ECO database: 3.580 ns at slow. Under the functional SDC this path would count against `cfg_in_ready`'s output budget of 9.2 ns within the reset pins' bound of one core period, which no path can meet; it is an asynchronous assertion, and the host needs only the delay itself. The integration notes give the figure, and the specification and interface say only that ready falls with the port.
- The second `RUN` delay register drives the five lanes' gates over the height of the die through one `sg13g2_buf_4` beside it, a net of about 1.3 mm. Sign-off's slack and electrical checks pass on it; the fourth trial, without the buffer, had the register's output at 363 fF against 300.
- The scan multiplexer of the early reset takes `scan_mode` over 961 um of wire, because no net of `scan_mode`'s buffer tree lies nearer. `scan_mode` is static in both modes.
- Routing let two held base nets go, the clock leaf `clknet_leaf_269_clk_regs` and `_054635_`, because the detailed router could not keep its spacing to them; they count among the base nets that the ECO routed, and the clock report is unchanged.
- The bench does not start BIST next to a chirp start, so the rule that a commit takes the `RUN` that a BIST start clears from the same cycle as the rest of `CTRL` is stated from the RTL and not tested. The commit sweep finds the cut between its two outcomes where the interface puts it (a write carried out in cycle t + 1 acts at chirp t, one in cycle t + 2 at the next), read with a probe during the bench's development and not in the bench, which can't see the parser's cycle from the ports.
- With `+verilator+rand+reset+2` and seeds of 4 and above, the frame-walk assertion in `rtl/drfm.sv` fires at 4 ns, before the reset has acted, on the base as on the patched design. Sign-off's runs use other starts and pass.
- The model sets `DAC_CLIP` again only for clips that it puts out itself; a clip between a clearing write's dispatch and its effect, with clipping stopping right after, would read 1 in the model and may read 0 in the block. No run makes that case. The clip-wins check relies on the parser taking a read in the cycle after a write; the interface leaves that order free.
- `test=backpressure` holds the responses once more and queues a malformed packet with a body behind them, twice (a header with three body words, and a table load whose length doesn't match its mask, with one), then checks that each sets `STATUS.PACKET_ERROR`. Queued words reach the parser in consecutive core cycles, so each body's last word comes with no idle cycle before it; at the host's pace there always is one. With the parser's drop condition inverted (`rtl/drfm_packet_parser.sv`, the `DROP_WORDS` branch of the packet error), the case fails on both packets and every earlier case passes. The case came after run 27: it runs on the RTL in CI, on the base and on the patched copy, but release 1.2's gate-level runs on the synthesized and final netlists did not include it.
- Sign-off's mutant check on the patched design leaves the two survivors on the BIST fail bits that the base has, and `scripts/bist_fault.py` kills both. The first draw on the mended RTL left one survivor in the new logic, the early reset's scan multiplexer, which `test=scan_reset` now catches.

In release 1.1.1:
- The clock balance stage of releases 1.1 and 1.1.1 (commits 332130c and b07292f) takes the SRAM clock buffers in the order of their handles, which follows the size of the environment, so a rebuild from those commits gives their databases only in an environment that gives the order of runs 21 and 23; from commit 940ae36 on the stage takes them by name and writes that database in any environment (run 27).
- The ECO's one clock edit is a leaf buffer that its first round sized up for its clock slew, an electrical repair; it made no balancing edit and no SRAM clock edit.
- The last ECO round lowers setup from +0.250 to +0.166 ns, against the aim that no ECO round worsens setup; setup stays met. The loss lies on one net, `_058232_`, which runs 904 um (842 of them on Metal3 along y = 702 um) from an `sg13g2_a21oi_2` at x = 1,064 um to the input register `u_input_stage.sample_word[6]` at x = 224 um without a buffer. The round gives the register beside it, `sample_word[5]`, a driver-side buffer (its edge was 1.27 ns at 0.200 ns of slack), and that register's net, until then on Metal5, is routed again on Metal3 next to `_058232_` for about 560 um. `_058232_` keeps its route but gains 0.053 pF of coupling (0.218 against 0.165 pF), and its transition at the register grows from 1.08 to 1.42 ns at slow (limit 2.5). Buffering nets of this length at placement, or keeping a repaired net off its neighbours' tracks, would close it; neither was tried. The earlier rounds leave +0.250 ns each (13_eco +0.2505, 14_eco +0.2504 ns, each on its own extraction at slow, run 22's databases). Run 22's record gave +0.185 ns after the second round: that is the last round's reading of 14_eco, which takes every capacitance 2% high.
- The clock group is 3.3 mW above release 1.1's (20.9 against 17.6 mW), within the aim of 25 mW: the balance stage, now shown the spread that the routed tree has, gives early leaf groups 1,602 delay buffers (4.0 mW by `scripts/clock_power.tcl`), where release 1.1's gave none and its ECO 515. Shortening the late branches (under `clknet_2_3_0` to `clknet_6_56_0` and `clknet_2_2_0` to `clknet_6_33_0`) would need fewer; not tried.
- The insertion delay of `clk` is 0.18 ns later at slow than release 1.1's (table above).
- The corrected capacitance is one value per layer, fitted on this block's own extraction; since coupling varies from net to net, the estimate reads the mean arrival about 0.2 ns late at slow.
- The global route stage keeps the rebuffer chains that its setup repair strings, because removing them there crashes the router; the later stages end with setup met.

In release 1.1 alone (closed in 1.1.1):
- One SRAM clock lay outside its lead window at both corners (channel 4's scenario table, 11 ps late at slow and 43 ps at fast): the ECO moved its branch while it lay inside both windows, took the move back a round later, and in that round hung SRAM 7's branch on the same tap net, whose edge then came 0.135 ns later (run 21's record).
- The ECO still made clock edits: 15 leaf nets moved up the tree, 515 leaf delay buffers, four SRAM branch moves (one taken back) and three SRAM delay buffers (run 20's record), because the routed tree spread wider than global route showed (0.761 against 0.524 ns at slow).

In every release:
- Sign-off's equivalence check of the final netlist against the RTL leaves some register next states to 64 random runs of 20,000 cycles, not to a proof, all of them bits of multiplier products that the SAT solver did not decide in its time. Release 1.1.1 has 11 of its 19,870 compare points so: `mixed_q[12]` of channel 2's mixer, `mixed_i[10]`, `mixed_i[12]` and `mixed_q[11]` of channel 3's, `mixed_i[10]`, `mixed_i[12]`, `mixed_q[13]`, `mixed_q[14]` and `mixed_q[15]` of channel 4's, and `product_i_low[20]` and `product_phase_low[20]` of the input stage. Release 1.1 had seven: `mixed_q[10]` of channel 2's mixer, `mixed_i[10]`, `mixed_i[12]` and `mixed_q[10]` of channel 3's, `mixed_q[10]` of channel 4's, and `product_i_low[20]` and `product_phase_low[20]` of the input stage. A proof of those cones alone, given more time, or a word-level proof of the multipliers against their gate-level mapping would close it.
- The kit's extra DRC rules are not run (sign-off allows that for a block over 10,000 cells; on this die they ran past 80 minutes in run 06). Layer density is not checked (sign-off's DRC notes it), and the SRAMs are black boxes to DRC and LVS.
- Current density and the drop at the slow corner are not judged.
- The SRAMs are timed on the kit's slow, typical and fast Liberty views. Power, theirs included, is judged at the typical corner only, and the SRAMs' share rests on their Liberty power tables, not on a simulation of the macro.
- Sign-off's mutant check counts two survivors on the BIST fail bits; sign-off's bench may not reach inside the design, and `scripts/bist_fault.py`, which plants a memory fault from the bench, kills both.

In release 1.0 alone: the ECO's second round made setup 0.011 ns worse than its input (+0.078 to +0.067 ns, still met), against the aim that no ECO round worsens setup.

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

It runs `signoff run signoff/drfm.toml --only lock,design,bench,coverage,mutants`, the same design and bench checks of release 1.2's patched copy (`signoff/drfm_eco.toml`), the flow from synthesis through detailed placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, and the floorplan check (`scripts/check_floorplan.tcl`). It ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the scripted ECO (three rounds of one recipe, each on its input's extraction) and the hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, and an SDC for each mode that stands alone), then the ECO of release 1.2 and its views, with the base's whole `signoff run` beside them, and last the ECO's whole `signoff run`, the floorplan and clock reports and the project's own scripts on the ECO database. The own scripts (`make own-checks` on the base, `make eco-own-checks` on the ECO with the patched copy's bench and `eco/rerouted.py`) are: scan flush and chain order, four-state reset check, BIST with a planted memory fault on the RTL and the final netlist, power of three workloads by group and IR drop with maps, which need matplotlib and NumPy from `scripts/requirements.txt`, the earliest output changes, and antennas under a stricter reading of the kit's deck. `scripts/clock_power.tcl` breaks the clock group's power down by tree level, leaf and upper nets, delay buffers, gates, SRAM branches and the `cfg_clk` tree, on a routed database or, as a pre-route estimate, on global-route parasitics (`CLOCK_POWER_WIRES=global_routing`). The stages can also be run one by one (`make synth`, `place`, `cts`, `route`, `final`, `eco`, `views`). Each stage writes its database under `build/flow` and runs again only when the content of one of its inputs changed.

## Tools

The project needs the machine's `signoff` command, `patch` (the sign-off, version 1.6d), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with OpenROAD-flow-scripts' IHP platform files in `$FLOW_HOME`. Only what `signoff` passes is signed off.
