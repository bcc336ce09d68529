#!/usr/bin/env python3
# Gate-level power of the virus, chirp workload and BIST runs at the typical corner; the virus must draw most
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "own"))
import netsim  # noqa: E402

SCOPE = "power_dump_tb/tb/dut"


def main():
    parser = argparse.ArgumentParser(description="Power of three workloads on the netlist of a database")
    parser.add_argument("database", nargs="?", default=netsim.newest_database())
    parser.add_argument("--spef", help="extracted parasitics (default: DATABASE.spef if it exists, our own "
                        "extraction from stage 11 on, else estimated from placement)")
    parser.add_argument("--runs", default="virus,workload,bist",
                        help="bench runs in the order virus, workload, BIST; swapping them is a bad input")
    parser.add_argument("--out", help="work folder (default build/own/STAGE/power)")
    args = parser.parse_args()
    os.chdir(netsim.ROOT)

    tally = netsim.Tally("power compare")
    runs = args.runs.split(",")
    if len(runs) != 3 or len(set(runs)) != 3:
        tally.item(False, "inputs", f"three different runs expected, got {args.runs}")
        tally.finish()
    if not os.path.exists(args.database):
        tally.item(False, "inputs", f"no database {args.database}")
        tally.finish()
    spef, error = netsim.parasitics(args.database, args.spef)
    if error:
        tally.item(False, "parasitics", error)
        tally.finish()
    folder = args.out or os.path.join(netsim.OWN, netsim.stage_name(args.database), "power")

    # Activity
    results, errors = netsim.activity(args.database, runs, folder)
    for error in errors:
        tally.item(False, "simulation", error)
    if not results:
        tally.finish()

    # Power of each window
    figures = {}
    for run_name in runs:
        vcd, log, text = results[run_name]
        span = netsim.window(text)
        bench_errors = [line for line in text.splitlines() if line.startswith("ERROR") or "BENCH FAIL" in line]
        if not span or not os.path.exists(vcd):
            tally.item(False, f"run {run_name}", f"no complete activity window in {log}")
            continue
        # a bench error fails the run, but its window still gets a power figure
        tally.item(not bench_errors, f"run {run_name}",
                   f"window {span[0]:.0f} to {span[1]:.0f} ns ({span[2]} core cycles), "
                   + (f"bench error in the run: {bench_errors[0]}" if bench_errors else "no bench error up to its end"))
        report = os.path.join(folder, run_name + "_power.log")
        code, seconds = netsim.run_openroad_power(args.database, vcd, SCOPE, report, spef,
                                                  netsim.has_clock_tree(args.database))
        text = open(report).read() if os.path.exists(report) else ""
        rows = netsim.parse_power(text)
        if code != 0 or "Total" not in rows or "Clock" not in rows:
            tally.item(False, f"power {run_name}", f"OpenROAD exit {code}, report section missing, see {report}")
            continue
        coverage = netsim.annotation(text)
        if not tally.item(coverage is not None and coverage[0] >= 0.95 * coverage[1], f"activity {run_name}",
                          "no annotation summary" if coverage is None else
                          f"{coverage[0]} of {coverage[1]} pins ({100.0 * coverage[0] / max(coverage[1], 1):.1f}%) "
                          "take their activity from the VCD"):
            continue
        figures[run_name] = rows
        internal, switching, leakage, total = rows["Total"]
        tally.item(total > 0, f"power {run_name}",
                   f"total {total * 1e3:.2f} mW: internal {internal * 1e3:.2f}, switching {switching * 1e3:.2f}, "
                   f"leakage {leakage * 1e3:.3f}, clock {rows['Clock'][3] * 1e3:.2f}, "
                   f"macros {rows.get('Macro', (0, 0, 0, 0))[3] * 1e3:.2f} mW ({seconds:.0f} s)")

    # The virus must draw more than either other run
    virus, workload, bist = runs
    if all(name in figures for name in runs):
        totals = {name: figures[name]["Total"][3] for name in runs}
        tally.item(totals[virus] > totals[workload] and totals[virus] > totals[bist], "virus highest",
                   f"{virus} {totals[virus] * 1e3:.2f} mW against {workload} {totals[workload] * 1e3:.2f} mW "
                   f"and {bist} {totals[bist] * 1e3:.2f} mW")
    else:
        tally.item(False, "virus highest", "not every run has a power figure")
    print("note: " + ("parasitics from " + spef if spef else "parasitics estimated from placement")
          + "; SRAM power comes from the kit's typical Liberty alone, so macro figures are estimates")
    tally.finish()


if __name__ == "__main__":
    main()
