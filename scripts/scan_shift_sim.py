import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--odb", help="stitched database, written out as the netlist under test")
source.add_argument("--netlist", help="netlist under test, instead of --odb")
parser.add_argument("--report", required=True, help="report of flow/scan_stitch.py")
parser.add_argument("--work", required=True, help="scratch folder")
parser.add_argument("--design", default="design.json")
parser.add_argument("--models", default="tb/models")
parser.add_argument("--cut", type=int, metavar="CHAIN",
                    help="cut the link into the middle flop of CHAIN in a scratch copy of the netlist")
parser.add_argument("--timeout", type=int, default=7200, help="seconds for compilation and for simulation")
arguments = parser.parse_args()


def fail(message):
    print("SCAN SHIFT FAIL: " + message)
    sys.exit(1)


def run(command, log, timeout):
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail("%s is not installed" % command[0])
    except subprocess.TimeoutExpired:
        fail("%s timed out after %d s, see %s" % (command[0], timeout, log))
    print("ran %s in %.0f s" % (os.path.basename(command[0]), time.time() - start))
    return result.returncode


# INPUTS
for path in [arguments.report, arguments.design, arguments.odb or arguments.netlist]:
    if not os.path.isfile(path):
        fail("missing %s" % path)
for tool in ["iverilog", "vvp"] + (["openroad"] if arguments.odb else []):
    if shutil.which(tool) is None:
        fail("%s is not installed" % tool)
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    fail("FLOW_HOME is not set")
kit_models = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
kit_libs = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
design = json.load(open(arguments.design))
os.makedirs(arguments.work, exist_ok=True)
work = os.path.abspath(arguments.work)

# CHAINS
# The stitch report gives each chain's flop count and polarity. Lockup latches pass their bit in
# the low phase of the same shift clock, so they add no cycle.
chains = {}
order = {}
verdict = None
for line in open(arguments.report):
    if line.startswith("CHAIN "):
        match = re.match(r"^CHAIN (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] flops (\d+) lockups (\d+) "
                         r"polarity (true|inverted) ", line)
        if not match:
            fail("unparsed report line: " + line.strip())
        index, port_in, port_out, length, lockups, polarity = match.groups()
        if not int(index) == int(port_in) == int(port_out):
            fail("chain %s joins scan_in[%s] to scan_out[%s]" % (index, port_in, port_out))
        chains[int(index)] = {"length": int(length), "lockups": int(lockups), "inverted": polarity == "inverted"}
    elif line.startswith("ORDER ") and not line.startswith("ORDER chain"):
        match = re.match(r"^ORDER (\d+) (\d+) (\S+) (\S+) (true|inverted)$", line.strip())
        if not match:
            fail("unparsed report line: " + line.strip())
        order.setdefault(int(match.group(1)), []).append(match.group(3))
    elif line.startswith("RESULT "):
        verdict = line.strip()
if verdict != "RESULT PASS":
    fail("the stitch report ends in %s" % (verdict or "no RESULT line"))
if sorted(chains) != list(range(8)):
    fail("the report lists chains %s, not 0 to 7" % sorted(chains))
for index, chain in chains.items():
    if chain["length"] < 2:
        fail("chain %d has %d flops" % (index, chain["length"]))
    if chain["inverted"] != (chain["length"] % 2 == 1):
        fail("chain %d of %d flops is reported %s" % (index, chain["length"],
                                                       "inverted" if chain["inverted"] else "true"))
    if len(order.get(index, [])) != chain["length"]:
        fail("the report orders %d flops on chain %d of %d" % (len(order.get(index, [])), index, chain["length"]))

# NETLIST
netlist = os.path.join(work, "scan_netlist.v")
if arguments.odb:
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        # Macro Liberty gives the SRAM pins as buses, as the behavioural models have them.
        for macro in design["macros"]:
            handle.write("read_liberty %s\n" % os.path.join(kit_libs, macro + ".lib"))
        handle.write("read_db %s\n" % os.path.abspath(arguments.odb))
        handle.write("write_verilog %s\n" % netlist)
    if run(["openroad", "-no_splash", "-no_init", "-threads", "4", "-exit", script],
           os.path.join(work, "write_netlist.log"), arguments.timeout) != 0 or not os.path.isfile(netlist):
        fail("write_verilog failed, see %s" % os.path.join(work, "write_netlist.log"))
else:
    shutil.copyfile(arguments.netlist, netlist)
text = open(netlist).read()

top = design["top"]
body = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
if not body:
    fail("no module %s in %s" % (top, netlist))
ports = {}
for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body.group(1), re.M):
    for name in names.split(","):
        ports[name.strip()] = (direction, width)
for name in ["scan_en", "test_mode", "scan_in", "scan_out"]:
    if name not in ports:
        fail("netlist has no port %s" % name)

# Instances as "MASTER NAME (" at the start of a statement.
instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
masters = set()
latches = 0
for master, name in instance.findall(text):
    if master not in ("module", "input", "output", "wire", "assign"):
        masters.add(master)
        latches += name.lstrip("\\").startswith("scan_lockup_")
if latches != sum(chain["lockups"] for chain in chains.values()):
    fail("the netlist holds %d lockup latches and the report %d" %
         (latches, sum(chain["lockups"] for chain in chains.values())))

# BAD INPUT
# One chain link is cut in the scratch copy by tying the middle flop's scan input low.
if arguments.cut is not None:
    if arguments.cut not in chains:
        fail("no chain %d to cut" % arguments.cut)
    victim = order[arguments.cut][len(order[arguments.cut]) // 2].replace("\\", "")
    pattern = re.compile(r"(\s\\?%s\s*\((?:[^;]*?))\.SI\(([^)]*)\)" % re.escape(victim), re.S)
    text, count = pattern.subn(r"\1.SI(1'b0)", text, count=1)
    if count != 1:
        fail("flop %s is not in the netlist" % victim)
    netlist = os.path.join(work, "scan_netlist_cut.v")
    with open(netlist, "w") as handle:
        handle.write(text)
    print("cut the scan input of %s on chain %d" % (victim, arguments.cut))

# MODELS
# The kit ships RVT models only. Other flavours are the same functions under another suffix, so
# their modules are renamed into the scratch folder. Every flop and latch output changes 50 ps
# after its clock: with zero-delay clock buffers, a flop on a deeper branch of the tree would
# otherwise take its neighbour's new value in the same time step and the chain would lose a bit.
kit_files = sorted(glob.glob(os.path.join(kit_models, "asap7sc7p5t_*_RVT_*.v"))) + \
    [os.path.join(kit_models, "empty.v")]
if len(kit_files) < 6:
    fail("no ASAP7 cell models in %s" % kit_models)
flavours = sorted({match.group(1) for match in (re.search(r"_ASAP7_75t_(\w+)$", master) for master in masters)
                   if match})
model_files = []
delayed = 0
for flavour in flavours:
    for path in kit_files:
        renamed = os.path.join(work, os.path.basename(path).replace("RVT", flavour + "VT").replace(
            "empty", "empty_" + flavour))
        with open(path) as handle:
            content = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, handle.read())
        content, count = re.subn(r"\bbuf \((QN?), ", r"buf #0.05 (\1, ", content)
        delayed += count
        with open(renamed, "w") as handle:
            handle.write(content)
        model_files.append(renamed)
if delayed == 0:
    fail("no flop output found to delay in the kit's models")
for macro in design["macros"]:
    path = os.path.join(arguments.models, macro + ".sv")
    if not os.path.isfile(path):
        fail("missing model %s" % path)
    model_files.append(path)
defined = set()
for path in model_files:
    defined |= set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
missing = sorted(masters - defined)
if missing:
    fail("no model for %s" % " ".join(missing))

# STIMULUS
# Every chain takes 16 alternating bits, a walking one, a walking zero and its own index, so a
# lost, added or swapped link changes what comes out.
patterns = []
for index in range(8):
    walking_one = [1 if bit == 2 + index else 0 for bit in range(16)]
    walking_zero = [0 if bit == 13 - index else 1 for bit in range(16)]
    code = [(index >> bit) & 1 for bit in range(7, -1, -1)]
    patterns.append([bit % 2 for bit in range(16)] + walking_one + walking_zero + code)
length = len(patterns[0])
longest = max(chain["length"] for chain in chains.values())
edges = longest + length + 8

stimulus = []
expected = []
checked = [0] * 8
for edge in range(edges):
    stimulus.append("".join(str(patterns[index][edge]) if edge < length else "0" for index in range(7, -1, -1)))
    row = []
    for index in range(7, -1, -1):
        chain = chains[index]
        # The bit presented before edge k leaves the last flop after edge k + n - 1.
        source_edge = edge - (chain["length"] - 1)
        if source_edge < 0:
            row.append("x")
            continue
        bit = patterns[index][source_edge] if source_edge < length else 0
        row.append(str(bit ^ int(chain["inverted"])))
        checked[index] += 1
    expected.append("".join(row))
with open(os.path.join(work, "stimulus.mem"), "w") as handle:
    handle.write("\n".join(stimulus) + "\n")
with open(os.path.join(work, "expected.mem"), "w") as handle:
    handle.write("\n".join(expected) + "\n")

# TESTBENCH
# Every clock port takes the one test clock. Resets are held inactive.
clocks = [clock["port"] for clock in design["clocks"]]
resets = {design["reset"]["port"]: design["reset"]["active"]}
for reset in design.get("more_resets", []):
    resets[reset["port"]] = reset["active"]
connections = []
for name, (direction, width) in sorted(ports.items()):
    if name in clocks:
        value = "test_clk"
    elif name in ("scan_en", "test_mode"):
        value = "1'b1"
    elif name == "scan_in":
        value = "scan_in"
    elif name == "scan_out":
        value = "scan_out"
    elif direction == "input":
        value = "1'b1" if resets.get(name) == "low" else "'0"
    else:
        value = ""
    connections.append("        .%s(%s)" % (name, value))
bench = """`timescale 1ns/1ps
module scan_shift_tb;
    localparam int EDGES = %d;
    reg test_clk = 1'b0;
    reg [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;
    reg [7:0] stimulus [0:EDGES-1];
    reg [7:0] expected [0:EDGES-1];
    integer checked [0:7];
    integer errors [0:7];
    integer first_error [0:7];
    integer edge_number;
    integer chain;
    integer shown = 0;

    %s dut (
%s
    );

    initial begin
        $readmemb("%s", stimulus);
        $readmemb("%s", expected);
        for (chain = 0; chain < 8; chain = chain + 1) begin
            checked[chain] = 0;
            errors[chain] = 0;
            first_error[chain] = -1;
        end
        // Clock gate latches load their test enable while the clock is low.
        #20;
        for (edge_number = 0; edge_number < EDGES; edge_number = edge_number + 1) begin
            #1 scan_in = stimulus[edge_number];
            #4 test_clk = 1'b1;
            #4;
            for (chain = 0; chain < 8; chain = chain + 1) begin
                if (expected[edge_number][chain] !== 1'bx) begin
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected[edge_number][chain]) begin
                        errors[chain] = errors[chain] + 1;
                        if (first_error[chain] < 0) first_error[chain] = edge_number;
                        if (shown < 40) begin
                            $display("MISMATCH chain %%0d edge %%0d expected %%b got %%b", chain, edge_number,
                                     expected[edge_number][chain], scan_out[chain]);
                            shown = shown + 1;
                        end
                    end
                end
            end
            #1 test_clk = 1'b0;
            if (edge_number %% 500 == 499) $display("PROGRESS %%0d of %%0d shift clocks", edge_number + 1, EDGES);
        end
        for (chain = 0; chain < 8; chain = chain + 1) begin
            $display("RESULT chain %%0d checked %%0d errors %%0d first_error_edge %%0d", chain, checked[chain],
                     errors[chain], first_error[chain]);
        end
        $display("DONE");
        $finish;
    end
endmodule
""" % (edges, top, ",\n".join(connections), os.path.join(work, "stimulus.mem"), os.path.join(work, "expected.mem"))
bench_path = os.path.join(work, "scan_shift_tb.v")
with open(bench_path, "w") as handle:
    handle.write(bench)

# SIMULATION
# The cells have zero delay. A race between a clock branch and a scan link can only lose a bit,
# which the exact delay check below reports, so it never hides a broken chain.
image = os.path.join(work, "scan_shift.vvp")
if os.path.exists(image):
    os.remove(image)
compile_log = os.path.join(work, "compile.log")
if run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image, bench_path, netlist] + model_files,
       compile_log, arguments.timeout) != 0 or not os.path.isfile(image):
    fail("iverilog failed, see %s" % compile_log)
simulation_log = os.path.join(work, "simulation.log")
status = run(["vvp", "-n", image], simulation_log, arguments.timeout)
output = open(simulation_log).read()
if status != 0 or "\nDONE" not in output:
    fail("simulation did not finish, see %s" % simulation_log)

# RESULTS
results = {}
for line in output.splitlines():
    match = re.match(r"^RESULT chain (\d+) checked (\d+) errors (\d+) first_error_edge (-?\d+)$", line)
    if match:
        results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
failed = False
print("chain  flops  lockups  polarity  bits checked  errors")
for index in range(8):
    if index not in results:
        fail("no result for chain %d in %s" % (index, simulation_log))
    count, errors, first = results[index]
    chain = chains[index]
    print("%5d  %5d  %7d  %-8s  %12d  %6d" % (index, chain["length"], chain["lockups"],
                                           "inverted" if chain["inverted"] else "true", count, errors))
    if count != checked[index] or count < length:
        print("chain %d: %d bits checked, %d expected" % (index, count, checked[index]))
        failed = True
    if errors:
        print("chain %d: %d of %d bits wrong, first after edge %d" % (index, errors, count, first))
        failed = True
for line in output.splitlines():
    if line.startswith("MISMATCH"):
        print(line)
if failed:
    fail("see %s" % simulation_log)
print("SCAN SHIFT PASS: %d chains, %d shift clocks, every bit out with its polarity after exactly its chain length"
      % (len(chains), edges))
