#!/usr/bin/env python3
# Port trace comparison with the frozen RTL

import argparse
import glob
import json
import os
import shutil
import signal
import subprocess
import sys
import tempfile
import threading

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODEL = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
BUFFER_MODEL = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v")
DESIGN = "designs/skew_partitioner.json"
SOURCE_PATHS = ["rtl", "tb", "macros", DESIGN]
TRACE_PREFIX = "TRACE "

parser = argparse.ArgumentParser()
parser.add_argument("revision", nargs="?", default="rtl-freeze", help="git revision of the frozen RTL")
parser.add_argument("--patch", help="patch applied to the copy of the working tree before it is built")
parser.add_argument("--working-bench", action="store_true",
                    help="build both sides with the working tree's tb/ instead of the revision's")
parser.add_argument("--tests", default="uniform,zipf", help="bench runs to compare, separated by commas")
parser.add_argument("--seed", type=int, default=1, help="seed of every run")
parser.add_argument("--out", default="build/compare_traces", help="folder for logs, traces and the builds")
parser.add_argument("--jobs", type=int, default=2, help="threads of each Verilator build")
parser.add_argument("--build-timeout", type=int, default=2400, help="seconds allowed for each build")
parser.add_argument("--run-timeout", type=int, default=600, help="seconds allowed for each run")
parser.add_argument("--keep", action="store_true", help="keep the sources and objects of both builds")
arguments = parser.parse_args()


def say(message):
    print(f"compare_traces: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def git(*command, **options):
    return subprocess.run(["git", "-C", ROOT, *command], capture_output=True, **options)


# End whatever a build or run left behind, such as compilers of a killed make
def stop_group(process):
    try:
        os.killpg(process.pid, signal.SIGTERM)
    except ProcessLookupError:
        pass


# Gather the sources of one side
def extract_revision(commit, folder):
    say(f"extracting {', '.join(SOURCE_PATHS)} of {commit[:12]} with git archive")
    archive = git("archive", "--format=tar", commit, *SOURCE_PATHS)
    if archive.returncode != 0:
        fail(f"git archive of {commit[:12]}: {archive.stderr.decode().strip()}")
    unpack = subprocess.run(["tar", "-x", "-C", folder], input=archive.stdout, capture_output=True)
    if unpack.returncode != 0:
        fail(f"tar: {unpack.stderr.decode().strip()}")


def copy_working_tree(folder, paths):
    for path in paths:
        source = os.path.join(ROOT, path)
        target = os.path.join(folder, path)
        if not os.path.exists(source):
            fail(f"{path} is missing from the working tree")
        if os.path.isdir(source):
            shutil.rmtree(target, ignore_errors=True)
            shutil.copytree(source, target)
        else:
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(source, target)


def apply_patch(folder, patch):
    say(f"applying {arguments.patch} to the copy of the working tree")
    applied = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", folder, "-i", patch],
                             capture_output=True, text=True)
    if applied.returncode != 0:
        print(applied.stdout + applied.stderr)
        fail(f"{patch} does not apply (exit {applied.returncode})")


# Build one side's bench with the sign-off bench's Verilator settings
def build(name, folder, log_folder):
    with open(os.path.join(folder, DESIGN)) as design_file:
        design = json.load(design_file)
    bench = design["bench"]
    sources = []
    for pattern in design["files"] + glob.glob(os.path.join(folder, "macros", "*.v")) + bench["files"]:
        matches = sorted(glob.glob(os.path.join(folder, pattern)))
        if not matches:
            fail(f"{name}: no file matches {pattern}")
        sources += [path for path in matches if path not in sources]
    for model in (CELL_MODEL, BUFFER_MODEL):
        if not os.path.isfile(model):
            fail(f"cell model {model} is missing")
        sources.append(model)

    defines = design.get("defines", []) + bench.get("defines", [])
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(arguments.jobs), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--top-module", bench["top"], "--Mdir", os.path.join(folder, "obj"), "-o", "bench"]
    command += [f"-D{define}" for define in defines]
    command += [f"-I{os.path.join(folder, path)}" for path in design.get("inc", []) + bench.get("inc", [])]
    command += sources

    # Keep an outer make's job server away from the build
    environment = dict(os.environ, MAKEFLAGS="")
    log_path = os.path.join(log_folder, "build.log")
    say(f"{name}: building {len(sources)} files with Verilator, {arguments.jobs} threads, log {log_path}")
    with open(log_path, "w") as log:
        built = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                 start_new_session=True)
        try:
            built.wait(timeout=arguments.build_timeout)
        except subprocess.TimeoutExpired:
            fail(f"{name}: build ran past {arguments.build_timeout} s")
        finally:
            stop_group(built)
    program = os.path.join(folder, "obj", "bench")
    if built.returncode != 0 or not os.access(program, os.X_OK):
        with open(log_path) as log:
            errors = [line.rstrip() for line in log if line.startswith("%Error")]
        print("\n".join(errors[:20]))
        fail(f"{name}: build failed (exit {built.returncode}), see {log_path}")
    return program, design["clocks"][0]["period_ns"]


# Run one test with the trace on, splitting trace lines from the log
# A run that stops early still has its trace compared, since the first
# differing cycle says more than the bench's first error.
def run(name, program, period_ns, test, log_folder):
    trace_path = os.path.join(log_folder, f"{test}.trace")
    log_path = os.path.join(log_folder, f"{test}.log")
    command = [program, "+verilator+seed+1", f"+test={test}", f"+seed={arguments.seed}", "+trace_ports",
               f"+period_ns={period_ns}"]
    say(f"{name}: running {test}, seed {arguments.seed}")
    last = ""
    first_error = ""
    cycles = 0
    with open(trace_path, "w") as trace, open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=os.path.dirname(program), start_new_session=True)

        # Stop a silent, hanging run as well
        timed_out = threading.Event()
        timer = threading.Timer(arguments.run_timeout, lambda: (timed_out.set(), stop_group(process)))
        timer.start()
        try:
            for line in process.stdout:
                if line.startswith(TRACE_PREFIX):
                    trace.write(line)
                    cycles += 1
                else:
                    log.write(line)
                    if line.strip():
                        last = line.strip()
                    if "%Error" in line and not first_error:
                        first_error = line.strip()
            process.wait()
        finally:
            timer.cancel()
            stop_group(process)
    if timed_out.is_set():
        last = f"ran past {arguments.run_timeout} s"
        first_error = ""
    verdict = None
    with open(log_path) as log:
        for line in log:
            if line.strip() in ("BENCH PASS", "BENCH FAIL"):
                verdict = line.strip()
    if process.returncode != 0 or verdict is None:
        verdict = f"stopped (exit {process.returncode}): {first_error or last}"

    # The header line is not a cycle
    if cycles < 2:
        fail(f"{name}: {test} printed no port trace ({verdict}); the bench must print its ports under +trace_ports")
    say(f"{name}: {test} {verdict}, {cycles - 1} cycles traced")
    return trace_path, verdict


# Compare two traces line by line
def read_header(trace, path):
    header = trace.readline().split()
    if len(header) < 3 or header[1] != "cycle":
        fail(f"{path} has no trace header; the bench must print its ports under +trace_ports")
    return header[1:]


def compare(test, frozen_path, current_path):
    with open(frozen_path) as frozen, open(current_path) as current:
        ports = read_header(frozen, frozen_path)
        if read_header(current, current_path) != ports:
            say(f"{test}: the two traces name different ports")
            return False
        lines = 0
        first = None
        differing = 0
        while True:
            frozen_line = frozen.readline()
            current_line = current.readline()
            if not frozen_line or not current_line:
                break
            lines += 1
            if frozen_line == current_line:
                continue
            differing += 1
            if first is None:
                first = (frozen_line.split()[1:], current_line.split()[1:])
        frozen_rest = sum(1 for _ in frozen) + (1 if frozen_line else 0)
        current_rest = sum(1 for _ in current) + (1 if current_line else 0)
    if lines == 0:
        say(f"{test}: a trace holds no cycle (frozen {frozen_rest}, current {current_rest})")
        return False
    if first is not None:
        frozen_values, current_values = first
        if len(frozen_values) != len(ports) or len(current_values) != len(ports):
            say(f"{test}: a trace line has {len(frozen_values)} or {len(current_values)} fields, the header {len(ports)}")
            return False
        say(f"{test}: first difference in cycle {frozen_values[0]}")
        for port, old, new in zip(ports[1:], frozen_values[1:], current_values[1:]):
            if old != new:
                say(f"{test}:   {port}: frozen {old}, current {new}")
        say(f"{test}: {differing} of the {lines} cycles that both traces hold differ")
        if frozen_rest or current_rest:
            say(f"{test}: then frozen has {frozen_rest} more cycles and current {current_rest}")
        return False
    if frozen_rest or current_rest:
        say(f"{test}: traces agree for {lines} cycles, then frozen has {frozen_rest} more and current {current_rest}")
        return False
    say(f"{test}: {lines} cycles agree")
    return True


# Resolve the frozen revision
commit = git("rev-parse", "--verify", "--quiet", f"{arguments.revision}^{{commit}}", text=True)
if commit.returncode != 0:
    fail(f"revision {arguments.revision} not found")
commit = commit.stdout.strip()
tests = [test for test in arguments.tests.split(",") if test]
if not tests:
    fail("no test to run")
patch = os.path.abspath(arguments.patch) if arguments.patch else None
if patch and not os.path.isfile(patch):
    fail(f"patch {arguments.patch} not found")
out = os.path.abspath(arguments.out)
os.makedirs(out, exist_ok=True)
say(f"frozen {arguments.revision} ({commit[:12]}) against the working tree{' with ' + arguments.patch if patch else ''}")

work = tempfile.mkdtemp(prefix="sources.", dir=out)
try:
    # Sources of both sides
    sides = {}
    for name in ("frozen", "current"):
        sides[name] = {"folder": os.path.join(work, name), "logs": os.path.join(out, name)}
        os.makedirs(sides[name]["folder"])
        shutil.rmtree(sides[name]["logs"], ignore_errors=True)
        os.makedirs(sides[name]["logs"])
    extract_revision(commit, sides["frozen"]["folder"])
    copy_working_tree(sides["current"]["folder"], SOURCE_PATHS)
    if arguments.working_bench:
        say("taking tb/ of the working tree for both sides")
        copy_working_tree(sides["frozen"]["folder"], ["tb"])
    if patch:
        apply_patch(sides["current"]["folder"], patch)

    # Build and run both sides
    for name, side in sides.items():
        program, period_ns = build(name, side["folder"], side["logs"])
        side["traces"] = {}
        side["verdicts"] = {}
        for test in tests:
            side["traces"][test], side["verdicts"][test] = run(name, program, period_ns, test, side["logs"])

    # Compare
    failures = 0
    for test in tests:
        if not compare(test, sides["frozen"]["traces"][test], sides["current"]["traces"][test]):
            failures += 1
        for name, side in sides.items():
            if side["verdicts"][test] != "BENCH PASS":
                say(f"{test}: the {name} run did not pass, see {side['logs']}/{test}.log")
                failures += 1
finally:
    if arguments.keep:
        say(f"sources and objects kept in {work}")
    else:
        shutil.rmtree(work, ignore_errors=True)

if failures:
    fail(f"{failures} of the checks on {len(tests)} runs failed")
say(f"PASS, {', '.join(tests)} match {arguments.revision} cycle for cycle")
