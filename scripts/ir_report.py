#!/usr/bin/env python3
# Static IR drop at 1.25 times the virus power, fed as sign-off feeds it, and drop maps of the virus and chirp workload
import argparse
import csv
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "own"))
import netsim  # noqa: E402

SCOPE = "power_dump_tb/tb/dut"
SUPPLY_V = 1.2
TAPS = 5


def worst_drop(path, net):
    """Worst drop on a rail in volts, and every pin's (x, y, drop)."""
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = SUPPLY_V - volts if net == "VDD" else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    return max(drop for _, _, drop in points), points


def draw_map(path, title, rails, core, macros, sources, pins, scale):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    import numpy as np
    from matplotlib.patches import Rectangle

    figure, axes = plt.subplots(len(rails), 1, figsize=(11, 7.5 * len(rails)))
    for axis, (net, points) in zip(np.atleast_1d(axes), rails.items()):
        # worst pin in each 20 um bin
        step = 20.0
        columns = int((core[2] - core[0]) / step) + 1
        rows = int((core[3] - core[1]) / step) + 1
        grid = np.full((rows, columns), np.nan)
        for x, y, drop in points:
            column = min(max(int((x - core[0]) / step), 0), columns - 1)
            row = min(max(int((y - core[1]) / step), 0), rows - 1)
            value = drop * 1e3 * scale
            if np.isnan(grid[row, column]) or value > grid[row, column]:
                grid[row, column] = value
        image = axis.imshow(grid, origin="lower", extent=(core[0], core[2], core[1], core[3]),
                            cmap="inferno", interpolation="nearest")
        figure.colorbar(image, ax=axis, label="drop (mV)" if net == "VDD" else "bounce (mV)", shrink=0.8)
        for x1, y1, x2, y2 in macros:
            axis.add_patch(Rectangle((x1, y1), x2 - x1, y2 - y1, fill=False, edgecolor="cyan", linewidth=1.0))
        feeds = [(x, y) for rail, x, y in sources if rail == net]
        if feeds:
            axis.plot([x for x, _ in feeds], [y for _, y in feeds], "c^", markersize=9, label="tap points")
        else:
            for index, (_, _, x1, y1, x2, y2) in enumerate(pin for pin in pins if pin[0] == net):
                axis.add_patch(Rectangle((x1, y1), x2 - x1, y2 - y1, fill=False, edgecolor="lime", linewidth=1.0,
                                         label="supply pins" if index == 0 else None))
        axis.set_title(f"{net}: {title}")
        axis.set_xlabel("x (um)")
        axis.set_ylabel("y (um)")
        axis.legend(loc="upper right")
    figure.tight_layout()
    figure.savefig(path, dpi=110)
    plt.close(figure)


def main():
    parser = argparse.ArgumentParser(description="Static drop at 1.25 times the virus power")
    parser.add_argument("database", nargs="?", default=netsim.newest_database())
    parser.add_argument("--config", default="signoff/drfm.toml", help="sign-off configuration; its [power] sources, if any, replace the block pins as feeds")
    parser.add_argument("--limit-mv", type=float, default=24.0,
                        help="drop limit at the scaled power (2%% of 1.2 V); a wrong limit is a bad input")
    parser.add_argument("--scale", type=float, default=1.25, help="power multiple that the limit applies to")
    parser.add_argument("--spef", help="extracted parasitics (default: DATABASE.spef if it exists, our own "
                        "extraction from stage 11 on, else estimated from placement)")
    parser.add_argument("--maps", default=netsim.OWN, help="folder of the map pictures")
    parser.add_argument("--out", help="work folder (default build/own/STAGE/ir)")
    args = parser.parse_args()
    os.chdir(netsim.ROOT)

    tally = netsim.Tally("ir report")
    for path in (args.database, args.config):
        if not os.path.exists(path):
            tally.item(False, "inputs", f"no file {path}")
            tally.finish()
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    # Feeds: the configuration's [power] sources if it gives any, else each rail's block pins
    sources = []
    for net, points in config.get("power", {}).get("sources", {}).items():
        for layer, x, y in points:
            sources.append((net, layer, float(x), float(y)))
    if sources:
        counts = {net: sum(1 for rail, *_ in sources if rail == net) for net in ("VDD", "VSS")}
        if not tally.item(counts == {"VDD": TAPS, "VSS": TAPS} and all(layer == "TopMetal1" for _, layer, _, _ in sources),
                          "sources", f"{counts['VDD']} VDD and {counts['VSS']} VSS tap points on "
                          + ",".join(sorted({layer for _, layer, _, _ in sources})) + f" from {args.config}"):
            tally.finish()
    spef, error = netsim.parasitics(args.database, args.spef)
    if error:
        tally.item(False, "parasitics", error)
        tally.finish()

    # Activity of both workloads, shared with the power comparison
    stage = netsim.stage_name(args.database)
    folder = args.out or os.path.join(netsim.OWN, stage, "ir")
    activity_folder = os.path.join(netsim.OWN, stage, "power")
    results, errors = netsim.activity(args.database, ["virus", "workload"], activity_folder)
    for error in errors:
        tally.item(False, "simulation", error)
    if errors or not results:
        tally.finish()

    # Drop of each workload at its own power
    drops = {}
    layout = {}
    for run_name in ("virus", "workload"):
        vcd, log, text = results[run_name]
        if not netsim.window(text) or not os.path.exists(vcd):
            tally.item(False, f"run {run_name}", f"no complete activity window in {log}")
            continue
        run_folder = os.path.join(folder, run_name)
        os.makedirs(run_folder, exist_ok=True)
        report = os.path.join(run_folder, "openroad.log")
        ir = {"dir": run_folder, "pin_um": 12.0, "volts": SUPPLY_V,
              "sources": " ".join(f"{net} {layer} {x} {y}" for net, layer, x, y in sources)}
        code, seconds = netsim.run_openroad_power(args.database, vcd, SCOPE, report, spef,
                                                  netsim.has_clock_tree(args.database), ir)
        text = open(report).read() if os.path.exists(report) else ""
        rows = netsim.parse_power(text)
        files = {net: os.path.join(run_folder, f"{net}.voltage.csv") for net in ("VDD", "VSS")}
        if code != 0 or "Total" not in rows or not all(os.path.exists(path) for path in files.values()):
            tally.item(False, f"drop {run_name}", f"OpenROAD exit {code}, power or voltage file missing, see {report}")
            continue
        pins = [(net, layer, float(x1), float(y1), float(x2), float(y2)) for net, layer, x1, y1, x2, y2 in
                re.findall(r"^IR pin (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M)]
        if not sources:
            counts = {net: sum(1 for pin in pins if pin[0] == net and pin[1] == "TopMetal1") for net in ("VDD", "VSS")}
            if not tally.item(counts == {"VDD": TAPS, "VSS": TAPS} and len(pins) == 2 * TAPS, f"pins {run_name}",
                              f"fed over {counts['VDD']} VDD and {counts['VSS']} VSS TopMetal1 pins of "
                              f"{len(pins)} supply pins in all"):
                continue
        power_mw = rows["Total"][3] * 1e3
        drops[run_name] = {"power_mw": power_mw}
        for net, path in files.items():
            drops[run_name][net] = worst_drop(path, net)
        layout = {"pins": pins, "core": [float(v) for v in re.search(r"^IR core (.*)$", text, re.M).group(1).split()],
                  "macros": [[float(v) for v in line.split()] for line in re.findall(r"^IR macro (.*)$", text, re.M)]}
        print(f"note: {run_name} at {power_mw:.2f} mW, worst VDD drop {drops[run_name]['VDD'][0] * 1e3:.2f} mV, "
              f"VSS bounce {drops[run_name]['VSS'][0] * 1e3:.2f} mV ({seconds:.0f} s)", flush=True)

    # Virus at 1.25 times; static drop is linear in current
    if "virus" in drops:
        virus = drops["virus"]
        for net in ("VDD", "VSS"):
            drop_mv = virus[net][0] * 1e3
            scaled_mv = drop_mv * args.scale
            tally.item(scaled_mv <= args.limit_mv, f"{net} virus",
                       f"{drop_mv:.2f} mV ({drop_mv / (SUPPLY_V * 10):.2f}%) at {virus['power_mw']:.2f} mW, "
                       f"{scaled_mv:.2f} mV ({scaled_mv / (SUPPLY_V * 10):.2f}%) at {args.scale:g} times, "
                       f"limit {args.limit_mv:g} mV")
    else:
        tally.item(False, "virus", "no drop figure for the virus")
    if "workload" in drops:
        workload = drops["workload"]
        tally.item(True, "workload", f"{workload['power_mw']:.2f} mW: VDD {workload['VDD'][0] * 1e3:.2f} mV, "
                   f"VSS {workload['VSS'][0] * 1e3:.2f} mV (for the map; not held to a limit)")

    # Maps
    for run_name, picture in (("virus", "ir_virus.png"), ("workload", "ir_workload.png")):
        if run_name not in drops:
            tally.item(False, f"map {run_name}", "no drop figures to draw")
            continue
        path = os.path.join(args.maps, picture)
        try:
            draw_map(path, f"static drop, {run_name} run at {drops[run_name]['power_mw']:.1f} mW, typical corner",
                     {net: drops[run_name][net][1] for net in ("VDD", "VSS")}, layout["core"], layout["macros"],
                     [(net, x, y) for net, _, x, y in sources], layout["pins"], 1.0)
            tally.item(os.path.exists(path), f"map {run_name}", path)
        except ImportError as error:
            tally.item(False, f"map {run_name}", f"{error}; install scripts/requirements.txt")
    print("note: " + ("parasitics from " + spef if spef else "parasitics estimated from placement")
          + "; SRAM current comes from the kit's typical Liberty alone, so the drop near the macros is an estimate")
    tally.finish()


if __name__ == "__main__":
    main()
