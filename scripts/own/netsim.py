# Shared steps of the netlist checks: export, cell models, Verilator builds
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
OWN = os.path.join("build", "own")
THREADS = int(os.environ.get("OWN_THREADS", "4"))

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM_VERILOG = os.path.join(PDK, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
STDCELL_VERILOG = os.path.join(PDK, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
TYPICAL_LIBERTY = os.path.join(PLATFORM, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
TECH_LEF = os.path.join(PDK, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
SRAM_CORES = ["RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
OWN_MODELS = os.path.join(ROOT, "scripts", "own")


class Tally:
    """Items of a check, printed one line each, with the closing count."""

    def __init__(self, title):
        self.title = title
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name:<14} {text}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def finish(self):
        print(f"{self.title}: {self.passed} passed, {self.failed} failed", flush=True)
        sys.exit(1 if self.failed or not self.passed else 0)


def run(command, log, timeout, env=None, cwd=None):
    """Runs a tool with its output in a log; returns (exit code, seconds). A time-out counts as a failure."""
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env, cwd=cwd or ROOT)
            code = result.returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\ntimed out after {timeout} s\n")
            code = -1
        except FileNotFoundError as error:
            handle.write(f"\n{error}\n")
            code = -2
    return code, time.time() - start


def tail(log, lines=8):
    try:
        with open(log) as handle:
            return "".join(handle.readlines()[-lines:])
    except OSError:
        return ""


def stage_name(path):
    return os.path.splitext(os.path.basename(path))[0]


def export(database, folder, edit=None):
    """Writes netlist.v and chains.txt of a database into folder. Returns an error text or None."""
    os.makedirs(folder, exist_ok=True)
    env = dict(os.environ, EXPORT_DATABASE=database, EXPORT_DIR=folder, EXPORT_EDIT=edit or "")
    log = os.path.join(folder, "export.log")
    code, _ = run(["openroad", "-exit", "-no_init", "-threads", str(THREADS),
                   os.path.join(OWN_MODELS, "export_netlist.tcl")], log, 600, env=env)
    if code != 0 or not os.path.exists(os.path.join(folder, "netlist.v")):
        return f"export of {database} failed (exit {code}), see {log}"
    regroup_ports(os.path.join(folder, "netlist.v"))
    return None


def netlist_into(path, folder):
    """folder/netlist.v from a database or from a netlist file. Returns an error text or None."""
    if path.endswith(".odb"):
        return export(path, folder)
    os.makedirs(folder, exist_ok=True)
    shutil.copyfile(path, os.path.join(folder, "netlist.v"))
    regroup_ports(os.path.join(folder, "netlist.v"))
    return None


def regroup_ports(netlist):
    """The database keeps bus ports as escaped bits (\\adc_i[3] ); the benches connect whole buses."""
    with open(netlist) as handle:
        text = handle.read()
    header_end = text.index(");", text.index("module drfm"))
    bit_port = re.compile(r"\\(\w+)\[(\d+)\] ")
    widths = {}
    for name, index in bit_port.findall(text[:header_end]):
        widths[name] = max(widths.get(name, 0), int(index) + 1)
    if not widths:
        return
    names = "|".join(sorted(widths, key=len, reverse=True))
    declaration = re.compile(r"^ (input|output) \\(" + names + r")\[(\d+)\] ;\n", re.M)
    first_seen = set()

    def declare(match):
        direction, name = match.group(1), match.group(2)
        if name in first_seen:
            return ""
        first_seen.add(name)
        return f" {direction} [{widths[name] - 1}:0] {name};\n"

    header = re.sub(r"\\(" + names + r")\[\d+\] ,?\s*", lambda m: "", text[:header_end])
    header = header.rstrip().rstrip(",")
    header += ",\n    " + ",\n    ".join(sorted(widths))
    body = declaration.sub(declare, text[header_end:])
    body = re.sub(r"\\(" + names + r")\[(\d+)\] ", r"\1[\2] ", body)
    with open(netlist, "w") as handle:
        handle.write(header + body)


def liberty_cells(folder=None):
    """Cell models from the typical Liberty, made once into a folder (default build/own/cells)."""
    folder = folder or os.path.join(OWN, "cells")
    cells = os.path.join(folder, "sg13g2_liberty_cells.v")
    if os.path.exists(cells) and os.path.getmtime(cells) > os.path.getmtime(TYPICAL_LIBERTY):
        return cells
    os.makedirs(folder, exist_ok=True)
    code, _ = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {TYPICAL_LIBERTY}; "
                   f"write_verilog -noattr {cells}.tmp"], os.path.join(folder, "yosys.log"), 300)
    if code != 0:
        raise RuntimeError(f"read_liberty of {TYPICAL_LIBERTY} failed")
    os.replace(cells + ".tmp", cells)
    return cells


def sram_models():
    return [os.path.join(SRAM_VERILOG, name + ".v") for name in SRAMS] + \
           [os.path.join(SRAM_VERILOG, name) for name in SRAM_CORES]


def verilator_build(top, sources, folder, timeout=3600, extra=()):
    """Builds a Verilator binary of top; returns (path or None, seconds). The C++ is built without
    optimization: the traced netlist takes over 20 minutes at -O1 and runs only seconds either way."""
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--top-module", top, "--Mdir", folder, "-j", str(THREADS),
               "--build-jobs", str(THREADS), "-O1", "--x-assign", "unique", "--x-initial", "unique",
               "-CFLAGS", "-O0", "--output-split", "5000", *extra, *sources]
    log = os.path.join(folder, "build.log")
    code, seconds = run(command, log, timeout)
    binary = os.path.join(folder, "V" + top)
    if code != 0 or not os.path.exists(binary):
        return None, seconds
    return binary, seconds


def newest_database():
    """The final database once it exists, else the placed one."""
    for name in ("15_eco.odb", "14_eco.odb", "13_eco.odb", "12_final.odb", "08_detail_place.odb"):
        path = os.path.join("build", "flow", name)
        if os.path.exists(path):
            return path
    return os.path.join("build", "flow", "08_detail_place.odb")


def file_hash(paths):
    """Hash of the files' sorted lines: write_verilog lists the wires in a different order each time."""
    import hashlib
    digest = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as handle:
            for line in sorted(handle.read().splitlines()):
                digest.update(line + b"\n")
    return digest.hexdigest()


# The bench of the base, or of a patched copy's description (DRFM_DESIGN, for the ECO)
DESIGN = os.environ.get("DRFM_DESIGN", "design.json")
with open(os.path.join(ROOT, DESIGN)) as handle:
    BENCH = json.load(handle)["bench"]["files"]
DUMP_TOP = os.path.join("scripts", "own", "power_dump_tb.sv")
DUMP_SCOPE = "power_dump_tb/tb/dut"


def activity(database, runs, folder, period_ns="8.333", reuse=False):
    """VCDs of the bench's runs on the netlist of a database, each over the run's steady window.
    Returns ({run: (vcd, log, text)}, errors); a VCD is reused while netlist and bench are unchanged,
    or with reuse as long as its run completed, whatever changed since."""
    errors = []
    if reuse:
        results = {}
        for run_name in runs:
            vcd = os.path.join(folder, run_name + ".vcd")
            log = os.path.join(folder, run_name + ".log")
            text = open(log).read() if os.path.exists(log) else ""
            if not os.path.exists(vcd) or not os.path.exists(vcd + ".kept") or "DUMP end" not in text:
                errors.append(f"no complete activity of run {run_name} in {folder} to reuse")
            results[run_name] = (vcd, log, text)
        print(f"note: activity reused from {folder} as it stands, without a check of netlist or bench", flush=True)
        return results, errors
    error = export(database, folder)
    if error:
        return {}, [error]
    netlist = os.path.join(folder, "netlist.v")
    cells = liberty_cells(os.path.join(folder, "cells"))
    sources = BENCH + [DUMP_TOP, netlist, cells, os.path.join(OWN_MODELS, "sg13g2_slgcp_1.v")] \
        + sram_models()
    options = ["--trace", "--trace-underscore"]
    stamp = file_hash(sources) + " " + " ".join(options)
    stamp_file = os.path.join(folder, "activity.stamp")
    previous = open(stamp_file).read().strip() if os.path.exists(stamp_file) else ""
    build = os.path.join(folder, "verilator")
    binary = os.path.join(build, "Vpower_dump_tb")
    if previous != stamp or not os.path.exists(binary):
        if os.path.exists(stamp_file):
            os.remove(stamp_file)
        binary, seconds = verilator_build("power_dump_tb", sources, build, extra=options)
        print(f"note: Verilator build of the bench on the netlist took {seconds:.0f} s", flush=True)
        if not binary:
            return {}, [f"Verilator build failed, see {build}/build.log"]
        for run_name in runs:
            for suffix in (".vcd", ".log"):
                path = os.path.join(folder, run_name + suffix)
                if os.path.exists(path):
                    os.remove(path)
        with open(stamp_file, "w") as handle:
            handle.write(stamp + "\n")

    # runs in parallel, one thread each
    pending = {}
    for run_name in runs:
        vcd = os.path.join(folder, run_name + ".vcd")
        log = os.path.join(folder, run_name + ".log")
        if os.path.exists(vcd) and os.path.exists(log) and "DUMP end" in open(log).read():
            continue
        handle = open(log, "w")
        pending[run_name] = (subprocess.Popen([binary, f"+test={run_name}", f"+period_ns={period_ns}",
                                               f"+dump={vcd}"], stdout=handle, stderr=subprocess.STDOUT,
                                              cwd=ROOT), handle, time.time())
    for run_name, (process, handle, start) in pending.items():
        try:
            process.wait(timeout=3600)
        except subprocess.TimeoutExpired:
            process.kill()
            errors.append(f"run {run_name} timed out")
        handle.close()
        print(f"note: run {run_name} on the netlist took {time.time() - start:.0f} s", flush=True)
    results = {}
    for run_name in runs:
        log = os.path.join(folder, run_name + ".log")
        text = open(log).read() if os.path.exists(log) else ""
        vcd = os.path.join(folder, run_name + ".vcd")
        if os.path.exists(vcd) and "DUMP end" in text:
            keep_scope(vcd, DUMP_SCOPE)
        results[run_name] = (vcd, log, text)
    return results, errors


def window(text):
    """Start and end of the dump window, in ns, from a run's log."""
    start = re.search(r"^DUMP start ([\d.]+) ns cycle (\d+)", text, re.M)
    end = re.search(r"^DUMP end ([\d.]+) ns cycle (\d+)", text, re.M)
    if not start or not end:
        return None
    return float(start.group(1)), float(end.group(1)), int(end.group(2)) - int(start.group(2))


def run_openroad_power(database, vcd, scope, log, spef=None, clock_tree=False, ir=None, instances=None):
    """Power report (optionally per instance into a table, and the drop) of one VCD; returns
    (exit code, seconds). The drop takes the layer resistances of ir["tech_lef"], by default the kit's."""
    env = dict(os.environ, POWER_DATABASE=database, POWER_ACTIVITY=vcd, POWER_SCOPE=scope,
               POWER_SDC=os.path.join("constraints", "drfm_func.sdc"), POWER_SPEF=spef or "",
               POWER_CLOCK_TREE="1" if clock_tree else "0", POWER_INSTANCES=instances or "")
    if ir:
        env.update(IR_DIR=ir["dir"], IR_SOURCES=ir["sources"], IR_PIN_UM=str(ir["pin_um"]),
                   IR_VOLTS=str(ir["volts"]), IR_TECH_LEF=ir.get("tech_lef", TECH_LEF))
    return run(["openroad", "-exit", "-no_init", "-threads", "1",
                os.path.join(OWN_MODELS, "power_ir.tcl")], log, 3600, env=env)


POWER_GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]


def parse_power(text):
    """report_power rows as {group: (internal, switching, leakage, total)} in W."""
    rows = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) in (5, 6) and fields[0] in POWER_GROUPS:
            try:
                rows[fields[0]] = tuple(float(value) for value in fields[1:5])
            except ValueError:
                pass
    return rows


def has_clock_tree(database):
    """Stages from 09 on have the clock tree."""
    name = stage_name(database)
    return not (name[:2].isdigit() and name[:2] < "09")


def annotation(text):
    """Pins annotated from the activity file and all pins, from report_activity_annotation."""
    annotated = re.search(r"^(?:vcd|saif)\s+(\d+)$", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not annotated or not missing:
        return None
    return int(annotated.group(1)), int(annotated.group(1)) + int(missing.group(1))


def parasitics(database, given=None, folder=None):
    """SPEF for a database: the given file, one beside the database, or for a routed stage our own
    extraction into folder (default build/own/STAGE); None means estimates from placement.
    Returns (path or None, error or None)."""
    if given:
        return (given, None) if os.path.exists(given) else (None, f"no parasitics {given}")
    beside = os.path.splitext(database)[0] + ".spef"
    if os.path.exists(beside):
        return beside, None
    name = stage_name(database)
    if name[:2].isdigit() and name[:2] < "11":
        return None, None
    folder = folder or os.path.join(OWN, name)
    os.makedirs(folder, exist_ok=True)
    spef = os.path.join(folder, "drfm.spef")
    if os.path.exists(spef) and os.path.getmtime(spef) > os.path.getmtime(database):
        return spef, None
    log = os.path.join(folder, "extract.log")
    code, seconds = run(["openroad", "-exit", "-no_init", "-threads", str(THREADS),
                         os.path.join(OWN_MODELS, "extract_spef.tcl")], log, 3600,
                        env=dict(os.environ, EXTRACT_DATABASE=database, EXTRACT_SPEF=spef + ".tmp"))
    if code != 0 or not os.path.exists(spef + ".tmp"):
        return None, f"extraction failed (exit {code}), see {log}"
    os.replace(spef + ".tmp", spef)
    print(f"note: parasitics extracted with OpenRCX in {seconds:.0f} s", flush=True)
    return spef, None


def keep_scope(vcd, scope):
    """Cuts a VCD down to one scope's subtree. OpenSTA's reader stops (stoll) on the testbench's
    64-bit counters at -1, which Verilator traces alongside the design."""
    done = vcd + ".kept"
    if os.path.exists(done) and os.path.getmtime(done) >= os.path.getmtime(vcd):
        return
    path = scope.split("/")
    kept = set()
    temporary = vcd + ".tmp"
    with open(vcd) as source, open(temporary, "w") as target:
        stack = []
        for line in source:
            fields = line.split()
            if fields[:1] == ["$scope"]:
                stack.append(fields[2])
                if stack[:len(path)] == path[:len(stack)]:
                    target.write(line)
                continue
            if fields[:1] == ["$upscope"]:
                if stack[:len(path)] == path[:len(stack)]:
                    target.write(line)
                stack.pop()
                continue
            if fields[:1] == ["$var"]:
                if len(stack) >= len(path) and stack[:len(path)] == path:
                    kept.add(fields[3])
                    target.write(line)
                continue
            if fields[:1] == ["$enddefinitions"]:
                target.write(line)
                break
            target.write(line)
        for line in source:
            if line[0] in "01xzXZ":
                if line[1:].strip() in kept:
                    target.write(line)
            elif line[0] in "bBrR":
                fields = line.split()
                if len(fields) == 2 and fields[1] in kept:
                    target.write(line)
            else:
                target.write(line)
    os.replace(temporary, vcd)
    open(done, "w").close()
