import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--work", required=True, help="folder for the netlist, bench and logs")
parser.add_argument("--models", default="tb/models")
parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                    help="simulate COPY in place of the design file FILE")
parser.add_argument("--source", choices=("auto", "rtl", "netlist"), default="auto",
                    help="simulate the RTL, the Yosys netlist of the RTL, or the RTL when Icarus accepts it")
parser.add_argument("--timeout", type=int, default=1200)
arguments = parser.parse_args()


def fail(message):
    print("xcheck: FAILED, " + message)
    sys.exit(1)


def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail("cannot run %s, not on PATH" % command[0])
    except subprocess.TimeoutExpired:
        fail("%s did not finish in %d s, see %s" % (command[0], timeout, log))
    return result.returncode, open(log).read()


# INPUTS
if not os.path.isfile(arguments.design):
    fail("missing " + arguments.design)
design = json.load(open(arguments.design))
try:
    top = design["top"]
    files = list(design["files"])
    clocks = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}
    resets = {reset["port"]: reset["active"] for reset in [design["reset"]] + design.get("more_resets", [])}
except (KeyError, TypeError, ValueError) as error:
    fail("%s lacks the top, files, clocks or reset entries (%s)" % (arguments.design, error))
if any(active not in ("low", "high") for active in resets.values()):
    fail("a reset in %s is neither active low nor active high" % arguments.design)

for change in arguments.replace:
    original, _, copy = change.partition("=")
    if original not in files:
        fail("--replace names %s, which is not a design file" % original)
    files[files.index(original)] = copy
models = sorted(glob.glob(os.path.join(arguments.models, "*.sv")))
if not models:
    fail("no SRAM or clock gate model in " + arguments.models)
for path in files + models:
    if not os.path.isfile(path):
        fail("missing input " + path)
os.makedirs(arguments.work, exist_ok=True)
for tool in ("iverilog", "vvp", "yosys"):
    if shutil.which(tool) is None:
        fail("%s is not on PATH" % tool)

# ICARUS ON THE RTL
# Icarus 13 rejects some SystemVerilog (unpacked array parameters among them), so the RTL is tried
# first and a refusal is listed before the netlist is used.
source = arguments.source
refusals = []
if source in ("auto", "rtl"):
    status, text = run(["iverilog", "-g2012", "-o", os.path.join(arguments.work, "rtl.vvp"), "-s", top] + files + models,
                       os.path.join(arguments.work, "iverilog_rtl.log"), arguments.timeout)
    if status != 0:
        refusals = [line.strip() for line in text.splitlines() if re.search(r"\b(sorry|error|syntax)\b", line, re.I)]
        if not refusals:
            refusals = ["iverilog exited with %d and gave no reason" % status]
        if source == "rtl":
            fail("Icarus cannot compile the RTL: " + "; ".join(refusals))
        source = "netlist"
    else:
        source = "rtl"

# NETLIST OF THE RTL
# read_slang elaborates and flattens the RTL, and write_verilog keeps the logic at word level without
# optimisation. Icarus has no $bwmux, so it is rewritten as gates first. The models stay blackboxes and
# are simulated from their own files.
sources = files
if source == "netlist":
    netlist = os.path.join(arguments.work, top + "_rtl_netlist.v")
    script = os.path.join(arguments.work, "netlist.ys")
    with open(script, "w") as handle:
        handle.write("read_verilog -sv -lib %s\n" % " ".join(models))
        handle.write("read_slang --ignore-assertions --top %s %s\n" % (top, " ".join(files)))
        handle.write("hierarchy -check -top %s\n" % top)
        handle.write("proc\n")
        handle.write("bwmuxmap\n")
        handle.write("write_verilog -noattr %s\n" % netlist)
    status, text = run(["yosys", "-q", "-s", script], os.path.join(arguments.work, "yosys.log"), arguments.timeout)
    if status != 0 or not os.path.isfile(netlist):
        fail("Yosys could not write the netlist of the RTL, see %s" % os.path.join(arguments.work, "yosys.log"))
    sources = [netlist]

# PORTS
# The port list is read from the elaborated top, so that no output is left out of the check.
port_list = os.path.join(arguments.work, "ports.txt")
status, text = run(["yosys", "-q", "-p", "read_verilog -sv -lib %s; read_slang --ignore-assertions --top %s %s; "
                    "hierarchy -top %s; tee -q -o %s portlist %s"
                    % (" ".join(models), top, " ".join(files), top, port_list, top)],
                   os.path.join(arguments.work, "ports.log"), arguments.timeout)
if status != 0 or not os.path.isfile(port_list):
    fail("Yosys could not elaborate %s for its port list, see %s" % (top, os.path.join(arguments.work, "ports.log")))
ports = []
for line in open(port_list):
    if not line.strip() or line.strip() == "module " + top:
        continue
    match = re.fullmatch(r"(input|output|inout) \[(\d+):(\d+)\] (\S+)", line.strip())
    if match is None:
        fail("cannot read the port list line: " + line.strip())
    if match.group(1) == "inout":
        fail("port %s is inout, which the bench neither drives nor checks" % match.group(4))
    ports.append((match.group(4), match.group(1), abs(int(match.group(2)) - int(match.group(3))) + 1))
outputs = [(name, width) for name, direction, width in ports if direction == "output"]
for name in list(clocks) + list(resets):
    if name not in [port[0] for port in ports]:
        fail("%s names %s, which is not a port of %s" % (arguments.design, name, top))
if not outputs:
    fail("%s has no output" % top)

# BENCH
# Clocks run at their own periods and every other input is held at zero. All resets are asserted at
# power-up, then each reset alone, for four periods of the slowest clock. Every output is sampled on
# each falling edge of the fastest clock over a window that starts once the slowest domain is out of reset.
slowest = max(clocks.values())
fastest = min(clocks, key=clocks.get)
settle = 8 * slowest
window = 8 * slowest


def declaration(width):
    return "" if width == 1 else "[%d:0] " % (width - 1)


def asserted(name, on):
    active = resets[name] == "high"
    return "1'b%d" % (1 if active == on else 0)


# The outputs are also sampled before any reset, where some must be X, so that a bench that
# cannot show X does not pass.
BEFORE = "none yet"
phases = [("power-up, all resets", list(resets))] + [(name, [name]) for name in resets]
bench = ["`timescale 1ns/1ps", "module xcheck_bench;"]
for name, direction, width in ports:
    kind = "logic" if direction == "input" else "wire"
    bench.append("    %s %s%s;" % (kind, declaration(width), name))
bench.append("")
for name, period in clocks.items():
    bench.append("    initial %s = 1'b0;" % name)
    bench.append("    always #%.4f %s = !%s;" % (period / 2, name, name))
bench.append("")
bench.append("    %s dut (%s);" % (top, ", ".join(".%s(%s)" % (name, name) for name, _, _ in ports)))
bench.append("")
bench.append("    task automatic sample(input string phase, input int edges);")
bench.append("        bit [%d:0] reported;" % (len(outputs) - 1))
bench.append("        reported = '0;")
bench.append("        repeat (edges) begin")
bench.append("            @(negedge %s);" % fastest)
for index, (name, width) in enumerate(outputs):
    bench.append("            if (!reported[%d] && $isunknown(%s)) begin" % (index, name))
    bench.append("                $display(\"XCHECK UNKNOWN %%s|%s|%%b\", phase, %s);" % (name, name))
    bench.append("                reported[%d] = 1'b1;" % index)
    bench.append("            end")
bench.append("        end")
bench.append("        $display(\"XCHECK SAMPLED %s\", phase);")
bench.append("    endtask")
bench.append("")
bench.append("    initial begin")
for name, direction, width in ports:
    if direction == "input" and name not in clocks and name not in resets:
        bench.append("        %s = '0;" % name)
for name in resets:
    bench.append("        %s = %s;" % (name, asserted(name, False)))
bench.append("        sample(\"%s\", 16);" % BEFORE)
for phase, names in phases:
    bench.append("        #%.3f;" % (2 * slowest))
    for name in names:
        bench.append("        %s = %s;" % (name, asserted(name, True)))
    bench.append("        #%.3f;" % (4 * slowest))
    for name in names:
        bench.append("        %s = %s;" % (name, asserted(name, False)))
    bench.append("        #%.3f;" % settle)
    bench.append("        sample(\"%s\", %d);" % (phase, int(window / clocks[fastest])))
bench.append("        $display(\"XCHECK END\");")
bench.append("        $finish;")
bench.append("    end")
bench.append("endmodule")
bench_path = os.path.join(arguments.work, "xcheck_bench.sv")
with open(bench_path, "w") as handle:
    handle.write("\n".join(bench) + "\n")

# SIMULATION
program = os.path.join(arguments.work, "xcheck.vvp")
status, text = run(["iverilog", "-g2012", "-o", program, "-s", "xcheck_bench", bench_path] + sources + models,
                   os.path.join(arguments.work, "iverilog.log"), arguments.timeout)
if status != 0:
    fail("Icarus cannot compile the %s, see %s" % (source, os.path.join(arguments.work, "iverilog.log")))
status, text = run(["vvp", "-n", program], os.path.join(arguments.work, "vvp.log"), arguments.timeout)
if status != 0:
    fail("the simulation stopped with status %d, see %s" % (status, os.path.join(arguments.work, "vvp.log")))

unknown = {phase: [] for phase, _ in [(BEFORE, [])] + phases}
sampled = []
finished = False
for line in text.splitlines():
    if not line.startswith("XCHECK"):
        continue
    match = re.fullmatch(r"XCHECK UNKNOWN (.+)\|(\w+)\|([01xzXZ]+)", line)
    if match and match.group(1) in unknown:
        unknown[match.group(1)].append("%s=%s" % (match.group(2), match.group(3)))
        continue
    match = re.fullmatch(r"XCHECK SAMPLED (.+)", line)
    if match and match.group(1) in unknown:
        sampled.append(match.group(1))
        continue
    if line == "XCHECK END":
        finished = True
        continue
    fail("cannot read the bench line: " + line)
if not finished or sampled != [BEFORE] + [phase for phase, _ in phases]:
    fail("the simulation ended before every phase was sampled, see %s" % os.path.join(arguments.work, "vvp.log"))
if not unknown[BEFORE]:
    fail("no output is X before reset, so the simulation does not show X")

# RESULT
lines = []
for phase, _ in phases:
    if unknown[phase]:
        lines.append("xcheck: after reset %s: X or Z on %s MISS" % (phase, ", ".join(unknown[phase])))
    else:
        lines.append("xcheck: after reset %s: %d outputs defined PASS" % (phase, len(outputs)))
misses = sum(1 for phase, _ in phases if unknown[phase])
report_path = os.path.join(arguments.work, "xcheck.txt")
with open(report_path, "w") as report:
    report.write("Four-state reset check of %s with Icarus\n" % top)
    if source == "netlist":
        report.write("Simulated the Yosys netlist of the RTL (read_slang, proc, bwmuxmap, write_verilog), "
                     "because Icarus cannot compile the RTL:\n")
        for line in refusals:
            report.write("  %s\n" % line)
    else:
        report.write("Simulated the RTL\n")
    for change in arguments.replace:
        report.write("Test input: %s\n" % change)
    report.write("Outputs checked: %s\n" % ", ".join(name for name, _ in outputs))
    report.write("Unknown before any reset: %s\n" % ", ".join(unknown[BEFORE]))
    report.write("Inputs held at zero, sampled on every falling %s edge for %.0f ns after %.0f ns of settling\n\n"
                 % (fastest, window, settle))
    for line in lines:
        report.write(line + "\n")

for line in refusals:
    print("xcheck: Icarus refuses the RTL: " + line)
if source == "netlist":
    print("xcheck: simulated the Yosys netlist of the RTL instead")
for line in lines:
    print(line)
print("xcheck: %s, see %s" % ("FAILED, %d phases with X or Z outputs" % misses if misses else "passed", report_path))
sys.exit(1 if misses else 0)
