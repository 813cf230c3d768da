#!/usr/bin/env python3
# ============================================================================
# prove.py : formal proofs of the RTL assertions of the two-cycle paths
# ============================================================================
"""Prove the RTL assertions of a design copy by k-induction with SymbiYosys.

    prove.py --design DESIGN_JSON --out DIR --assertions NAME[,NAME...]
             [--fault PATCH --expect-fail NAME]

The sources are those of the design file, read with the clock-gate and
register-file models of the copy (tb/models beside the design file) and the
environment tb/formal/eepp_formal.sv. Two tasks run side by side:

- prove: every assertion holds in every state reachable from reset, by
  k-induction to the depth below (base case and induction step);
- cover: the enable of every assertion is reached from reset, so that no
  assertion holds only because its condition never comes.

The design must hold exactly the assertions named, no more and no fewer.
With --fault the patch is applied to a copy of the sources, only the
prove task runs, and the check passes only if the proof fails on the
assertion named by --expect-fail.

Anything else is a failure: a missing tool, a tool error, a time-out, an
unknown status or a log line that the script does not find.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

PROVE_DEPTH = 10
COVER_DEPTH = 40
FAULT_DEPTH = 40
TIMEOUT_S = 1800
HARNESS = "tb/formal/eepp_formal.sv"
ENVIRONMENT = {"functional_mode", "reset_at_start"}
MODELS = ("ICGx1_ASAP7_75t_L.sv", "fakeregfile_32x46.sv", "fakeregfile_64x64.sv")

# Free values in every core cycle: the APB slave's request, address, write
# data and direction, the synchronized APB reset and the register files'
# read data (see the environment's header).
CUTPOINTS = ("w:dut.request w:dut.request_address w:dut.request_wdata "
             "w:dut.request_write w:dut.apb_reset "
             "w:*.register_file.rdata_out w:*.buffer.rdata_out")


def fail(message):
    print(f"FAIL  prove  {message}")
    sys.exit(1)


def sources(design_path):
    with open(design_path) as stream:
        design = json.load(stream)
    if design.get("inc"):
        fail(f"{design_path}: include folders are not handled")
    root = os.path.dirname(design_path)
    models = [os.path.normpath(os.path.join(root, "tb/models", name)) for name in MODELS]
    return models + design["files"]


def copy_with_fault(files, patch, work):
    """Copy the sources under work, keeping their paths, and apply patch."""
    tree = os.path.join(work, "src")
    shutil.rmtree(tree, ignore_errors=True)
    for path in files:
        target = os.path.join(tree, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(path, target)
    # The patches carry a first line of description, which patch skips.
    with open(patch) as stream:
        result = subprocess.run(["patch", "-p1", "-d", tree, "--no-backup-if-mismatch"],
                                stdin=stream, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return [os.path.join(tree, path) for path in files]


def write_sby(path, files, task):
    """One task a file, so that each runs in its own folder."""
    paths = " ".join(os.path.abspath(name) for name in files + [HARNESS])
    if task == "prove":
        options = f"mode prove\ndepth {PROVE_DEPTH}"
        covers = ""
    elif task == "bmc":
        options = f"mode bmc\ndepth {FAULT_DEPTH}"
        covers = ""
    else:
        options = f"mode cover\ndepth {COVER_DEPTH}"
        covers = "chformal -assert -coverenable\nchformal -assert -remove\n"
    text = f"""[options]
{options}

[engines]
smtbmc yices

[script]
read_slang --top eepp_formal {paths}
hierarchy -top eepp_formal
cutpoint {CUTPOINTS}
prep -top eepp_formal
flatten
formalff -declockgate
chformal -assert -skip 3
select -list t:$check
{covers}"""
    with open(path, "w") as stream:
        stream.write(text)


def checks_in(model_log):
    """Names of the assertion and assumption cells that yosys listed."""
    names = set()
    with open(model_log) as stream:
        for line in stream:
            match = re.match(r"^eepp_formal/(\S+)$", line.strip())
            if match:
                names.add(match.group(1).split(".")[-1])
    return names


def status_of(task_dir):
    path = os.path.join(task_dir, "status")
    if not os.path.isfile(path):
        return None
    with open(path) as stream:
        words = stream.read().split()
    return words[0] if words else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--assertions", required=True)
    parser.add_argument("--fault")
    parser.add_argument("--expect-fail")
    args = parser.parse_args()

    if bool(args.fault) != bool(args.expect_fail):
        fail("--fault and --expect-fail go together")
    for tool in ("sby", "yosys", "yosys-smtbmc", "yices-smt2"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    expected = set(args.assertions.split(","))
    files = sources(args.design)
    for path in files + [HARNESS]:
        if not os.path.isfile(path):
            fail(f"{path} not found")

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    if args.fault:
        files = copy_with_fault(files, args.fault, args.out)
        tasks = ["bmc"]
    else:
        tasks = ["prove", "cover"]

    processes = {}
    logs = {}
    start = time.time()
    for task in tasks:
        sby = os.path.join(args.out, f"{task}.sby")
        write_sby(sby, files, task)
        logs[task] = open(os.path.join(args.out, f"{task}.log"), "w")
        processes[task] = subprocess.Popen(["sby", "-f", sby], stdout=logs[task],
                                           stderr=subprocess.STDOUT)
    timed_out = []
    for task, process in processes.items():
        try:
            process.wait(timeout=max(1, TIMEOUT_S - (time.time() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            timed_out.append(task)
        logs[task].close()
    seconds = time.time() - start
    if timed_out:
        fail(f"no result after {TIMEOUT_S} s: {', '.join(timed_out)}")

    task_dirs = {task: os.path.join(args.out, task) for task in tasks}
    model_log = os.path.join(task_dirs[tasks[0]], "model", "design.log")
    if not os.path.isfile(model_log):
        fail(f"{model_log} not found: the model was not built (see {args.out}/prove.log)")
    found = checks_in(model_log) - ENVIRONMENT
    if found != expected:
        fail(f"assertions in the design {sorted(found)}, expected {sorted(expected)}")

    if args.fault:
        with open(os.path.join(args.out, "bmc.log")) as stream:
            bmc_log = stream.read()
        failed = re.findall(r"failed assertion \S+?\.(\w+) at", bmc_log)
        bmc_status = status_of(task_dirs["bmc"])
        if bmc_status != "FAIL":
            fail(f"{args.fault}: bounded check status {bmc_status}, expected FAIL")
        if args.expect_fail not in failed:
            fail(f"{args.fault}: failed assertions {failed}, expected {args.expect_fail}")
        print(f"PASS  prove  {args.fault} fails {args.expect_fail} within {FAULT_DEPTH} "
              f"cycles of reset, as expected ({seconds:.0f} s)")
        return

    with open(os.path.join(args.out, "prove.log")) as stream:
        prove_log = stream.read()
    prove_status = status_of(task_dirs["prove"])

    if prove_status != "PASS" or "successful proof by k-induction" not in prove_log:
        fail(f"prove status {prove_status} (see {args.out}/prove.log)")
    with open(os.path.join(args.out, "cover.log")) as stream:
        cover_log = stream.read()
    cover_status = status_of(task_dirs["cover"])
    reached = re.findall(r"summary:\s+reached cover statement .* at (\S+) step (\d+)", cover_log)
    if cover_status != "PASS" or len(reached) != len(expected):
        fail(f"cover status {cover_status}, {len(reached)} of {len(expected)} assertion "
             f"enables reached (see {args.out}/cover.log)")
    for location, step in reached:
        print(f"      enable of the assertion at {os.path.basename(location)} reached in step {step}")
    print(f"PASS  prove  {', '.join(sorted(expected))} proved by k-induction to depth "
          f"{PROVE_DEPTH}, every enable reached ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
