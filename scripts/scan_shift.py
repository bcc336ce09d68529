#!/usr/bin/env python3
# Scan flush of every stitched chain in the netlist of a database, against the database's chain order
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "own"))
import netsim  # noqa: E402

PLANNED = {chain: "clk" for chain in range(8)} | {8: "cfg_clk"}
PATTERN_BITS = 40


def pattern(chain, n):
    if n < 32:
        return 1 - n % 2
    if n < PATTERN_BITS:
        marker = 0xE0 | chain
        return (marker >> (PATTERN_BITS - 1 - n)) & 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a stitched netlist")
    parser.add_argument("database", nargs="?", default=netsim.newest_database())
    parser.add_argument("--edit", help="Tcl file that edits the netlist after the chains are traced "
                        "(bad input, for example tests/cases/scan_chain_cut.tcl)")
    parser.add_argument("--out", help="work folder (default build/own/STAGE/scan)")
    args = parser.parse_args()
    os.chdir(netsim.ROOT)

    tally = netsim.Tally("scan shift")
    stage = netsim.stage_name(args.database)
    folder = args.out or os.path.join(netsim.OWN, stage, "scan" + ("_edited" if args.edit else ""))
    if not os.path.exists(args.database):
        tally.item(False, "inputs", f"no database {args.database}")
        tally.finish()
    if args.edit and not os.path.exists(args.edit):
        tally.item(False, "inputs", f"no edit file {args.edit}")
        tally.finish()

    # Netlist and chain order
    error = netsim.export(args.database, folder, os.path.abspath(args.edit) if args.edit else None)
    if error:
        tally.item(False, "export", error)
        tally.finish()
    chains = {}
    with open(os.path.join(folder, "chains.txt")) as handle:
        for line in handle:
            fields = line.split()
            chains[int(fields[0])] = {"clock": fields[1], "length": int(fields[2]), "reaches": fields[3] == "1"}
    with open(os.path.join(folder, "netlist.v")) as handle:
        scan_flops = len(re.findall(r"^\s*sg13g2_sdfrbpq_\d+\s", handle.read(), re.M))
    on_chain = sum(chain["length"] for chain in chains.values())
    planned = all(chains.get(index, {}).get("clock") == clock for index, clock in PLANNED.items())
    tally.item(len(chains) == 9 and planned and all(chain["reaches"] for chain in chains.values()), "database",
               f"{len(chains)} chains traced from scan_in to scan_out, clocks "
               + " ".join(f"{index}:{chain['clock']}" for index, chain in sorted(chains.items()))
               + ("" if all(chain["reaches"] for chain in chains.values()) else ", some do not reach scan_out"))
    tally.item(on_chain == scan_flops and scan_flops > 0, "coverage",
               f"{on_chain} of {scan_flops} scan flops of the netlist on a chain")

    # Simulation
    sources = ["scripts/own/scan_shift_tb.sv", os.path.join(folder, "netlist.v"), netsim.liberty_cells(),
               "scripts/own/sg13g2_slgcp_1.v"] + netsim.sram_models()
    binary, seconds = netsim.verilator_build("scan_shift_tb", sources, os.path.join(folder, "verilator"))
    if not binary:
        tally.item(False, "build", f"Verilator build failed after {seconds:.0f} s:\n"
                   + netsim.tail(os.path.join(folder, "verilator", "build.log")))
        tally.finish()
    longest = max(chain["length"] for chain in chains.values())
    edges = longest + PATTERN_BITS + 16
    log = os.path.join(folder, "shift.log")
    code, seconds = netsim.run([binary, f"+edges={edges}", "+verilator+rand+reset+2", "+verilator+seed+11"],
                               log, 600)
    observed = {}
    with open(log) as handle:
        text = handle.read()
    for match in re.finditer(r"^SHIFT (\d+) ([01xz]{9})$", text, re.M):
        observed[int(match.group(1))] = match.group(2)[::-1]
    if code != 0 or "SHIFT END" not in text or len(observed) != edges:
        tally.item(False, "simulation", f"exit {code}, {len(observed)} of {edges} edges printed, see {log}")
        tally.finish()

    # scan_out after n edges must equal the bit shifted in at edge n - L + 1, for every n from L on
    for index, chain in sorted(chains.items()):
        length = chain["length"]
        stream = [observed[n][index] for n in range(1, edges + 1)]
        expected = [str(pattern(index, n)) for n in range(edges)]
        window = "".join(expected[:PATTERN_BITS])
        found = "".join(stream).find(window)
        seen = "never" if found < 0 else f"after {found + 1} edges"
        wrong = [n for n in range(length, edges + 1) if stream[n - 1] != expected[n - length]]
        tally.item(found + 1 == length and not wrong, f"chain {index}",
                   f"{chain['clock']}, {length} flops in the database, pattern seen {seen}"
                   + (f", {len(wrong)} bits differ from edge {wrong[0]}" if wrong else ""))
    tally.finish()


if __name__ == "__main__":
    main()
