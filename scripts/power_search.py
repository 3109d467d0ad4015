import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="routed database")
parser.add_argument("--spef", required=True, help="parasitics extracted from that database")
parser.add_argument("--work", required=True, help="scratch folder")
parser.add_argument("--report", required=True)
parser.add_argument("--test", default="power_search",
                    help="bench run; it must print the figures TEST_from_ns and TEST_to_ns")
parser.add_argument("--bench-work", help="folder of the RTL bench build, shared between calls")
parser.add_argument("--design", default="design.json")
parser.add_argument("--limits", default="signoff/gnss_baseband.limits.toml")
parser.add_argument("--models", default="tb/models")
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--timeout", type=int, default=7200, help="seconds for each tool")
arguments = parser.parse_args()

HERE = os.path.dirname(os.path.abspath(__file__))
CORNER = "TT"
NETS = ["VDD", "VSS"]
VERILATOR_FLAGS = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "--x-initial", "unique",
                   "--x-assign", "unique", "--output-split", "20000", "--output-split-cfuncs", "2000"]


def fail(message):
    print("POWER SEARCH FAIL: " + message)
    sys.exit(1)


def run(command, log, cwd=None):
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                    timeout=arguments.timeout)
    except FileNotFoundError:
        fail("%s is not installed" % command[0])
    except subprocess.TimeoutExpired:
        fail("%s timed out after %d s, see %s" % (command[0], arguments.timeout, log))
    print("ran %s in %.0f s, log %s" % (os.path.basename(command[0]), time.time() - start, log))
    if result.returncode != 0:
        fail("%s exited with %d, see %s" % (os.path.basename(command[0]), result.returncode, log))
    return open(log, errors="replace").read()


def digest(paths, extra):
    hasher = hashlib.sha256(" ".join(extra).encode())
    for path in paths:
        hasher.update(path.encode())
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def build(folder, sources, command, stamp):
    # A build is kept while its sources and flags are unchanged.
    stamp_file = os.path.join(folder, "stamp")
    binary = os.path.join(folder, "obj", "bench")
    if os.path.isfile(binary) and os.path.isfile(stamp_file) and open(stamp_file).read() == stamp:
        print("reusing %s" % binary)
        return binary
    shutil.rmtree(os.path.join(folder, "obj"), ignore_errors=True)
    if os.path.exists(stamp_file):
        os.remove(stamp_file)
    run(command + ["--Mdir", os.path.join(folder, "obj")] + sources, os.path.join(folder, "verilate.log"))
    run(["make", "-C", os.path.join(folder, "obj"), "-f", "Vbench.mk", "-j", str(arguments.threads),
         "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="], os.path.join(folder, "compile.log"))
    if not os.path.isfile(binary):
        fail("no bench binary in %s" % folder)
    with open(stamp_file, "w") as handle:
        handle.write(stamp)
    return binary


def figure(text, name, source):
    values = re.findall(r"^FIGURE %s (-?\d+(?:\.\d+)?)\s*$" % re.escape(name), text, re.M)
    if len(values) != 1:
        fail("%s prints figure %s %d times" % (source, name, len(values)))
    return float(values[0])


def number(pattern, text, source):
    match = re.search(pattern, text, re.M)
    if not match:
        fail("no '%s' in %s" % (pattern, source))
    try:
        return float(match.group(1))
    except ValueError:
        fail("'%s' in %s is not a number" % (match.group(1), source))


# INPUTS
for path in [arguments.odb, arguments.spef, arguments.design, arguments.limits]:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail("missing or empty input %s" % path)
for tool in ["verilator", "openroad", "make"]:
    if shutil.which(tool) is None:
        fail("%s is not installed" % tool)
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    fail("FLOW_HOME is not set")
platform = os.path.join(flow_home, "platforms", "asap7")
design = json.load(open(arguments.design))
limits = tomllib.load(open(arguments.limits, "rb"))
top = design["top"]
bench = design["bench"]
rtl_files = [os.path.abspath(path) for path in design["files"]]
bench_files = [os.path.abspath(path) for path in bench["files"]]
includes = ["-I" + os.path.abspath(path) for path in bench["inc"]]
rtl_models = sorted(os.path.abspath(path) for path in glob.glob(os.path.join(arguments.models, "*.sv")))
macro_models = [os.path.abspath(os.path.join(arguments.models, name + ".sv")) for name in design["macros"]]
extra_files = glob.glob(os.path.join(os.path.dirname(bench_files[-1]), "*.svh"))
for path in rtl_files + bench_files + macro_models + extra_files:
    if not os.path.isfile(path):
        fail("missing source %s" % path)
macro_mw = limits.get("power", {}).get("macro_mw", {})
for name in design["macros"]:
    if name not in macro_mw:
        fail("%s gives no power.macro_mw for %s" % (arguments.limits, name))
ir_limit = limits.get("limits", {}).get("ir_drop_pct")
source_layer = limits.get("routing", {}).get("top_supply_layer")
if ir_limit is None or source_layer is None:
    fail("%s gives no limits.ir_drop_pct or routing.top_supply_layer" % arguments.limits)
clocks = []
driver = load_ff = None
for clock in limits["timing"]["clock"]:
    if "func" in clock.get("modes", []):
        clocks += [(name, float(clock["period_ns"])) for name in clock["name"]]
for port in limits["timing"]["port"]:
    if "driver" in port:
        driver, load_ff = port["driver"], float(port["load_ff"])
if not clocks or driver is None:
    fail("%s gives no func clocks or no port driver and load" % arguments.limits)

os.makedirs(arguments.work, exist_ok=True)
work = os.path.abspath(arguments.work)
bench_work = os.path.abspath(arguments.bench_work or os.path.join(work, "bench"))
os.makedirs(bench_work, exist_ok=True)
odb_path = os.path.abspath(arguments.odb)
spef_path = os.path.abspath(arguments.spef)

# LIBRARIES AT THE CORNER
# The flavours are those of the netlist, read from the master names.
lib_dir = os.path.join(platform, "lib", "NLDM")
vt_names = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def corner_libs(flavours):
    libs = []
    for flavour in flavours:
        vt = vt_names[flavour]
        for group in ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]:
            found = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_%s_%s_%s_nldm_*.lib*" % (group, vt, CORNER))))
            if len(found) != 1:
                fail("%d %s %s Liberty files at %s in %s" % (len(found), group, vt, CORNER, lib_dir))
            libs.append(found[0])
    for name in design["macros"]:
        path = os.path.join(lib_dir, name + ".lib")
        if not os.path.isfile(path):
            fail("missing macro Liberty %s" % path)
        libs.append(path)
    return libs


# RTL RUN
# The window comes from the RTL run of the bench, which prints its bounds as figures.
sources = rtl_models + rtl_files + bench_files
command = ["verilator"] + VERILATOR_FLAGS + ["--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module",
                                             bench["top"], "-o", "bench"] + includes + ["-I" + os.path.abspath("rtl")]
binary = build(bench_work, sources, command, digest(sources + extra_files, command))
rtl_log = os.path.join(work, "rtl.%s.log" % arguments.test)
text = run([binary, "+verilator+seed+1", "+test=" + arguments.test], rtl_log, cwd=os.getcwd())
if "BENCH PASS" not in text:
    fail("the RTL run test=%s does not pass, see %s" % (arguments.test, rtl_log))
if not re.search(r"^FIGURE %s_from_ns " % re.escape(arguments.test), text, re.M):
    fail("empty activity window: the run test=%s prints no figure %s_from_ns" % (arguments.test, arguments.test))
from_ns = figure(text, arguments.test + "_from_ns", rtl_log)
to_ns = figure(text, arguments.test + "_to_ns", rtl_log)
if not 0 < from_ns < to_ns:
    fail("empty activity window from %.0f to %.0f ns in test=%s" % (from_ns, to_ns, arguments.test))
print("window of test=%s: %.0f to %.0f ns on the RTL" % (arguments.test, from_ns, to_ns))

# NETLIST
netlist = os.path.join(work, "netlist.v")
script = os.path.join(work, "write_netlist.tcl")
with open(script, "w") as handle:
    # Macro Liberty gives the SRAM pins as buses, as the behavioural models have them.
    for name in design["macros"]:
        handle.write("read_liberty %s\n" % os.path.join(lib_dir, name + ".lib"))
    handle.write("read_db %s\nwrite_verilog %s\n" % (odb_path, netlist))
run(["openroad", "-no_splash", "-no_init", "-threads", str(arguments.threads), "-exit", script],
    os.path.join(work, "write_netlist.log"))
if not os.path.isfile(netlist):
    fail("write_verilog wrote no %s" % netlist)
text = open(netlist).read()
if not re.search(r"^module\s+%s\b" % re.escape(top), text, re.M):
    fail("no module %s in %s" % (top, netlist))
instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
masters = {master for master, name in instance.findall(text)
           if master not in ("module", "input", "output", "inout", "wire", "assign")}
flavours = sorted({match.group(1) for match in (re.search(r"_ASAP7_75t_(\w+)$", master) for master in masters)
                   if match})
if not flavours or any(flavour not in vt_names for flavour in flavours):
    fail("netlist flavours %s" % flavours)

# CELL MODELS
# Combinational cells take the kit's models, which are gate primitives. Sequential cells take the
# zero-delay models of asap7_sequential.sv, because the kit builds them from UDP tables.
kit = os.path.join(platform, "verilog", "stdcell")
kit_files = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(kit, "empty.v")]
own_file = os.path.join(HERE, "asap7_sequential.sv")
if len(kit_files) < 6 or not os.path.isfile(own_file):
    fail("no ASAP7 cell models in %s or no %s" % (kit, own_file))
kept = []
for path in kit_files:
    content = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", open(path).read(), flags=re.S | re.M)
    for module in re.findall(r"^\s*module\b.*?^\s*endmodule\b", content, re.S | re.M):
        if "altos_" not in module and "delayed_" not in module:
            kept.append(module)
kept.append(open(own_file).read())
model_file = os.path.join(work, "cells.v")
defined = set()
with open(model_file, "w") as handle:
    handle.write("// Written by scripts/power_search.py from the ASAP7 models and scripts/asap7_sequential.sv\n")
    handle.write("`timescale 1ns/1ps\n")
    for flavour in flavours:
        for module in kept:
            renamed = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, module)
            defined |= set(re.findall(r"^\s*module\s+(\w+)", renamed, re.M))
            handle.write(renamed + "\n")
for path in macro_models:
    defined |= set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
missing = sorted(masters - defined)
if missing:
    fail("no model for %s" % " ".join(missing))

# GATE-LEVEL RUN
# The bench drives the netlist with every clock as in the RTL run, and the SAIF covers the window.
gate_work = os.path.join(work, "gate")
os.makedirs(gate_work, exist_ok=True)
main = os.path.join(HERE, "saif_window.cpp")
# Only the block is traced.
config = os.path.join(work, "trace.vlt")
with open(config, "w") as handle:
    handle.write("`verilator_config\n")
    handle.write('tracing_off -scope "%s" -levels 1\n' % bench["top"])
    for scope in ["fabric", "monitor"]:
        handle.write('tracing_off -scope "%s.%s"\n' % (bench["top"], scope))
sources = [config, model_file] + macro_models + [netlist] + bench_files + [main]
command = ["verilator"] + VERILATOR_FLAGS + ["--trace-saif", "--trace-underscore", "--cc", "--exe",
                                             "--prefix", "Vbench", "--top-module", bench["top"], "-o",
                                             "bench"] + includes
gate_stamp = digest(sources + extra_files, command)
binary = build(gate_work, sources, command, gate_stamp)

# A SAIF is kept while the gate-level build, the run and its window are unchanged.
saif = os.path.join(work, "window.saif")
window_saif = os.path.join(work, "window_fixed.saif")
activity_stamp = os.path.join(work, "activity.stamp")
stamp = "%s %s %.3f %.3f" % (gate_stamp, arguments.test, from_ns, to_ns)
if os.path.isfile(window_saif) and os.path.isfile(activity_stamp) and open(activity_stamp).read() == stamp:
    print("reusing %s" % window_saif)
else:
    for path in [saif, window_saif, activity_stamp]:
        if os.path.exists(path):
            os.remove(path)
    gate_log = os.path.join(work, "gate.%s.log" % arguments.test)
    text = run([binary, "+verilator+seed+1", "+test=" + arguments.test, "+saif=" + saif,
                "+saif_from_ns=%.3f" % from_ns, "+saif_to_ns=%.3f" % to_ns], gate_log, cwd=os.getcwd())
    if "BENCH PASS" not in text:
        fail("the gate-level run test=%s does not pass, see %s" % (arguments.test, gate_log))
    opened = number(r"^SAIF WINDOW open at (\S+) ns", text, gate_log)
    closed = number(r"^SAIF WINDOW closed at (\S+) ns", text, gate_log)
    gate_from = figure(text, arguments.test + "_from_ns", gate_log)
    gate_to = figure(text, arguments.test + "_to_ns", gate_log)
    if abs(gate_from - from_ns) > 1000 or abs(gate_to - to_ns) > 1000:
        fail("the gate-level window %.0f to %.0f ns is more than 1 us off the RTL one" % (gate_from, gate_to))
    if not os.path.isfile(saif) or closed <= opened:
        fail("no SAIF for the window, see %s" % gate_log)

    # Verilator counts a SAIF's duration, and so T0, from time 0. The window is what was dumped.
    raw = open(saif).read()
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)", raw)
    if not scale:
        fail("no TIMESCALE in %s" % saif)
    per_ns = {"s": 1e-9, "ms": 1e-6, "us": 1e-3, "ns": 1.0, "ps": 1e3, "fs": 1e6}[scale.group(2)] / int(scale.group(1))
    window = round((closed - opened) * per_ns)
    raw, count = re.subn(r"\(DURATION\s+\d+\)", "(DURATION %d)" % window, raw)
    if count != 1:
        fail("%s holds %d DURATION fields" % (saif, count))
    raw = re.sub(r"\(T0 \d+\) \(T1 (\d+)\)", lambda match: "(T0 %d) (T1 %s)" % (window - int(match.group(1)),
                                                                               match.group(1)), raw)
    raw = raw.replace("(PROGRAM_NAME \"Verilator\")",
                      "(PROGRAM_NAME \"Verilator, window set by scripts/power_search.py\")\n"
                      "// SAIF window %.3f to %.3f ns" % (opened, closed), 1)
    with open(window_saif, "w") as handle:
        handle.write(raw)
    with open(activity_stamp, "w") as handle:
        handle.write(stamp)

# The core clock must toggle twice a period over the window, or the SAIF was read wrongly.
raw = open(window_saif).read()
bounds = re.search(r"^// SAIF window (\S+) to (\S+) ns$", raw, re.M)
if not bounds:
    fail("no window in %s" % window_saif)
opened, closed = float(bounds.group(1)), float(bounds.group(2))
clock_name, clock_period = clocks[0]
toggles = re.search(r"^\s*\(%s \(T0 \d+\) \(T1 \d+\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)" %
                    re.escape(clock_name), raw, re.M)
if not toggles:
    fail("no toggle count for %s in %s" % (clock_name, window_saif))
expected = 2 * (closed - opened) / clock_period
if abs(int(toggles.group(1)) - expected) > 0.01 * expected:
    fail("%s toggles %s times in the SAIF window, %.0f expected" % (clock_name, toggles.group(1), expected))
del raw

# POWER AND IR DROP
libs = corner_libs(flavours)
volts = number(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", open(libs[3]).read(), libs[3])
layer_ohms = []
rc_file = os.path.join(platform, "setRC.tcl")
if not os.path.isfile(rc_file):
    fail("missing %s" % rc_file)
# setRC.tcl gives kOhm per um of a wire of minimum width and kOhm per cut; the solver wants Ohm per
# square and Ohm per cut. M8, M9 and V9 are not in it and take the figures of M7 and V8.
wire_rc = dict(re.findall(r"set_layer_rc -layer (M\d) -resistance (\S+)", open(rc_file).read()))
via_rc = dict(re.findall(r"set_layer_rc -via (V\d) -resistance (\S+)", open(rc_file).read()))
tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
if not os.path.isfile(tech_lef):
    fail("missing %s" % tech_lef)
widths = dict(re.findall(r"^LAYER (M\d)\b.*?^\s*WIDTH ([0-9.]+) ;", open(tech_lef).read(), re.S | re.M))
square = {}
for level in range(1, 10):
    metal = "M%d" % level
    if metal in wire_rc and metal in widths:
        square[metal] = float(wire_rc[metal]) * 1000 * float(widths[metal])
    elif "M7" in square:
        square[metal] = square["M7"]
    else:
        fail("no resistance or width for %s" % metal)
    layer_ohms += [metal, "%.4f" % square[metal]]
    if level > 1:
        via = "V%d" % (level - 1)
        if via not in via_rc:
            fail("no resistance for %s in %s" % (via, rc_file))
        layer_ohms += [via, "%.4f" % (float(via_rc[via]) * 1000)]
layer_ohms += ["V9", "%.4f" % (float(via_rc["V8"]) * 1000)]

environment = dict(os.environ)
environment.update({
    "POWER_LIBS": " ".join(libs), "POWER_ODB": odb_path, "POWER_SPEF": spef_path, "POWER_SAIF": window_saif,
    "POWER_SCOPE": "TOP/%s/dut" % bench["top"], "POWER_WORK": work, "POWER_VOLTS": "%g" % volts,
    "POWER_CLOCKS": " ".join("%s %g" % clock for clock in clocks), "POWER_DRIVER": driver,
    "POWER_LOAD_PF": "%g" % (load_ff / 1000), "POWER_SOURCE_LAYER": source_layer,
    "POWER_MACRO_MW": " ".join("%s %g" % (name, macro_mw[name]) for name in design["macros"]),
    "POWER_LAYER_OHMS": " ".join(layer_ohms)})
for name in ["instances.tsv"] + [net + suffix for net in NETS for suffix in [".voltage.csv", ".sp"]]:
    if os.path.exists(os.path.join(work, name)):
        os.remove(os.path.join(work, name))
power_log = os.path.join(work, "power.log")
start = time.time()
with open(power_log, "w") as handle:
    result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", str(arguments.threads), "-exit",
                             os.path.join(HERE, "power_search.tcl")], stdout=handle, stderr=subprocess.STDOUT,
                            env=environment, timeout=arguments.timeout)
print("ran openroad in %.0f s, log %s" % (time.time() - start, power_log))
text = open(power_log, errors="replace").read()
if result.returncode != 0 or "POWER DONE" not in text:
    message = re.search(r"^(Error: .*)$", text, re.M)
    fail("power run failed (%s), see %s" % (message.group(1) if message else "no message", power_log))

# Each rail is solved in a session of its own, on the database and the instance powers alone.
start = time.time()
solvers = {}
for name in NETS:
    environment["POWER_NET"] = name
    log = open(os.path.join(work, "ir_%s.log" % name), "w")
    solvers[name] = (subprocess.Popen(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                                       os.path.join(HERE, "power_search_ir.tcl")], stdout=log,
                                      stderr=subprocess.STDOUT, env=dict(environment)), log)
ir_text = {}
for name, (process, log) in solvers.items():
    try:
        process.wait(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        process.kill()
    log.close()
    ir_text[name] = open(log.name, errors="replace").read()
    if process.returncode != 0 or "IR DONE" not in ir_text[name]:
        for other, _ in solvers.values():
            if other.poll() is None:
                other.kill()
        message = re.search(r"^(IR FAIL .*|Error: .*)$", ir_text[name], re.M)
        fail("%s solver failed (%s), see %s" % (name, message.group(1) if message else "no message", log.name))
print("ran the solvers in %.0f s, logs %s" % (time.time() - start, " ".join("ir_%s.log" % name for name in NETS)))

# FIGURES
# The annotation must reach sign-off's bar of 95% of pins.
annotated = number(r"^saif\s+(\d+)", text, power_log)
unannotated = number(r"^unannotated\s+(\d+)", text, power_log)
annotated_pct = 100 * annotated / (annotated + unannotated)
if annotated_pct < 95:
    fail("%.1f%% of pins annotated from the SAIF" % annotated_pct)
# Only the clock tree's dummy loads (clkload*), whose outputs drive nothing, may lack parasitics.
unparasitic = number(r"Found (\d+) unannotated drivers", text, power_log)
listed = re.search(r"Found \d+ unannotated drivers\.\n((?: \S+\n)*)", text)
drivers = listed.group(1).split() if listed else []
if len(drivers) != unparasitic:
    fail("%d drivers without parasitics, %d listed" % (unparasitic, len(drivers)))
# A repair buffer whose output net has no load (left by a rebuffering) has nothing to annotate
# either; any other driver without parasitics fails.
netlist_text = open(netlist).read()


def loaded(driver):
    instance, pin = driver.rsplit("/", 1)
    match = re.search(r"\s%s\s*\((?:[^;]*?)\.%s\((\S+?)\)" % (re.escape(instance), pin), netlist_text)
    if match is None:
        fail("driver %s is not in the written netlist" % driver)
    return len(re.findall(r"\(%s\)" % re.escape(match.group(1)), netlist_text)) > 1


others = [name for name in drivers if not re.fullmatch(r"clkload\d+/Y", name) and loaded(name)]
if others:
    fail("%d loaded drivers without parasitics, first %s" % (len(others), others[0]))
groups = {}
for group in ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]:
    match = re.search(r"^%s\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)" % group, text, re.M)
    if not match:
        fail("no %s row in the power report" % group)
    try:
        groups[group] = [float(value) * 1e3 for value in match.groups()]
    except ValueError:
        fail("unparsed %s row in the power report" % group)
macros = re.findall(r"^MACRO (\S+) (\S+) (\S+) (\S+)$", text, re.M)
for name in design["macros"]:
    if name not in {master for instance, master, liberty, watts in macros}:
        fail("no %s instance in the power run" % name)
spec_mw = sum(macro_mw[master] for name, master, liberty, watts in macros)
internal, switching, leakage, cells_total = groups["Total"]
total = cells_total + spec_mw
macro_total = groups["Macro"][3] + spec_mw

# The table that the solvers read must hold the power run's total, each macro's figure once.
table_mw = 0.0
with open(os.path.join(work, "instances.tsv")) as handle:
    for line in handle:
        try:
            table_mw += 1e3 * float(line.rstrip("\n").split("\t")[1])
        except (IndexError, ValueError):
            fail("unparsed line in instances.tsv: %s" % line.strip())
if abs(table_mw - total) > 0.002 * total:
    fail("the instance table holds %.2f mW, the power run %.2f mW" % (table_mw, total))

drops = {}
for name in NETS:
    report = re.search(r"Net\s*:\s*%s\b(.*?)######" % name, ir_text[name], re.S)
    if not report:
        fail("no IR report for %s" % name)
    tool_pct = number(r"Percentage drop\s*:\s*(\S+)\s*%", report.group(1), "ir_%s.log" % name)
    sources = re.search(r"^SOURCES %s (\d+) (\S+)" % name, ir_text[name], re.M)
    path = os.path.join(work, name + ".voltage.csv")
    if not os.path.isfile(path) or not sources:
        fail("no voltage map or sources for %s" % name)
    worst = None
    over = []
    with open(path) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip().split(",")
            try:
                drop = (volts - float(fields[5])) if name == "VDD" else float(fields[5])
                x, y = float(fields[3]), float(fields[4])
            except (IndexError, ValueError):
                fail("unparsed line in %s: %s" % (path, line.strip()))
            if worst is None or drop > worst[0]:
                worst = (drop, fields[0], x, y)
            if 100 * drop / volts > ir_limit:
                over.append((fields[0], x, y))
    if worst is None:
        fail("empty voltage map %s" % path)
    pct = 100 * worst[0] / volts
    if abs(pct - tool_pct) > 0.02:
        fail("%s drop %.3f%% from the map, %.3f%% from the solver" % (name, pct, tool_pct))

    # The solver's report gives the table's total even when it draws more, so its sinks are summed.
    deck = os.path.join(work, name + ".sp")
    if not os.path.isfile(deck):
        fail("no SPICE deck of the %s solver" % name)
    amperes = 0.0
    with open(deck) as handle:
        for line in handle:
            if line.startswith("I"):
                try:
                    amperes += float(line.split()[-1])
                except ValueError:
                    fail("unparsed sink in %s: %s" % (deck, line.strip()))
    os.remove(deck)
    drawn_mw = 1e3 * abs(amperes) * volts
    if abs(drawn_mw - table_mw) > 0.005 * table_mw:
        fail("the %s solver draws %.2f mW, the instance table holds %.2f mW" % (name, drawn_mw, table_mw))
    drops[name] = (pct, worst, int(sources.group(1)), sources.group(2), over, drawn_mw)

# REPORT
odb_name = os.path.relpath(odb_path)
lines = [
    "Power and static IR drop with an acquisition search running: ESTIMATE, not a sign-off result",
    "Written by scripts/power_search.py",
    "",
    "database   %s" % odb_name,
    "parasitics %s" % os.path.relpath(spef_path),
    "activity   bench run test=%s on the netlist of the database (Verilator, zero delay, no glitches)," % arguments.test,
    "           SAIF from %.0f to %.0f ns (%.0f ns; RTL run %.0f to %.0f ns)" % (opened, closed, closed - opened,
                                                                            from_ns, to_ns),
    "corner     %s, %.2f V, Liberty of %s and the macros; clocks %s" % (
        CORNER, volts, ", ".join(vt_names[flavour] for flavour in flavours), ", ".join("%s %g ns" % clock for clock in clocks)),
    "annotated  %.1f%% of pins from the SAIF; parasitics on every driver but %d without a load" % (
        annotated_pct, unparasitic),
    "macros     Liberty power of the window plus %s" % ", ".join("%s %g mW" % (name, macro_mw[name])
                                                               for name in design["macros"]),
    "drawn      %s at the solvers' current sinks, for %.2f mW of instance powers" % (
        " and ".join("%s %.2f mW" % (name, drops[name][5]) for name in NETS), table_mw),
    "",
    "power_mw            %8.2f" % total,
    "macro_power_mw      %8.2f  (Liberty %.2f, specification %.2f, %d macros)" % (macro_total, groups["Macro"][3],
                                                                                   spec_mw, len(macros)),
    "internal_power_mw   %8.2f" % internal,
    "switching_power_mw  %8.2f" % switching,
    "leakage_power_mw    %8.2f" % leakage,
    "clock_power_mw      %8.2f" % groups["Clock"][3],
    "sequential_power_mw %8.2f" % groups["Sequential"][3],
    "combinational_mw    %8.2f" % groups["Combinational"][3],
    "",
    "Internal, switching and leakage are the Liberty figures of every cell and macro; the",
    "specification's macro figures come on top of them in power_mw and macro_power_mw.",
    "",
]
status = "within"
for name in NETS:
    pct, worst, shapes, layer, over, drawn_mw = drops[name]
    verdict = "within" if pct <= ir_limit else "OVER"
    if verdict == "OVER":
        status = "OVER"
    lines.append("ir_drop_%s_pct      %6.3f  (%.1f mV at %s (%.3f, %.3f), %s the %g%% limit; %d sources on %s)" % (
        name, pct, 1000 * worst[0], worst[1], worst[2], worst[3], verdict, ir_limit, shapes, layer))
    if over:
        lines.append("  %d instances over %g%%, in x %.1f to %.1f um and y %.1f to %.1f um" % (
            len({terminal[0] for terminal in over}), ir_limit, min(t[1] for t in over), max(t[1] for t in over),
            min(t[2] for t in over), max(t[2] for t in over)))
lines += ["", "RESULT ESTIMATE %s, IR drop %s the limit" % (arguments.test, status)]
os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
with open(arguments.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
