#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import time

from scan_shift import ROOT, cell_models, fail, inputs, need

PERIOD_NS = "0.88889"
BUILD_SECONDS = 1500
RUN_SECONDS = 600

# the fault runs of lse_fault_tb, with the instance that each stuck bit must land in
RUNS = {
    "table5": ("+test=bist_fault +stuck=table5 +expect_fail=table5", r"\bu_way1_slot1\.u_ram\b"),
    "slice1.bank5": ("+test=bist_fault +stuck=slice1.bank5 +expect_fail=slice1.bank5",
                     r"\bu_slice1\b.*\bu_bank5\.u_sram\.u_ram\b"),
}


def digest(paths, command):
    hasher = hashlib.sha1(" ".join(command).encode())
    for path in paths:
        with open(path, "rb") as source:
            hasher.update(hashlib.sha1(source.read()).digest())
    return hasher.hexdigest()


# The slice is not built as a hierarchical block, as the scan shift does, because the
# fault modules bind into its memories and read the bench from inside it.
def build(netlists, out):
    models = cell_models(out, netlists)
    sources = ["tb/lse_tb.sv", "tb/lse_fault_tb.sv", *models, "rtl/macros/fakeram_256x64.v",
               "rtl/macros/fakeregfile_128x64.v", *netlists]
    objects = os.path.join(out, "obj")
    binary = os.path.join(objects, "lse_fault_tb")
    command = ["verilator", "--binary", "-j", "2", "--threads", "1", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", "lse_fault_tb", "--Mdir", objects, "-o", "lse_fault_tb", *sources]

    stamp = os.path.join(out, "build.sha1")
    key = digest(sources, command)
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read().strip() == key:
        print(f"build: {binary} is up to date")
        return binary

    if os.path.exists(stamp):
        os.remove(stamp)
    started = time.time()
    log_path = os.path.join(out, "build.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
        except subprocess.TimeoutExpired:
            fail(f"verilator did not finish the build within {BUILD_SECONDS} s, see {log_path}")
    if result.returncode != 0 or not os.path.isfile(binary):
        fail(f"verilator could not build the netlists, see {log_path}")
    with open(stamp, "w") as stamp_file:
        stamp_file.write(key + "\n")
    print(f"build: {time.time() - started:.0f} s")
    return binary


def run(binary, out, name, plusargs, instance, seed, log_name):
    log_path = os.path.join(out, f"{log_name}.log")
    arguments = [binary, *plusargs.split(), f"+period_ns={PERIOD_NS}",
                 "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    with open(log_path + ".cmd", "w") as command_file:
        command_file.write(f"cd {ROOT} && {' '.join(arguments)}\n")

    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            print(f"FAIL {name}: no result within {RUN_SECONDS} s, see {log_path}")
            return False
    seconds = time.time() - started
    with open(log_path) as log:
        lines = [line.rstrip() for line in log if line.strip()]

    # stuck bit placement and the verdict
    problems = []
    stuck = [line for line in lines if re.match(r"bit \d+ of row \d+ stuck at [01] in ", line)]
    if len(stuck) != 1:
        problems.append(f"{len(stuck)} memories took the stuck bit, expected 1")
    elif not re.search(instance, stuck[0]):
        problems.append(f"stuck bit in the wrong memory: {stuck[0]}")
    if result.returncode != 0:
        problems.append(f"exit code {result.returncode}")
    bench_lines = [line for line in lines if not line.startswith("-")]
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        problems.append(f"last line '{bench_lines[-1] if bench_lines else ''}', not BENCH PASS")
    if any(line.startswith("BENCH FAIL") or "%Error" in line for line in lines):
        problems.append("BENCH FAIL or an error in the log")

    for line in lines:
        if line.startswith(("bit ", "BIST ", "bist_fault:", "BENCH ", "FAIL", "ERROR", "%Error")):
            print(f"  {line}")
    if problems:
        for problem in problems:
            print(f"FAIL {name}: {problem}, see {log_path}")
        return False
    print(f"PASS {name}: {seconds:.1f} s on the gate-level netlists")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", choices=sorted(RUNS), action="append", help="a fault run (default: all)")
    parser.add_argument("--expect-fail", help="override +expect_fail of the runs, for a bad input")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    paths = inputs()
    out = os.environ.get("FAULT_OUT", "build/gate_fault")
    os.makedirs(out, exist_ok=True)

    netlists = [need(paths["top_netlist"]), need(paths["slice_netlist"])]
    for netlist, module in zip(netlists, ["lse_top", "lse_slice"]):
        with open(netlist) as text:
            if not re.search(rf"^module {module}\b", text.read(), re.M):
                fail(f"{netlist} defines no module {module}")
    print(f"netlists: {' '.join(netlists)}")

    binary = build(netlists, out)
    passed = True
    for name in arguments.run or sorted(RUNS):
        plusargs, instance = RUNS[name]
        log_name = name
        if arguments.expect_fail:
            plusargs = re.sub(r"\+expect_fail=\S+", f"+expect_fail={arguments.expect_fail}", plusargs)
            log_name = f"{name}.expect_{arguments.expect_fail}"
        print(f"run {name}: {plusargs}")
        passed = run(binary, out, name, plusargs, instance, arguments.seed, log_name) and passed
    if not passed:
        fail("BIST fault runs on the gate-level netlists")
    print("PASS BIST fault runs on the gate-level netlists")


if __name__ == "__main__":
    main()
