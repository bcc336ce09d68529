#!/usr/bin/env python3
# Gate-level power of the virus, chirp workload and BIST runs at the typical corner, by group; the virus must draw most
import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "own"))
import netsim  # noqa: E402

SCOPE = "power_dump_tb/tb/dut"
CHANNELS = 5
SRAM_LIBERTY = os.path.join(netsim.PDK, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")

GROUPS = ["clock tree", "SRAM delay lines", "SRAM scenario tables"] \
    + [f"channel {index} datapath" for index in range(CHANNELS)] \
    + ["channel control", "input stage", "output sum", "configuration", "BIST", "top level and ports"]
PREFIXES = [(f"g_channel[{index}].u_channel.", f"channel {index} datapath") for index in range(CHANNELS)] + [
    ("u_chirp_tree.", "channel control"), ("u_input_stage.", "input stage"), ("u_output_sum.", "output sum"),
    ("u_config.", "configuration"), ("u_bist.", "BIST")]


def output_pins():
    """Output pin names of every cell in the typical Liberty files, buses by their base name."""
    outputs = collections.defaultdict(set)
    files = [netsim.TYPICAL_LIBERTY] + [os.path.join(SRAM_LIBERTY, name + "_typ_1p20V_25C.lib") for name in netsim.SRAMS]
    for path in files:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?(\w+)', line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    """Instances of a flat netlist as {name: (cell, {pin: net})}, names without escapes."""
    text = open(path).read()
    instances = {}
    statement = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*([^\s()]*)\s*\)")
    for match in statement.finditer(text):
        pins = {pin: net.replace("\\", "") for pin, net in connection.findall(match.group(3)) if net}
        instances[match.group(2).replace("\\", "")] = (match.group(1), pins)
    return instances


def prefix_group(name):
    for prefix, group in PREFIXES:
        if name.startswith(prefix):
            return group
    return None


def assign_groups(instances, clock_cells):
    """Group of every instance. Cells that synthesis or the flow named without hierarchy take the
    group of the named cells they feed, nearest first, or failing that of the cells feeding them."""
    outputs = output_pins()
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if base in outputs.get(cell, ()):
                drivers[net] = name
            else:
                loads[net].append(name)

    # seeds: hierarchical names, or the hierarchical net a cell drives
    label = {}
    for name, (cell, pins) in instances.items():
        group = prefix_group(name)
        if group is None:
            for pin, net in pins.items():
                if drivers.get(net) == name and prefix_group(net):
                    group = prefix_group(net)
                    break
        if group:
            label[name] = group

    # backward through the fan-in cones, breadth first
    frontier = [name for name in label if name not in clock_cells]
    while frontier:
        following = []
        for name in frontier:
            for net in instances[name][1].values():
                source = drivers.get(net)
                if source and source not in label and source not in clock_cells:
                    label[source] = label[name]
                    following.append(source)
        frontier = following

    # forward for what feeds only ports
    frontier = [name for name in label if name not in clock_cells]
    while frontier:
        following = []
        for name in frontier:
            for pin, net in instances[name][1].items():
                if drivers.get(net) != name:
                    continue
                for sink in loads[net]:
                    if sink not in label and sink not in clock_cells:
                        label[sink] = label[name]
                        following.append(sink)
        frontier = following

    groups = {}
    for name, (cell, _) in instances.items():
        if name in clock_cells:
            groups[name] = "clock tree"
        elif cell.startswith("RM_IHPSG13_2P"):
            groups[name] = "SRAM delay lines"
        elif cell.startswith("RM_IHPSG13_1P"):
            groups[name] = "SRAM scenario tables"
        else:
            groups[name] = label.get(name, "top level and ports")
    return groups


def read_instances(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[row["instance"]] = (row["cell"], row["clock"] == "1", float(row["total_w"]))
    return rows


def write_table(path, runs, tables, groups, figures):
    virus, workload, bist = runs
    totals = {run: {group: 0.0 for group in GROUPS} for run in runs}
    counts = collections.Counter()
    for run in runs:
        for name, (_, _, watts) in tables[run].items():
            totals[run][groups.get(name, "top level and ports")] += watts
    for name in tables[virus]:
        counts[groups.get(name, "top level and ports")] += 1
    lines = ["# Power by group, typical corner (1.2 V, 25 C)", "",
             f"| Group | Cells | {virus} (mW) | {workload} (mW) | {bist} (mW) | {virus} - {workload} (mW) |",
             "|---|---:|---:|---:|---:|---:|"]
    for group in GROUPS:
        mark = " (estimate)" if group.startswith("SRAM") else ""
        values = [totals[run][group] * 1e3 for run in runs]
        lines.append(f"| {group}{mark} | {counts[group]} | {values[0]:.2f} | {values[1]:.2f} | {values[2]:.2f} | "
                     f"{values[0] - values[1]:+.2f} |")
    sums = [sum(totals[run].values()) * 1e3 for run in runs]
    reported = [figures[run]["Total"][3] * 1e3 for run in runs]
    lines.append(f"| **total** | {sum(counts.values())} | **{sums[0]:.2f}** | **{sums[1]:.2f}** | **{sums[2]:.2f}** | "
                 f"**{sums[0] - sums[1]:+.2f}** |")
    lines += ["", f"report_power totals: {virus} {reported[0]:.2f} mW, {workload} {reported[1]:.2f} mW, "
              f"{bist} {reported[2]:.2f} mW.",
              f"The {virus} run draws {reported[0] - reported[1]:.2f} mW ({100 * (reported[0] / reported[1] - 1):.1f}%) "
              f"more than the {workload} run and {reported[0] - reported[2]:.2f} mW "
              f"({100 * (reported[0] / reported[2] - 1):.1f}%) more than the {bist} run.", "",
              "SRAM rows rest on the power tables of the macros' typical Liberty views and are estimates.",
              "Channel rows hold the whole channel (mixer, oscillator, gain, delay and table control, "
              "channel control) less its SRAMs and clock cells. Channel control is the chirp tree with "
              "the table arbiter. Cells without a hierarchical name take the group of the registers they feed.", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return totals, counts


def main():
    parser = argparse.ArgumentParser(description="Power of three workloads on the netlist of a database, by group")
    parser.add_argument("database", nargs="?", default=netsim.newest_database())
    parser.add_argument("--spef", help="extracted parasitics (default: DATABASE.spef if it exists, else our own "
                        "extraction into the work folder from stage 11 on, else estimated from placement)")
    parser.add_argument("--runs", default="virus,workload,bist",
                        help="bench runs in the order virus, workload, BIST; swapping them is a bad input")
    parser.add_argument("--reuse-activity", action="store_true",
                        help="take the VCDs already in the activity folder without checking netlist or bench")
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
    folder = args.out or os.path.join(netsim.OWN, netsim.stage_name(args.database), "power")
    spef, error = netsim.parasitics(args.database, args.spef, folder if args.out else None)
    if error:
        tally.item(False, "parasitics", error)
        tally.finish()

    # Activity
    results, errors = netsim.activity(args.database, runs, folder, reuse=args.reuse_activity)
    for error in errors:
        tally.item(False, "simulation", error)
    if not results:
        tally.finish()

    # Power of each window
    figures = {}
    tables = {}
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
        instances = os.path.join(folder, run_name + "_instances.tsv")
        if os.path.exists(instances):
            os.remove(instances)
        code, seconds = netsim.run_openroad_power(args.database, vcd, SCOPE, report, spef,
                                                  netsim.has_clock_tree(args.database), instances=instances)
        text = open(report).read() if os.path.exists(report) else ""
        rows = netsim.parse_power(text)
        if code != 0 or "Total" not in rows or "Clock" not in rows or not os.path.exists(instances):
            tally.item(False, f"power {run_name}", f"OpenROAD exit {code}, report section or instance table "
                       f"missing, see {report}")
            continue
        coverage = netsim.annotation(text)
        if not tally.item(coverage is not None and coverage[0] >= 0.95 * coverage[1], f"activity {run_name}",
                          "no annotation summary" if coverage is None else
                          f"{coverage[0]} of {coverage[1]} pins ({100.0 * coverage[0] / max(coverage[1], 1):.1f}%) "
                          "take their activity from the VCD"):
            continue
        figures[run_name] = rows
        tables[run_name] = read_instances(instances)
        internal, switching, leakage, total = rows["Total"]
        tally.item(total > 0, f"power {run_name}",
                   f"total {total * 1e3:.2f} mW: internal {internal * 1e3:.2f}, switching {switching * 1e3:.2f}, "
                   f"leakage {leakage * 1e3:.3f}, clock {rows['Clock'][3] * 1e3:.2f}, "
                   f"macros {rows.get('Macro', (0, 0, 0, 0))[3] * 1e3:.2f} mW ({seconds:.0f} s)")

    # By group
    virus, workload, bist = runs
    if all(name in tables for name in runs):
        instances = read_netlist(os.path.join(folder, "netlist.v"))
        clock_cells = {name for name, (_, clock, _) in tables[virus].items() if clock}
        groups = assign_groups(instances, clock_cells)
        path = os.path.join(folder, "power_groups.md")
        totals, counts = write_table(path, runs, tables, groups, figures)
        missing = [name for name in tables[virus] if name not in instances]
        closure = max(abs(sum(tables[run][name][2] for name in tables[run]) - figures[run]["Total"][3])
                      for run in runs)
        tally.item(not missing and closure < 1e-4 * figures[virus]["Total"][3], "groups",
                   f"{path}: {len(tables[virus])} drawing cells in {len(GROUPS)} groups, "
                   f"{counts['top level and ports']} left at the top level, "
                   + (f"{len(missing)} not in the netlist (first {missing[0]}), " if missing else "")
                   + f"sum within {closure * 1e6:.3f} uW of report_power")
        for group in GROUPS:
            values = "  ".join(f"{totals[run][group] * 1e3:7.2f}" for run in runs)
            print(f"note: {group:<22} {values} mW" + ("  (estimate)" if group.startswith("SRAM") else ""))

    # The virus must draw more than either other run
    if all(name in figures for name in runs):
        totals = {name: figures[name]["Total"][3] for name in runs}
        tally.item(totals[virus] > totals[workload] and totals[virus] > totals[bist], "virus highest",
                   f"{virus} {totals[virus] * 1e3:.2f} mW against {workload} {totals[workload] * 1e3:.2f} mW "
                   f"({(totals[virus] - totals[workload]) * 1e3:+.2f}) and {bist} {totals[bist] * 1e3:.2f} mW "
                   f"({(totals[virus] - totals[bist]) * 1e3:+.2f})")
    else:
        tally.item(False, "virus highest", "not every run has a power figure")
    print("note: " + ("parasitics from " + spef if spef else "parasitics estimated from placement")
          + "; SRAM power comes from the kit's typical Liberty alone, so macro figures are estimates")
    tally.finish()


if __name__ == "__main__":
    main()
