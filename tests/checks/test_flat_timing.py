#!/usr/bin/env python3
# Flat timing check on made-up skew

import os
import re
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
make_arguments = sys.argv[1:]
build = next((argument.split("=", 1)[1] for argument in make_arguments if argument.startswith("BUILD=")), "build")
work = os.path.join(build, "checks", "test_flat")
delay_buffers = 8
delayed_slice = "u_slice3"


def make(*targets, **variables):
    command = ["make", "--no-print-directory", "-C", root, *make_arguments, *targets]
    command += [f"{name}={value}" for name, value in variables.items()]
    return subprocess.run(command, capture_output=True, text=True)


def run_check(name, **variables):
    """Run the check at func and SS, and return its verdict and each level's mean clock arrival."""
    print(f"case {name}")
    result = make("flat-timing-func-ss", CHECK_WORK=work, **variables)
    output = result.stdout + result.stderr
    verdict = [line for line in output.splitlines() if line.startswith(("PASS flat_timing", "FAIL flat_timing"))]
    verdict = verdict[-1] if verdict else ""
    print("  " + (verdict or "no verdict"))
    means = {}
    for level, mean in re.findall(r"flat timing:\s+(top|u_slice\d) flop\s+\d+\s+\S+\s+(\S+)\s+\S+", output):
        means[level] = float(mean)
    if delayed_slice in means:
        print(f"  mean late clock arrival at {delayed_slice}: {means[delayed_slice]:.1f} ps")
    return result.returncode, verdict, means


# Write the netlists and parasitics and time the unit as built
print("writing the netlists and parasitics")
result = make(*(os.path.join(work, name) for name in ("netlist/sxu_top.v", "netlist/sxu_slice.v",
                                                      "timing/sxu_top.spef", "timing/sxu_slice.spef")),
              CHECK_WORK=work)
top_netlist = os.path.join(root, work, "netlist", "sxu_top.v")
if result.returncode != 0 or not os.path.exists(top_netlist):
    print(result.stdout + result.stderr)
    print("MISS no netlists to time")
    print("0 passed, 1 failed")
    sys.exit(1)
_, good_verdict, good_means = run_check("as built")

misses = []

# lower the skew limit below any real tree
status, verdict, _ = run_check("skew limit lowered to 1 ps", FLAT_SKEW_LIMIT=1)
if status == 0 or not re.search(r"core_clk skew [\d.]+ ps over 1 ps", verdict):
    misses.append(f"skew limit lowered: {verdict or 'no verdict'}")

# Delay one slice's clock pin behind a chain of buffers in a copy of the top netlist
text = open(top_netlist).read()
start = re.search(r"\ssxu_slice\s+" + delayed_slice + r"\s+\(", text).start()
end = text.index(";", start)
statement = text[start:end]
clock_net = re.search(r"\.core_clk\(([^()]+)\)", statement).group(1)
statement = statement.replace(f".core_clk({clock_net})", f".core_clk(skew_test_net_{delay_buffers})")
chain = [f" wire skew_test_net_{index};" for index in range(1, delay_buffers + 1)]
source = clock_net
for index in range(1, delay_buffers + 1):
    chain.append(f" BUFx2_ASAP7_75t_R skew_test_buffer_{index} (.A({source}), .Y(skew_test_net_{index}));")
    source = f"skew_test_net_{index}"
delayed = text[:start] + statement + text[end:]
delayed = delayed.replace("endmodule", "\n".join(chain) + "\nendmodule", 1)
delayed_netlist = os.path.join(root, work, "netlist", "sxu_top_delayed.v")
with open(delayed_netlist, "w") as output:
    output.write(delayed)
status, verdict, means = run_check(f"{delay_buffers} buffers on {delayed_slice}/core_clk", FLAT_TOP_NETLIST=delayed_netlist)
if status == 0 or "core_clk skew" not in verdict:
    misses.append(f"delayed slice clock: {verdict or 'no verdict'}")
elif delayed_slice not in means or delayed_slice not in good_means:
    misses.append(f"delayed slice clock: no arrival reported for {delayed_slice}")
elif means[delayed_slice] - good_means[delayed_slice] < 50:
    misses.append(f"delayed slice clock: {delayed_slice} arrives only "
                  f"{means[delayed_slice] - good_means[delayed_slice]:.1f} ps later")

for miss in misses:
    print(f"MISS {miss}")
print(f"{2 - len(misses)} passed, {len(misses)} failed")
sys.exit(1 if misses else 0)
