#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import time

from scan_shift import ROOT, cell_models, fail, inputs, need

# the slice's credit flop, whose output leaves on smp_credit
BROKEN_FLOP = "credit$_SDFF_PN0_"


# a copy of the netlist in which one flop takes its own output as D, so no reset reaches it
def remove_reset(netlist, flop, target):
    with open(netlist) as source:
        text = source.read()
    pattern = re.compile(r"(SDFH\w+\s+" + re.escape("\\" + flop) + r"\s+\((?:[^;]*?))\.QN\(([^()]*)\)([^;]*?)\.D\(([^()]*)\)", re.S)
    text, count = pattern.subn(lambda match: f"{match[1]}.QN({match[2]}){match[3]}.D({match[2]})", text, count=1)
    if count != 1:
        fail(f"cannot find the D input of {flop} in {netlist}")
    with open(target, "w") as copy:
        copy.write(text)
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["lse_slice", "lse_top"], default="lse_slice")
    parser.add_argument("--break", dest="broken", action="store_true", help=f"remove the reset of {BROKEN_FLOP} in a copy")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    paths = inputs()
    level = arguments.level
    out = os.path.join(paths["out"], level + ("_broken" if arguments.broken else ""))
    os.makedirs(out, exist_ok=True)

    slice_netlist = need(paths["slice_netlist"])
    netlists = [slice_netlist]
    if level == "lse_top":
        netlists.insert(0, need(paths["top_netlist"]))
    if arguments.broken:
        netlists[-1] = remove_reset(slice_netlist, BROKEN_FLOP, os.path.join(out, "lse_slice_broken.v"))
        print(f"broken: {BROKEN_FLOP} keeps its power-up value")

    started = time.time()
    models = cell_models(paths["out"], netlists)
    binary = os.path.join(out, "reset_x.vvp")
    command = ["iverilog", "-g2005", "-s", "reset_x_tb", "-o", binary, "tb/reset_x_tb.v", *models,
               "rtl/macros/fakeram_256x64.v", "rtl/macros/fakeregfile_128x64.v", *netlists]
    if level == "lse_top":
        command.insert(1, "-DLEVEL_TOP")
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"iverilog: {result.stderr.strip()[-800:]}")
    built = time.time()

    log_path = os.path.join(out, "reset_x.log")
    with open(log_path, "w") as log:
        result = subprocess.run(["vvp", "-n", binary], stdout=log, stderr=subprocess.STDOUT, text=True)
    with open(log_path) as log:
        lines = [line.rstrip() for line in log]
    for line in lines:
        if not line.startswith("VCD") and "$finish" not in line:
            print(line)
    print(f"time: {built - started:.0f} s to build, {time.time() - built:.0f} s to simulate")
    passed = any(line.startswith("PASS reset x") for line in lines)
    if result.returncode != 0 or not passed or any(line.startswith("FAIL") for line in lines):
        fail(f"reset x on {' '.join(netlists)}")


if __name__ == "__main__":
    main()
