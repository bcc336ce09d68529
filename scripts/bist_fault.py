#!/usr/bin/env python3
# Memory fault run of the bench on the RTL or a netlist: BIST must flag exactly the SRAM with the stuck cell
import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "own"))
import netsim  # noqa: E402

PROBE = "tb/drfm_fault_probe.sv"
SETTINGS = ["+verilator+seed+1", "+period_ns=8.333"]
# Netlists start from random register values, as the gate-level runs do. The RTL starts from zero,
# as sign-off's bench does: its port collision assertion is not held off before the first reset.
NETLIST_SETTINGS = ["+verilator+rand+reset+2"]

# name, plusargs, error line that a bad input must raise (None for a run that must pass)
RUNS = [
    ("bist_fault", ["+test=bist_fault"], None),
    ("bist", ["+test=bist"], None),
    ("removed", ["+test=bist_fault", "+fault=delay4", "+plant=none"],
     "delay4: BIST_STATUS 00000002, expected 00001006"),
    ("moved", ["+test=bist_fault", "+fault=table2", "+plant=table1"],
     "table2: BIST_STATUS 00020006, expected 00040006"),
]


def main():
    parser = argparse.ArgumentParser(description="Stuck SRAM cells against the BIST fail bits, on a netlist")
    parser.add_argument("netlist", nargs="?", default=netsim.newest_database(),
                        help="database (.odb) or netlist (.v) of drfm, or 'rtl' for the design's sources")
    parser.add_argument("--out", help="work folder (default build/own/STAGE/bist_fault)")
    args = parser.parse_args()
    os.chdir(netsim.ROOT)

    tally = netsim.Tally("bist fault")
    rtl = args.netlist == "rtl"
    stage = "rtl" if rtl else netsim.stage_name(args.netlist)
    folder = os.path.abspath(args.out or os.path.join(netsim.OWN, stage, "bist_fault"))
    if args.out:
        netsim.OWN = os.path.dirname(folder)
    if not rtl and not os.path.exists(args.netlist):
        tally.item(False, "inputs", f"no file {args.netlist}")
        tally.finish()
    os.makedirs(folder, exist_ok=True)

    # The design: its RTL as the bench list gives it, or the netlist with cells from Liberty
    if rtl:
        with open(netsim.DESIGN) as handle:
            design = json.load(handle)["files"]
        sources = netsim.BENCH + [PROBE] + design + [os.path.join(netsim.OWN_MODELS, "sg13g2_slgcp_1.v")] \
            + netsim.sram_models()
    else:
        netlist = os.path.join(folder, "netlist.v")
        error = netsim.netlist_into(args.netlist, folder)
        if error:
            tally.item(False, "export", error)
            tally.finish()
        with open(netlist) as handle:
            macros = len(re.findall(r"^\s*RM_IHPSG13_\w+\s", handle.read(), re.M))
        if not tally.item(macros == 10, "netlist", f"{macros} SRAM macros in {args.netlist}"):
            tally.finish()
        sources = netsim.BENCH + [PROBE, netlist, netsim.liberty_cells(),
                                  os.path.join(netsim.OWN_MODELS, "sg13g2_slgcp_1.v")] + netsim.sram_models()

    # Bench, rebuilt only when a source changes
    stamp = netsim.file_hash(sources)
    stamp_file = os.path.join(folder, "build.stamp")
    build = os.path.join(folder, "verilator")
    binary = os.path.join(build, "Vdrfm_tb")
    previous = open(stamp_file).read().strip() if os.path.exists(stamp_file) else ""
    if previous != stamp or not os.path.exists(binary):
        if os.path.exists(stamp_file):
            os.remove(stamp_file)
        binary, seconds = netsim.verilator_build("drfm_tb", sources, build)
        if not binary:
            tally.item(False, "build", f"Verilator build failed after {seconds:.0f} s:\n"
                       + netsim.tail(os.path.join(build, "build.log")))
            tally.finish()
        print(f"note: Verilator build of the bench on the {stage} design took {seconds:.0f} s", flush=True)
        with open(stamp_file, "w") as handle:
            handle.write(stamp + "\n")

    # Runs, one thread each
    pending = {}
    for name, plusargs, _ in RUNS:
        log = os.path.join(folder, name + ".log")
        handle = open(log, "w")
        command = [binary] + plusargs + SETTINGS + ([] if rtl else NETLIST_SETTINGS)
        handle.write(" ".join(command) + "\n")
        handle.flush()
        pending[name] = (subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=netsim.ROOT),
                         handle, time.time())
    seconds = {}
    while pending:
        time.sleep(0.5)
        for name, (process, handle, start) in list(pending.items()):
            if process.poll() is None and time.time() - start < 3600:
                continue
            if process.poll() is None:
                process.kill()
                process.wait()
                handle.write("\ntimed out after 3600 s\n")
            handle.close()
            seconds[name] = time.time() - start
            del pending[name]

    for name, plusargs, error_line in RUNS:
        log = os.path.join(folder, name + ".log")
        with open(log) as handle:
            text = handle.read()
        verdict = re.search(r"^BENCH (PASS|FAIL)$", text, re.M)
        errors = re.findall(r"^ERROR.*$", text, re.M)
        results = len(re.findall(r"BIST_STATUS \w+ as expected", text))
        took = (f"{results} BIST results as expected, " if results else "") + f"{seconds[name]:.0f} s"
        if not verdict:
            tally.item(False, name, f"no BENCH line after {took}, see {log}")
        elif error_line is None:
            tally.item(verdict.group(1) == "PASS", name,
                       f"BENCH {verdict.group(1)}, {len(errors)} errors, {took}"
                       + (f": {errors[0]}" if errors else ""))
        else:
            caught = any(error_line in line for line in errors)
            tally.item(verdict.group(1) == "FAIL" and caught, name,
                       f"bad input {' '.join(plusargs[1:])}: BENCH {verdict.group(1)}, "
                       + ("the expected error seen" if caught else f"no '{error_line}'") + f", {took}")
    tally.finish()


if __name__ == "__main__":
    main()
