#!/usr/bin/env python3
# Four-state reset check of the netlist in Icarus: no unknown control output or DAC bit after both resets
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "own"))
import netsim  # noqa: E402

OUTPUTS = ["cfg_in_ready", "cfg_out_valid", "dac_valid", "dac_i", "dac_q"]


def main():
    parser = argparse.ArgumentParser(description="Unknown outputs after both resets, all flops starting at X")
    parser.add_argument("netlist", nargs="?", default=netsim.newest_database(),
                        help="database (.odb) or netlist (.v) of drfm")
    parser.add_argument("--cycles", type=int, default=400, help="core cycles checked after the resets")
    parser.add_argument("--inject", help="Verilog lines added inside the testbench "
                        "(bad input, for example tests/cases/reset_x_force.v)")
    parser.add_argument("--kit-models", action="store_true",
                        help="the kit's cell models in place of the cells read from Liberty")
    parser.add_argument("--out", help="work folder (default build/own/STAGE/reset_x)")
    args = parser.parse_args()
    os.chdir(netsim.ROOT)

    tally = netsim.Tally("reset x check")
    stage = netsim.stage_name(args.netlist)
    folder = os.path.abspath(args.out) if args.out else \
        os.path.join(netsim.OWN, stage, "reset_x" + ("_injected" if args.inject else ""))
    if args.out:
        netsim.OWN = os.path.dirname(folder)
    for path in [args.netlist] + ([args.inject] if args.inject else []):
        if not os.path.exists(path):
            tally.item(False, "inputs", f"no file {path}")
            tally.finish()

    # Netlist
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, "netlist.v")
    error = netsim.netlist_into(args.netlist, folder)
    if error:
        tally.item(False, "export", error)
        tally.finish()

    # Icarus; the cells from Liberty keep the flops free of races behind a clock tree
    if args.kit_models:
        cells = [os.path.join(netsim.STDCELL_VERILOG, "sg13g2_stdcell.v"),
                 os.path.join(netsim.STDCELL_VERILOG, "sg13g2_udp.v")]
    else:
        cells = [netsim.liberty_cells(), os.path.join(netsim.OWN_MODELS, "sg13g2_slgcp_1.v")]
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", os.path.join(folder, "sim"), "-s", "reset_x_tb"]
    if args.inject:
        command.append(f'-DINJECT="{os.path.abspath(args.inject)}"')
    command += [os.path.join(netsim.OWN_MODELS, "reset_x_tb.sv"), netlist] + cells + netsim.sram_models()
    code, seconds = netsim.run(command, os.path.join(folder, "compile.log"), 1800)
    if code != 0:
        tally.item(False, "compile", f"iverilog exit {code}:\n" + netsim.tail(os.path.join(folder, "compile.log")))
        tally.finish()
    log = os.path.join(folder, "sim.log")
    code, seconds = netsim.run(["vvp", "-n", os.path.join(folder, "sim"), f"+cycles={args.cycles}"], log, 1800)
    with open(log) as handle:
        text = handle.read()
    if code != 0 or "RESETX END" not in text:
        tally.item(False, "simulation", f"vvp exit {code} after {seconds:.0f} s, no end line, see {log}")
        tally.finish()

    released = re.search(r"^RESETX released both resets by ([\d.]+) ns", text, re.M)
    start = re.search(r"^RESETX start_unknown (\d+)", text, re.M)
    tally.item(bool(start) and int(start.group(1)) > 0, "start state",
               f"DAC outputs unknown before the resets act ({start.group(1) if start else 'no line'} of 3 groups)")
    for name in OUTPUTS:
        match = re.search(rf"^RESETX {name} (\d+) (\d+) ([\d.]+)$", text, re.M)
        if not match:
            tally.item(False, name, "no result line")
            continue
        samples, unknown, first = int(match.group(1)), int(match.group(2)), float(match.group(3))
        tally.item(samples > 0 and unknown == 0, name,
                   f"{unknown} of {samples} samples unknown after {released.group(1) if released else '?'} ns"
                   + (f", first at {first:.1f} ns" if unknown else ""))
    tally.finish()


if __name__ == "__main__":
    main()
