#!/usr/bin/env python3
# Scan shift check on broken slice netlists

import importlib.util
import os
import re
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
make_arguments = sys.argv[1:]
build = next((argument.split("=", 1)[1] for argument in make_arguments if argument.startswith("BUILD=")), "build")
work = os.path.join(build, "checks", "test_scan")

# Keep the checkout free of compiled files
sys.dont_write_bytecode = True
spec = importlib.util.spec_from_file_location("scan_chains", os.path.join(root, "checks/scan/scan_chains.py"))
scan_chains = importlib.util.module_from_spec(spec)
spec.loader.exec_module(scan_chains)


def make(*targets, **variables):
    command = ["make", "--no-print-directory", "-C", root, *make_arguments, *targets]
    command += [f"{name}={value}" for name, value in variables.items()]
    return subprocess.run(command, capture_output=True, text=True)


def instance_text(text, name):
    """Span of one instance's statement in a netlist."""
    for token in (name, "\\" + name):
        match = re.search(r"\s" + re.escape(token) + r"\s+\(", text)
        if match:
            return match.start() + 1, text.index(";", match.start())
    raise RuntimeError(f"no instance {name} in the netlist")


def reconnect(text, instance, pin, net):
    start, end = instance_text(text, instance)
    statement, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise RuntimeError(f"{instance} has no pin {pin}")
    return text[:start] + statement + text[end:]


# Write the good netlist and trace its chains
print("writing the slice netlist")
result = make(os.path.join(work, "netlist", "sxu_slice.v"), CHECK_WORK=work)
good_netlist = os.path.join(root, work, "netlist", "sxu_slice.v")
if result.returncode != 0 or not os.path.exists(good_netlist):
    print(result.stdout + result.stderr)
    print("MISS no slice netlist to break")
    print("0 passed, 1 failed")
    sys.exit(1)
modules = scan_chains.read_netlist(good_netlist)
models = scan_chains.read_models(
    [os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell", name)
     for name in sorted(os.listdir(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                "platforms/asap7/verilog/stdcell")))
     if re.match(r"asap7sc7p5t_.*_RVT_TT_.*\.v$", name)]
    + [os.path.join(root, "sim/macros/fakeregfile_64x64.sv"), os.path.join(root, "sim/macros/fakeram_256x64.sv"),
       os.path.join(root, "sim/cells/ICGx1_ASAP7_75t_R.sv")])
design = scan_chains.Design(modules, models, "sxu_slice")
chains = len(modules["sxu_slice"].buses["scan_in"])
flops = {chain: [flop for _, flop in design.walk("sxu_slice", f"scan_out[{chain}]")[1][::-1]]
         for chain in range(chains)}
print(f"slice netlist has {chains} chains")
text = open(good_netlist).read()

# Plant one fault in each copy. The chain numbers hold for the five and the nine chain slice.
cases = []

# swap the scan inputs of chains 1 and 2
swapped = reconnect(text, flops[1][0], "SI", "scan_in[2]")
swapped = reconnect(swapped, flops[2][0], "SI", "scan_in[1]")
cases.append(("swapped scan inputs", swapped, {1, 2}))

# cut chain 3 in its middle
middle = flops[3][len(flops[3]) // 2]
cases.append(("open scan input", reconnect(text, middle, "SI", ""), {3}))

# hold scan_en low at one flop of the last core chain, which then takes its data input
core_chain = chains - 2
cases.append(("scan enable held low", reconnect(text, flops[core_chain][10], "SE", "1'b0"), {core_chain}))

# clock a spare flop from the first core chain's clock net; it is then a plain flop off the chains
spare = re.search(r"\s\\?(spare_[gn][0-9_]+_flop_a)\s+\(", text)
if spare is None:
    print("MISS no spare flop in the slice netlist")
    print("0 passed, 1 failed")
    sys.exit(1)
start, end = instance_text(text, flops[0][0])
clock = re.search(r"\.CLK\(([^()]*)\)", text[start:end]).group(1)
cases.append(("spare flop on a clock", reconnect(text, spare.group(1), "CLK", clock), set()))

misses = []
for name, netlist, broken in cases:
    case_work = os.path.join(work, re.sub(r"\W+", "_", name))
    os.makedirs(os.path.join(root, case_work), exist_ok=True)
    path = os.path.join(root, case_work, "sxu_slice.v")
    with open(path, "w") as output:
        output.write(netlist)
    print(f"case {name}: chains {sorted(broken)} broken")
    result = make("scan-shift-slice", CHECK_WORK=case_work, SLICE_CHECK_NETLIST=path)
    output = result.stdout + result.stderr
    verdict = [line for line in output.splitlines() if line.startswith(("PASS scan_shift", "FAIL scan_shift"))]
    print("  " + (verdict[-1] if verdict else "no verdict"))
    failing = set()
    if verdict and verdict[-1].startswith("FAIL"):
        match = re.search(r"chains ([\d, ]+)", verdict[-1])
        failing = {int(chain) for chain in match.group(1).split(", ")} if match else set()
    for line in output.splitlines():
        if line.startswith("chain "):
            print("  " + line)
    log = os.path.join(root, case_work, "scan", "sxu_slice", "simulation.log")
    simulation = open(log).read() if os.path.exists(log) else ""
    simulated = {int(chain) for chain in re.findall(r"SCAN chain (\d+) FAIL", simulation)}
    if result.returncode == 0:
        misses.append(f"{name}: the check passed")
    elif failing != broken:
        misses.append(f"{name}: failing chains {sorted(failing)}, expected {sorted(broken)}")
    elif not broken <= simulated:
        misses.append(f"{name}: the simulation passed chains {sorted(broken - simulated)}")

for miss in misses:
    print(f"MISS {miss}")
print(f"{len(cases) - len(misses)} passed, {len(misses)} failed")
sys.exit(1 if misses else 0)
