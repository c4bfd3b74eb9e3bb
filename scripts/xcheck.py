#!/usr/bin/env python3
# Four-state reset check of the top level

import argparse
import glob
import json
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--root", default=".", help="checkout that holds the sources")
parser.add_argument("--out", default="build/xcheck", help="folder for the compiled simulation")
parser.add_argument("--timeout", type=int, default=120, help="seconds allowed for the simulation")
arguments = parser.parse_args()


def fail(message):
    print(f"xcheck: FAIL {message}")
    sys.exit(1)


# Collect the sources of the top level
with open(os.path.join(arguments.root, "designs/skew_partitioner.json")) as design_file:
    design = json.load(design_file)
sources = []
for pattern in design["files"]:
    matches = sorted(glob.glob(os.path.join(arguments.root, pattern)))
    if not matches:
        fail(f"no file matches {pattern}")
    sources += matches
sources += [os.path.join(arguments.root, name) for name in
            ("macros/fakeregfile_64x64.v", "tests/models/ICGx1_ASAP7_75t_R.v", "tests/models/BUFx2_ASAP7_75t_R.v", "tests/xcheck_tb.sv")]
print(f"xcheck: compiling {len(sources)} files with Icarus Verilog")

# Compile
os.makedirs(arguments.out, exist_ok=True)
image = os.path.join(arguments.out, "xcheck.vvp")
compile_run = subprocess.run(["iverilog", "-g2012", "-s", "xcheck_tb", "-o", image] + sources,
                             capture_output=True, text=True)
with open(os.path.join(arguments.out, "compile.log"), "w") as log:
    log.write(compile_run.stdout + compile_run.stderr)
if compile_run.returncode != 0:
    print("\n".join(line for line in compile_run.stderr.splitlines() if "error" in line.lower())[:4000])
    fail(f"compile error (exit {compile_run.returncode}), see {arguments.out}/compile.log")

# Simulate, echoing the bench's progress lines
print(f"xcheck: simulating, at most {arguments.timeout} s")
lines = []
with open(os.path.join(arguments.out, "simulation.log"), "w") as log:
    process = subprocess.Popen(["vvp", "-n", image], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    try:
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip())
            if line.startswith("xcheck:"):
                print(line.rstrip(), flush=True)
        process.wait(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        fail(f"simulation ran past {arguments.timeout} s")

# Judge the run
# A run passes only when the bench reached its end and saw nothing unknown.
if process.returncode != 0:
    fail(f"simulator exit {process.returncode}")
if any(line.startswith("xcheck: FAIL") for line in lines):
    sys.exit(1)
if not any(line.startswith("xcheck: PASS") for line in lines):
    fail("the simulation ended before the bench's last step")
