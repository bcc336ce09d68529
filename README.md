# Chemnitz-DRFM

Chemnitz-DRFM is the echo generator of a 77 GHz radar target simulator, built in IHP SG13G2 for a 120 MHz core clock. It takes the radar's chirp as complex baseband samples from the ADC interface, makes five delayed, frequency-shifted and scaled echoes of it, each from its own scenario table that changes at every chirp start, and sends their saturated sum to the DAC interface, one sample per cycle. Each channel holds its delay line in a two-port 512 x 32 SRAM and its scenario table in a single-port 256 x 64 SRAM, so the block has ten SRAMs and about 67,000 cells. Configuration arrives as packets on a 32-bit valid/ready stream on its own 60 MHz clock.

![Layout of the routed block](runs/layout.png)

STATUS_TABLE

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

It runs `signoff run signoff/drfm.toml --only lock,design,bench,mutants`, the flow from synthesis through detailed placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, and the floorplan check (`scripts/check_floorplan.tcl`). It ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the scripted ECO, then the whole `signoff run` and the project's own scripts. The stages can also be run one by one (`make synth`, `place`, `cts`, `route`, `final`, `eco`, `views`). Each stage writes its database under `build/flow` and runs again only when the content of one of its inputs changed.

## Tools

The project needs the machine's `signoff` command (the sign-off, version 1.6d), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with OpenROAD-flow-scripts' IHP platform files in `$FLOW_HOME`. Only what `signoff` passes is signed off.
