#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return path


def inputs():
    return {
        "slice_netlist": os.environ.get("SLICE_NETLIST", "build/lse_slice/6_final.v"),
        "slice_chains": os.environ.get("SLICE_CHAINS", "build/lse_slice/scan_chains.txt"),
        "top_netlist": os.environ.get("TOP_NETLIST", "build/lse_top/6_final.v"),
        "top_chains": os.environ.get("TOP_CHAINS", "build/lse_top/scan_chains.txt"),
        "out": os.environ.get("OUT", "build/dft"),
    }


# flops and lockup latches of every chain, as the stitcher listed them
def read_chains(path):
    flops = {}
    lockups = {}
    lengths = {}
    passes = {}
    with open(need(path)) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words:
                continue
            if len(words) < 3 or words[0] != "chain" or not words[1].isdigit():
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            chain = int(words[1])
            if words[2] == "length" and len(words) == 4 and words[3].isdigit():
                lengths[chain] = int(words[3])
            elif words[2] == "block" and len(words) == 6 and words[5].isdigit():
                passes[chain] = (words[3], int(words[5]))
            elif words[2] == "lockup" and len(words) == 5:
                lockups.setdefault(chain, []).append(words[3])
            elif len(words) == 3:
                flops.setdefault(chain, []).append(words[2].replace("\\", ""))
            else:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
    if not lengths:
        fail(f"{path} lists no chain")
    for chain in sorted(set(flops) | set(lengths)):
        if lengths.get(chain) != len(flops.get(chain, [])):
            fail(f"{path}: chain {chain} lists {len(flops.get(chain, []))} flops against length {lengths.get(chain)}")
    read_chains.passes = passes
    return flops, lockups


def expected_lengths(level, paths):
    slice_flops, slice_lockups = read_chains(paths["slice_chains"])
    if sorted(slice_flops) != [0, 1, 2, 3]:
        fail(f"{paths['slice_chains']} has chains {sorted(slice_flops)}, not 0 to 3")
    if level == "lse_slice":
        return [len(slice_flops[chain]) for chain in range(4)], slice_lockups, slice_flops

    # Slice k's chain j leaves the top as chain 4k+4+j. Flops that the top's own
    # report lists on those chains add to the slice's.
    top_flops, top_lockups = read_chains(paths["top_chains"])
    for chain in range(4, 20):
        expected = (f"u_slice{chain // 4 - 1}", chain % 4)
        if read_chains.passes.get(chain) != expected:
            fail(f"{paths['top_chains']}: chain {chain} does not pass through {expected[0]} chain {expected[1]}")
    if any(chain not in top_flops for chain in range(4)) or max(top_flops) > 19:
        fail(f"{paths['top_chains']} has chains {sorted(top_flops)}, not 0 to 3 (and at most 19)")
    lengths = []
    lockups = {}
    for chain in range(20):
        count = len(top_flops.get(chain, []))
        latches = top_lockups.get(chain, [])
        if chain >= 4:
            count += len(slice_flops[chain % 4])
            latches = latches + slice_lockups.get(chain % 4, [])
        lengths.append(count)
        if latches:
            lockups[chain] = latches
    return lengths, lockups, slice_flops


# every clock gate master that the netlists instantiate
def gate_masters(netlists):
    masters = set()
    for netlist in netlists:
        with open(netlist) as text:
            masters.update(re.findall(r"^\s*(ICG\w+_ASAP7_75t_\w+)\s", text.read(), re.M))
    return sorted(masters)


def cell_models(out, netlists):
    models = os.path.join(out, "cells.v")
    script = "source flow/platform.tcl; puts [join [kit_libs TT] \\n]"
    libs = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT)
    if libs.returncode != 0 or not libs.stdout.split():
        fail(f"no kit Liberty from flow/platform.tcl: {libs.stderr.strip()}")
    commands = [f"read_liberty -ignore_miss_func {lib}" for lib in libs.stdout.split()]
    generated = f"{models}.{os.getpid()}"
    commands.append(f"write_verilog -noattr {generated}")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not build the cell models: {result.stderr.strip()[-400:]}")

    # The clock gate's Liberty is a statetable that read_liberty skips, so its
    # model comes from tb/models.
    # The two simulations may build the models side by side, so each writes its
    # own file and moves it into place.
    with open(generated) as source, open(f"{generated}.v", "w") as target:
        target.write("// generated by scripts/scan_shift.py from the kit's Liberty, do not edit\n")
        target.write("`timescale 1ns/1ps\n")
        target.write(source.read())
    os.remove(generated)
    os.replace(f"{generated}.v", models)

    # Every ICG of the kit has the same pins and function, so a size or flavour that
    # tb/models lacks takes the ICGx1 model under its own name. In shift, SE holds
    # every gate open. The other models in tb/models instantiate ICGx1.
    template = os.path.join(ROOT, "tb/models/ICGx1_ASAP7_75t_R.v")
    files = [models, need(template)]
    with open(template) as source:
        behaviour = source.read()
    if "module ICGx1_ASAP7_75t_R" not in behaviour:
        fail(f"{template} has no module ICGx1_ASAP7_75t_R")
    for master in gate_masters(netlists):
        if master == "ICGx1_ASAP7_75t_R":
            continue
        model = os.path.join(ROOT, f"tb/models/{master}.v")
        if not os.path.isfile(model):
            model = os.path.join(out, f"{master}.v")
            with open(f"{model}.{os.getpid()}", "w") as target:
                target.write(behaviour.replace("module ICGx1_ASAP7_75t_R", f"module {master}"))
            os.replace(f"{model}.{os.getpid()}", model)
        files.append(model)
    return files


# a copy of the netlist with the scan input of one flop tied low
def cut_chain(netlist, flop, target):
    with open(netlist) as source:
        text = source.read()
    name = re.escape("\\" + flop + " ") if not re.fullmatch(r"\w+", flop) else re.escape(flop) + r"\s"
    pattern = re.compile(r"(SDFH\w+\s+" + name + r"\s*\((?:[^;]*?))\.SI\(([^()]*)\)", re.S)
    text, count = pattern.subn(r"\1.SI(1'b0)", text, count=1)
    if count != 1:
        fail(f"cannot find the scan input of {flop} in {netlist}")
    with open(target, "w") as copy:
        copy.write(text)
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["lse_slice", "lse_top"], default="lse_slice")
    parser.add_argument("--cut", action="store_true", help="tie one scan input of the slice low in a copy")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    paths = inputs()
    level = arguments.level
    out = os.path.join(paths["out"], level + ("_cut" if arguments.cut else ""))
    os.makedirs(out, exist_ok=True)

    lengths, lockups, slice_flops = expected_lengths(level, paths)
    slice_netlist = need(paths["slice_netlist"])
    netlists = [slice_netlist]
    if level == "lse_top":
        netlists.insert(0, need(paths["top_netlist"]))
    if arguments.cut:
        flop = slice_flops[2][len(slice_flops[2]) // 2]
        netlists[-1] = cut_chain(slice_netlist, flop, os.path.join(out, "lse_slice_cut.v"))
        print(f"cut: scan input of {flop} tied low")

    for chain, latches in sorted(lockups.items()):
        print(f"chain {chain}: {len(latches)} lockup latch{'es' if len(latches) > 1 else ''} (no cycle, no inversion)")

    chain_file = os.path.join(out, "chains.hex")
    with open(chain_file, "w") as hex_file:
        for length in lengths:
            hex_file.write(f"{length:x}\n")

    # Verilator builds the slice in about 80 s and shifts it in a fraction of a
    # second, where Icarus took three minutes. At the top the slice is built once
    # as a block of its own, which took a trial top from eight minutes to three.
    started = time.time()
    models = cell_models(paths["out"], netlists)
    # Verilator's hierarchical build of the top recursed without end in a folder
    # that was up to date with the same netlists, so every build starts empty.
    build = os.path.join(out, "obj_scan_shift")
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "-j", "3", "--threads", "1", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", "scan_shift_tb", f"-GCHAINS={len(lengths)}", "--Mdir", build, "-o", "scan_shift"]
    if level == "lse_top":
        blocks = os.path.join(out, "blocks.vlt")
        with open(blocks, "w") as config:
            config.write('`verilator_config\nhier_block -module "lse_slice"\n')
        command += ["-DLEVEL_TOP", "--hierarchical", blocks]
    command += ["tb/scan_shift_tb.v", *models, "rtl/macros/fakeram_256x64.v", "rtl/macros/fakeregfile_128x64.v",
                *netlists]
    with open(os.path.join(out, "scan_shift_build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"verilator could not build the netlist, see {out}/scan_shift_build.log")
    built = time.time()

    log_path = os.path.join(out, "scan_shift.log")
    with open(log_path, "w") as log:
        result = subprocess.run([os.path.join(build, "scan_shift"), f"+chains={chain_file}"], stdout=log,
                                stderr=subprocess.STDOUT, text=True)
    with open(log_path) as log:
        lines = [line.rstrip() for line in log]
    for line in lines:
        if line.startswith("chain ") or line.startswith("FAIL") or line.startswith("PASS"):
            print(line)
    print(f"time: {built - started:.0f} s to build, {time.time() - built:.1f} s to shift")
    passed = any(line.startswith("PASS scan shift") for line in lines)
    if result.returncode != 0 or not passed or any(line.startswith("FAIL") for line in lines):
        fail(f"scan shift on {' '.join(netlists)}")


if __name__ == "__main__":
    main()
