#!/usr/bin/env python3
# Static IR drop of both rails for the virus and chirp workload; writes the committed maps runs/ir_virus.png and runs/ir_workload.png
import argparse
import csv
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "own"))
import netsim  # noqa: E402

SCOPE = "power_dump_tb/tb/dut"
SUPPLY_V = 1.2
TAPS = 5
RUNS = ("virus", "workload")
# a stripe stretch longer than this without a via stack down to Metal1 counts as untied
TIE_GAP_UM = 30.0


def read_rail(path, net):
    """Every supply pin's (x, y, drop in V, instance) on a rail, from a PDNSim voltage file."""
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = SUPPLY_V - volts if net == "VDD" else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
    return points


def read_layout(text):
    numbers = lambda line: [float(value) for value in line.split()]  # noqa: E731
    layout = {
        "core": numbers(re.search(r"^IR core (.*)$", text, re.M).group(1)),
        "pins": [(net, layer, *map(float, box)) for net, layer, *box in
                 re.findall(r"^IR pin (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M)],
        "stripes": [(net, *map(float, box)) for net, *box in
                    re.findall(r"^IR stripe (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M)],
        "macros": [(*map(float, box), name) for *box, name in
                   re.findall(r"^IR macro (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M)],
        "resistances": re.findall(r"^IR resistance (\S+) (\S+) (\S+) (\S+)$", text, re.M),
    }
    ties = {"VDD": [], "VSS": []}
    for net, x, y in re.findall(r"^IR tie (\S+) (\S+) (\S+)$", text, re.M):
        ties.setdefault(net, []).append((float(x), float(y)))
    layout["untied"] = untied_stretches(layout["stripes"], ties, layout["macros"])
    return layout


def untied_stretches(stripes, ties, macros):
    """Stretches of each TopMetal1 stripe beside the rows with no via stack down to the Metal1 rails.
    Stretches whose stripe centre lies over a macro are left out, since no rows lie below them."""
    stretches = []
    for net, x1, y1, x2, y2 in stripes:
        centre = (x1 + x2) / 2
        heights = sorted(y for x, y in ties.get(net, ()) if x1 <= x <= x2 and y1 <= y <= y2)
        edges = [y1] + heights + [y2]
        for low, high in zip(edges, edges[1:]):
            over_macro = any(mx1 <= centre <= mx2 and my1 < high and low < my2 for mx1, my1, mx2, my2, _ in macros)
            if high - low > TIE_GAP_UM and not over_macro:
                stretches.append((net, centre, low, high))
    return stretches


def macro_label(name):
    match = re.match(r"g_channel\[(\d+)\]\.u_channel\.u_(delay|table)_ram", name)
    if not match:
        return name
    return ("delay line " if match.group(2) == "delay" else "scenario table ") + match.group(1)


def describe(x, y, instance, net, layout):
    """Where a point lies: the cell there, the nearest macro and any untied stripe stretch beside it."""
    best = None
    for x1, y1, x2, y2, name in layout["macros"]:
        dx = max(x1 - x, 0.0, x - x2)
        dy = max(y1 - y, 0.0, y - y2)
        distance = (dx * dx + dy * dy) ** 0.5
        if best is None or distance < best[0]:
            side = "inside" if distance == 0 else \
                ("west of" if x < x1 else "east of" if x > x2 else "south of" if y < y1 else "north of")
            best = (distance, side, name)
    words = [f"cell {instance}"]
    if best:
        words.append(f"{best[0]:.1f} um {best[1]} {macro_label(best[2])}" if best[0] > 0
                     else f"inside {macro_label(best[2])}")
    for rail, centre, low, high in layout["untied"]:
        if rail == net and low <= y <= high and abs(centre - x) <= 140.0:
            words.append(f"beside the {net} stripe at x {centre:.0f} um, untied over y {low:.0f} to {high:.0f} um")
            break
    stripes = sorted(abs((x1 + x2) / 2 - x) for rail, x1, y1, x2, y2 in layout["stripes"] if rail == net)
    if stripes:
        words.append(f"{stripes[0]:.0f} um from the nearest {net} stripe")
    return ", ".join(words)


def draw_map(path, title, rails, layout, worst, database):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    import numpy as np
    from matplotlib.patches import Rectangle

    core = layout["core"]
    figure, axes = plt.subplots(2, 1, figsize=(12, 15))
    for axis, net in zip(axes, ("VDD", "VSS")):
        # worst pin in each 10 um bin
        step = 10.0
        columns = int((core[2] - core[0]) / step) + 1
        rows = int((core[3] - core[1]) / step) + 1
        grid = np.full((rows, columns), np.nan)
        for x, y, drop, _ in rails[net]:
            column = min(max(int((x - core[0]) / step), 0), columns - 1)
            row = min(max(int((y - core[1]) / step), 0), rows - 1)
            value = drop * 1e3
            if np.isnan(grid[row, column]) or value > grid[row, column]:
                grid[row, column] = value
        image = axis.imshow(grid, origin="lower", extent=(core[0], core[2], core[1], core[3]),
                            cmap="inferno", interpolation="nearest", vmin=0.0)
        figure.colorbar(image, ax=axis, label="drop (mV)" if net == "VDD" else "bounce (mV)", shrink=0.7)
        for x1, y1, x2, y2, name in layout["macros"]:
            axis.add_patch(Rectangle((x1, y1), x2 - x1, y2 - y1, fill=False, edgecolor="cyan", linewidth=1.0))
            axis.text(x1 + 5, y2 - 18, macro_label(name), color="cyan", fontsize=7)
        for index, (rail, x1, y1, x2, y2) in enumerate(stripe for stripe in layout["stripes"] if stripe[0] == net):
            axis.add_patch(Rectangle((x1, y1), x2 - x1, y2 - y1, fill=False, edgecolor="white", linewidth=0.4,
                                     linestyle=":", label="TopMetal1 stripes" if index == 0 else None))
        for index, (rail, layer, x1, y1, x2, y2) in enumerate(pin for pin in layout["pins"] if pin[0] == net):
            axis.add_patch(Rectangle((x1, y1), x2 - x1, y2 - y1, fill=False, edgecolor="lime", linewidth=1.2,
                                     label="supply pins (feeds)" if index == 0 else None))
        for index, (rail, centre, low, high) in enumerate(item for item in layout["untied"] if item[0] == net):
            axis.plot([centre, centre], [low, high], color="red", linewidth=2.5,
                      label="stripe without Metal1 ties" if index == 0 else None)
        drop, x, y, _ = worst[net]
        axis.plot([x], [y], marker="x", color="deepskyblue", markersize=14, markeredgewidth=3,
                  label=f"worst {drop * 1e3:.2f} mV at ({x:.0f}, {y:.0f}) um")
        axis.annotate(f"{drop * 1e3:.2f} mV", (x, y), xytext=(-70, 12), textcoords="offset points",
                      color="deepskyblue", fontsize=9, fontweight="bold")
        axis.set_title(f"{net}: {title}", fontsize=10)
        axis.set_xlabel("x (um)")
        axis.set_ylabel("y (um)")
        axis.legend(loc="upper left", bbox_to_anchor=(0.0, -0.09), ncol=4, fontsize=8, frameon=False)
    figure.text(0.01, 0.005, f"Generated by scripts/ir_report.py from {database}", fontsize=7, color="gray")
    figure.tight_layout(rect=(0, 0.01, 1, 1))
    figure.savefig(path, dpi=100)
    plt.close(figure)


def main():
    parser = argparse.ArgumentParser(description="Static drop maps of both rails, and the virus at 1.25 times against the limit")
    parser.add_argument("database", nargs="?", default=netsim.newest_database())
    parser.add_argument("--config", default="signoff/drfm.toml", help="sign-off configuration; its [power] sources, if any, replace the block pins as feeds")
    parser.add_argument("--limit-mv", type=float, default=24.0,
                        help="drop limit at the scaled power (2%% of 1.2 V); a wrong limit is a bad input")
    parser.add_argument("--scale", type=float, default=1.25, help="power multiple that the limit applies to")
    parser.add_argument("--spef", help="extracted parasitics (default: DATABASE.spef if it exists, else our own "
                        "extraction into the activity folder from stage 11 on, else estimated from placement)")
    parser.add_argument("--tech-lef", default=netsim.TECH_LEF,
                        help="LEF whose sheet and via resistances the grid takes; 'database' keeps the layer "
                        "values stored in the database, which the flow's wire estimates overwrite")
    parser.add_argument("--maps", default="runs", help="folder of the map pictures (runs/ holds the committed ones)")
    parser.add_argument("--activity", help="activity folder shared with power_compare.py (default build/own/STAGE/power)")
    parser.add_argument("--reuse-activity", action="store_true",
                        help="take the VCDs already in the activity folder without checking netlist or bench")
    parser.add_argument("--out", help="work folder (default build/own/STAGE/ir)")
    parser.add_argument("--figures", help="JSON file for the worst drop per rail and run, for before-and-after tables")
    parser.add_argument("--before", help="figures file of an earlier run or database, printed beside these")
    args = parser.parse_args()
    os.chdir(netsim.ROOT)

    tally = netsim.Tally("ir report")
    for path in [args.database, args.config] + ([] if args.tech_lef == "database" else [args.tech_lef]) \
            + ([args.before] if args.before else []):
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
    stage = netsim.stage_name(args.database)
    activity_folder = args.activity or os.path.join(netsim.OWN, stage, "power")
    spef, error = netsim.parasitics(args.database, args.spef, activity_folder if args.activity else None)
    if error:
        tally.item(False, "parasitics", error)
        tally.finish()

    # Activity of both workloads, shared with the power comparison
    folder = args.out or os.path.join(netsim.OWN, stage, "ir")
    results, errors = netsim.activity(args.database, list(RUNS), activity_folder, reuse=args.reuse_activity)
    for error in errors:
        tally.item(False, "simulation", error)
    if errors or not results:
        tally.finish()

    # Drop of each workload at its own power
    drops = {}
    layout = {}
    for run_name in RUNS:
        vcd, log, text = results[run_name]
        if not netsim.window(text) or not os.path.exists(vcd):
            tally.item(False, f"run {run_name}", f"no complete activity window in {log}")
            continue
        run_folder = os.path.join(folder, run_name)
        os.makedirs(run_folder, exist_ok=True)
        files = {net: os.path.join(run_folder, f"{net}.voltage.csv") for net in ("VDD", "VSS")}
        for path in files.values():
            if os.path.exists(path):
                os.remove(path)
        report = os.path.join(run_folder, "openroad.log")
        ir = {"dir": run_folder, "pin_um": 12.0, "volts": SUPPLY_V,
              "tech_lef": "" if args.tech_lef == "database" else args.tech_lef,
              "sources": " ".join(f"{net} {layer} {x} {y}" for net, layer, x, y in sources)}
        code, seconds = netsim.run_openroad_power(args.database, vcd, SCOPE, report, spef,
                                                  netsim.has_clock_tree(args.database), ir)
        text = open(report).read() if os.path.exists(report) else ""
        rows = netsim.parse_power(text)
        if code != 0 or "Total" not in rows or not all(os.path.exists(path) for path in files.values()) \
                or not re.search(r"^IR core ", text, re.M):
            tally.item(False, f"drop {run_name}", f"OpenROAD exit {code}, power, outline or voltage file missing, see {report}")
            continue
        layout = read_layout(text)
        pins = layout["pins"]
        if not sources:
            counts = {net: sum(1 for pin in pins if pin[0] == net and pin[1] == "TopMetal1") for net in ("VDD", "VSS")}
            if not tally.item(counts == {"VDD": TAPS, "VSS": TAPS} and len(pins) == 2 * TAPS, f"pins {run_name}",
                              f"fed over {counts['VDD']} VDD and {counts['VSS']} VSS TopMetal1 pins of "
                              f"{len(pins)} supply pins in all"):
                continue
        if args.tech_lef != "database" and not tally.item(
                len(layout["resistances"]) >= 10, f"layers {run_name}",
                f"{len(layout['resistances'])} layer resistances from {args.tech_lef}: " + ", ".join(
                    f"{name} {float(lef):g} (database {float(stored):.3g})"
                    for name, _, stored, lef in layout["resistances"] if name in ("Metal1", "Metal5", "Via1", "TopVia1"))):
            continue
        power_mw = rows["Total"][3] * 1e3
        drops[run_name] = {"power_mw": power_mw, "rails": {}, "worst": {}}
        for net, path in files.items():
            points = read_rail(path, net)
            drops[run_name]["rails"][net] = points
            drops[run_name]["worst"][net] = max(points, key=lambda point: point[2])
        worst = drops[run_name]["worst"]
        print(f"note: {run_name} at {power_mw:.2f} mW, worst VDD drop {worst['VDD'][2] * 1e3:.2f} mV, "
              f"VSS bounce {worst['VSS'][2] * 1e3:.2f} mV ({seconds:.0f} s)", flush=True)

    # Untied stripe stretches beside the rows, which the maps draw in red
    stretches = {}
    for net, centre, low, high in layout.get("untied", []):
        stretches.setdefault((net, centre), []).append(f"{low:.0f} to {high:.0f}")
    for (net, centre), spans in sorted(stretches.items()):
        print(f"note: {net} TopMetal1 stripe at x {centre:.1f} um beside rows has no via stack to Metal1 over y "
              + ", ".join(spans) + " um")

    # Worst point of each rail; the virus at the scaled power against the limit. Static drop is linear in current.
    summary = {"database": args.database, "tech_lef": args.tech_lef, "limit_mv": args.limit_mv,
               "scale": args.scale, "runs": {}}
    for run_name in RUNS:
        if run_name not in drops:
            tally.item(False, run_name, f"no drop figures for the {run_name} run")
            continue
        run = drops[run_name]
        summary["runs"][run_name] = {"power_mw": round(run["power_mw"], 3), "rails": {}}
        for net in ("VDD", "VSS"):
            x, y, drop, instance = run["worst"][net]
            drop_mv = drop * 1e3
            scaled_mv = drop_mv * args.scale
            where = describe(x, y, instance, net, layout)
            summary["runs"][run_name]["rails"][net] = {
                "worst_mv": round(drop_mv, 3), "scaled_mv": round(scaled_mv, 3), "x_um": x, "y_um": y,
                "instance": instance, "where": where}
            text = (f"{drop_mv:.2f} mV ({drop_mv / (SUPPLY_V * 10):.2f}%) at {run['power_mw']:.2f} mW, "
                    f"{scaled_mv:.2f} mV at {args.scale:g} times, at ({x:.1f}, {y:.1f}) um: {where}")
            if run_name == "virus":
                tally.item(scaled_mv <= args.limit_mv, f"{net} virus", text + f"; limit {args.limit_mv:g} mV")
            else:
                tally.item(True, f"{net} {run_name}", text + " (for the map; the limit applies to the virus)")

    # Maps
    os.makedirs(args.maps, exist_ok=True)
    for run_name in RUNS:
        if run_name not in drops:
            tally.item(False, f"map {run_name}", "no drop figures to draw")
            continue
        path = os.path.join(args.maps, f"ir_{run_name}.png")
        run = drops[run_name]
        title = (f"static drop, {run_name} run at {run['power_mw']:.1f} mW, typical corner, fed over the "
                 f"{'tap points' if sources else 'supply pins'} only\nworst VDD {run['worst']['VDD'][2] * 1e3:.2f} mV, VSS "
                 f"{run['worst']['VSS'][2] * 1e3:.2f} mV; at {args.scale:g} times "
                 f"{run['worst']['VDD'][2] * 1e3 * args.scale:.2f} and {run['worst']['VSS'][2] * 1e3 * args.scale:.2f} mV "
                 f"(limit {args.limit_mv:g} mV on the virus)")
        try:
            worst = {net: (drop, x, y, instance) for net, (x, y, drop, instance) in run["worst"].items()}
            draw_map(path, title, run["rails"], layout, worst, args.database)
            tally.item(os.path.exists(path), f"map {run_name}", path)
        except ImportError as error:
            tally.item(False, f"map {run_name}", f"{error}; install scripts/requirements.txt")

    # Figures for before-and-after tables
    if args.figures:
        with open(args.figures, "w") as handle:
            json.dump(summary, handle, indent=2)
        print(f"note: worst figures written to {args.figures}")
    if args.before:
        with open(args.before) as handle:
            before = json.load(handle)
        print(f"note: before {before['database']} ({before['tech_lef']}), after {args.database} ({args.tech_lef})")
        for run_name in RUNS:
            for net in ("VDD", "VSS"):
                old = before["runs"].get(run_name, {}).get("rails", {}).get(net)
                new = summary["runs"].get(run_name, {}).get("rails", {}).get(net)
                if old and new:
                    print(f"note: {run_name:<8} {net}  {old['worst_mv']:7.2f} -> {new['worst_mv']:7.2f} mV "
                          f"({old['x_um']:.0f}, {old['y_um']:.0f}) -> ({new['x_um']:.0f}, {new['y_um']:.0f})")
    print("note: " + ("parasitics from " + spef if spef else "parasitics estimated from placement")
          + "; SRAM current comes from the kit's typical Liberty alone, so the drop near the macros is an estimate")
    tally.finish()


if __name__ == "__main__":
    main()
