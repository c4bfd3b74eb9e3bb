#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

LEVELS = ("lane_partition", "sketch_partition", "skew_partitioner")
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
PARTITIONS = LANES + ("u_sketch",)
MACROS = 24

# The specification's skew limits (ps)
CORE_SKEW_LIMIT = 100.0
LANE_SKETCH_SKEW_LIMIT = 50.0
SLACK_SECTIONS = (
    ["setup", "hold"]
    + [f"{check}_{clock}" for clock in ("core_clk", "fabric_clk") for check in ("setup", "hold")]
    + [f"accept_{lane}" for lane in LANES]
    + ["bank", "bank_write", "hold_lane_ports", "hold_sketch_ports"]
)
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")

parser = argparse.ArgumentParser()
parser.add_argument("--out", default="build/flat_timing", help="folder for the logs and reports")
parser.add_argument("--build", default="build", help="folder that holds LEVEL/final.v and LEVEL/final.spef")
parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE", help="read this netlist instead")
parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=FILE", help="read this SPEF instead")
parser.add_argument("--sdc", default="constraints/skew_partitioner/func.sdc", help="constraints of the top")
parser.add_argument("--corner", action="append", choices=("slow", "fast"), help="corner to run (default: both)")
parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for each corner")
parser.add_argument("--threads", type=int, default=2, help="threads of the timer")
arguments = parser.parse_args()

errors = []
misses = []


def stop(message):
    print(f"flat_timing: FAIL {message}")
    sys.exit(1)


def picoseconds(seconds):
    return round(seconds * 1e12, 1)


def overrides(pairs, option):
    found = {}
    for pair in pairs:
        level, _, path = pair.partition("=")
        if level not in LEVELS or not path:
            stop(f"{option} {pair}: expected LEVEL=FILE with LEVEL one of {', '.join(LEVELS)}")
        found[level] = path
    return found


def describe(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
    return {"path": path, "bytes": os.path.getsize(path), "modified": stamp, "sha256": digest.hexdigest()}


# Check the inputs
netlists = overrides(arguments.netlist, "--netlist")
spefs = overrides(arguments.spef, "--spef")
inputs = {}
for level in LEVELS:
    inputs[f"{level} netlist"] = netlists.get(level, os.path.join(arguments.build, level, "final.v"))
    inputs[f"{level} spef"] = spefs.get(level, os.path.join(arguments.build, level, "final.spef"))
inputs["constraints"] = arguments.sdc
for role, path in inputs.items():
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        stop(f"{role} {path} is missing or empty")
print("flat_timing: inputs")
for role, path in inputs.items():
    inputs[role] = describe(path)
    print(f"  {role:28} {path}")
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
if shutil.which("sta") is None:
    stop("sta is not on the PATH")
os.makedirs(arguments.out, exist_ok=True)
for name in ("report.txt", "figures.json"):
    if os.path.exists(os.path.join(arguments.out, name)):
        os.remove(os.path.join(arguments.out, name))


# Run one corner in its own session
def run_corner(corner):
    environment = dict(os.environ)
    environment.update({
        "FLOW_HOME": flow_home,
        "FLAT_CORNER": corner,
        "FLAT_REPORTS": arguments.out,
        "FLAT_SDC": inputs["constraints"]["path"],
        "FLAT_LANE_NETLIST": inputs["lane_partition netlist"]["path"],
        "FLAT_LANE_SPEF": inputs["lane_partition spef"]["path"],
        "FLAT_SKETCH_NETLIST": inputs["sketch_partition netlist"]["path"],
        "FLAT_SKETCH_SPEF": inputs["sketch_partition spef"]["path"],
        "FLAT_TOP_NETLIST": inputs["skew_partitioner netlist"]["path"],
        "FLAT_TOP_SPEF": inputs["skew_partitioner spef"]["path"],
    })
    for name in os.listdir(arguments.out):
        if name.startswith(f"{corner}."):
            os.remove(os.path.join(arguments.out, name))
    log_path = os.path.join(arguments.out, f"{corner}.log")
    command = ["sta", "-no_splash", "-exit", "-threads", str(arguments.threads),
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")]
    started = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=environment, start_new_session=True)

        # Echo the script's progress while the log is written
        def follow():
            for line in process.stdout:
                log.write(line)
                if line.startswith(("flat step", "flat section")):
                    print(f"  {corner}: {line[5:].strip()}", flush=True)

        reader = threading.Thread(target=follow)
        reader.start()
        try:
            code = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
        reader.join()
    minutes = (time.time() - started) / 60
    with open(log_path) as log:
        text = log.read()
    count = len(errors)
    if code is None:
        errors.append(f"{corner}: timed out after {arguments.timeout} s, see {log_path}")
    elif code != 0:
        last = [line for line in text.splitlines() if line.startswith("Error")][-1:]
        errors.append(f"{corner}: sta exited with {code} {' '.join(last)}, see {log_path}")
    elif "flat done" not in text:
        errors.append(f"{corner}: sta stopped before the end of the script, see {log_path}")
    return text, minutes, len(errors) == count


# Read one report of paths
def read_paths(corner, section):
    path = os.path.join(arguments.out, f"{corner}.{section}.json")
    try:
        with open(path) as handle:
            text = handle.read()
        # The timer's warnings can precede the report in the same file
        return json.loads(text[text.index("{"):])["checks"]
    except (OSError, ValueError, KeyError) as problem:
        errors.append(f"{corner}: report {section} could not be read ({problem})")
        return None


def owner(pin):
    first = pin.split("/")[0]
    return first if first in PARTITIONS else "top"


# Summarize a path by hierarchy
# A step whose pin lies in another partition than the step before is a wire
# across the top, so it is counted to the top.
def summarize(check):
    points = check["source_path"]
    clock_points = check.get("source_clock_path") or []
    launch = clock_points[-1]["arrival"] if clock_points else points[0]["arrival"]
    capture_points = check.get("target_clock_path") or []
    segments = []
    previous_time = launch
    previous_owner = owner(points[0]["pin"])
    for point in points:
        place = owner(point["pin"])
        step_owner = place if place == previous_owner else "top"
        increment = point["arrival"] - previous_time
        if segments and segments[-1][0] == step_owner:
            segments[-1][1] += increment
        else:
            segments.append([step_owner, increment])
        previous_time = point["arrival"]
        previous_owner = place
    return {
        "slack_ps": picoseconds(check["slack"]),
        "group": check.get("path_group"),
        "startpoint": check["startpoint"],
        "endpoint": check["endpoint"],
        "launch_clock": check.get("source_clock"),
        "capture_clock": check.get("target_clock"),
        "launch_latency_ps": picoseconds(launch),
        "capture_latency_ps": picoseconds(capture_points[-1]["arrival"]) if capture_points else None,
        "data_arrival_ps": picoseconds(check["data_arrival_time"]),
        "required_ps": picoseconds(check["required_time"]),
        "segments": [[name, picoseconds(value)] for name, value in segments],
    }


def statistics_of(values):
    return {
        "pins": len(values),
        "min_ps": round(min(values), 1),
        "mean_ps": round(sum(values) / len(values), 1),
        "max_ps": round(max(values), 1),
    }


# Gather the clock arrival by partition
# Each pin's latency is midway between its early and late arrival, as for the
# mean arrival that the constraints count port delays from.
def read_latency(corner):
    path = os.path.join(arguments.out, f"{corner}.latency.txt")
    groups = {name: [] for name in PARTITIONS + ("top",)}
    try:
        with open(path) as handle:
            for line in handle:
                pin, early, late = line.split()
                groups[owner(pin)].append((float(early) + float(late)) / 2)
    except (OSError, ValueError) as problem:
        errors.append(f"{corner}: clock arrivals could not be read ({problem})")
        return None
    empty = [name for name, values in groups.items() if not values]
    if empty:
        errors.append(f"{corner}: no core_clk register found in {', '.join(empty)}")
        return None
    everything = [value for values in groups.values() for value in values]
    sketch = groups["u_sketch"]
    result = {
        "partitions": {name: statistics_of(values) for name, values in groups.items()},
        "core_skew_ps": round(max(everything) - min(everything), 1),
        "lane_to_sketch": {},
        "insertion_delay_ps": {
            "lane_partition": round(sum(sum(groups[lane]) for lane in LANES)
                                    / sum(len(groups[lane]) for lane in LANES), 1),
            "sketch_partition": round(sum(sketch) / len(sketch), 1),
            "skew_partitioner": round(sum(groups["top"]) / len(groups["top"]), 1),
        },
    }
    for lane in LANES:
        values = groups[lane]
        result["lane_to_sketch"][lane] = {
            "union_range_ps": round(max(values + sketch) - min(values + sketch), 1),
            "mean_difference_ps": round(sum(values) / len(values) - sum(sketch) / len(sketch), 1),
            "worst_pair_ps": round(max(max(values) - min(sketch), max(sketch) - min(values)), 1),
        }
    result["lane_to_sketch_worst_pair_ps"] = max(entry["worst_pair_ps"]
                                                 for entry in result["lane_to_sketch"].values())
    return result


# Check what the session read
def check_log(corner, text):
    found = {}
    boxes = sorted(set(re.findall(r"module (\S+) not found", text)))
    unknown = [name for name in boxes if not PHYSICAL_ONLY.match(name)]
    if unknown:
        errors.append(f"{corner}: no timing model for {', '.join(unknown[:5])}")
    spef_warnings = re.findall(r"^Warning 16[45]\d: .*$", text, re.M)
    if spef_warnings:
        errors.append(f"{corner}: {len(spef_warnings)} SPEF warnings, first: {spef_warnings[0]}")
    match = re.search(r"Found (\d+) unannotated drivers", text)
    partial = re.search(r"Found (\d+) partially unannotated drivers", text)
    if not match or not partial:
        errors.append(f"{corner}: parasitic annotation not reported")
    else:
        found["unannotated_drivers"] = int(match.group(1))
        found["partially_unannotated_drivers"] = int(partial.group(1))
        if found["partially_unannotated_drivers"]:
            misses.append(f"{corner}: {partial.group(1)} drivers have partly annotated nets")
    match = re.search(r"^flat macros (\d+)", text, re.M)
    if not match or int(match.group(1)) != MACROS:
        errors.append(f"{corner}: expected {MACROS} counter macros, found {match.group(1) if match else 'none'}")
    match = re.search(r"^flat unclocked_count (\d+)", text, re.M)
    if not match:
        errors.append(f"{corner}: unclocked registers not counted")
    else:
        found["unclocked_registers"] = int(match.group(1))
        if found["unclocked_registers"]:
            misses.append(f"{corner}: {match.group(1)} registers have no clock")
    found["libraries"] = re.findall(r"^flat input library (\S+)", text, re.M)
    return found


# Judge one corner
def judge(corner, figures):
    for section in SLACK_SECTIONS:
        path = figures["paths"].get(section)
        if path is None:
            continue
        if path["slack_ps"] < 0:
            misses.append(f"{corner}: {section} slack {path['slack_ps']} ps, "
                          f"{path['startpoint']} to {path['endpoint']}")
    for lane in LANES:
        path = figures["paths"].get(f"accept_{lane}")
        if path and owner(path["endpoint"]) != lane:
            misses.append(f"{corner}: accept loop of {lane} ends outside the lane at {path['endpoint']}")
        if path and owner(path["startpoint"]) not in LANES:
            misses.append(f"{corner}: accept loop of {lane} starts outside the lanes at {path['startpoint']}")
    clock = figures.get("clock")
    if clock:
        if clock["core_skew_ps"] > CORE_SKEW_LIMIT:
            misses.append(f"{corner}: core skew {clock['core_skew_ps']} ps over {CORE_SKEW_LIMIT:.0f} ps")
        if clock["lane_to_sketch_worst_pair_ps"] > LANE_SKETCH_SKEW_LIMIT:
            misses.append(f"{corner}: lane to sketch skew {clock['lane_to_sketch_worst_pair_ps']} ps "
                          f"over {LANE_SKETCH_SKEW_LIMIT:.0f} ps")


corners = arguments.corner or ["slow", "fast"]
results = {}
for corner in corners:
    print(f"flat_timing: {corner} corner")
    text, minutes, finished = run_corner(corner)
    figures = {"minutes": round(minutes, 1), "paths": {}}
    results[corner] = figures
    print(f"flat_timing: {corner} corner took {minutes:.1f} min")
    if not finished:
        continue
    figures.update(check_log(corner, text))
    for section in SLACK_SECTIONS:
        checks = read_paths(corner, section)
        if checks is None:
            continue
        if not checks:
            errors.append(f"{corner}: no path found for {section}")
            continue
        match = re.search(rf"^flat slack {section} (\S+)$", text, re.M)
        try:
            worst = min(checks, key=lambda check: check["slack"])
            figures["paths"][section] = summarize(worst)
            figures["paths"][section]["slack_ps"] = float(match.group(1))
        except (KeyError, IndexError, TypeError, ValueError, AttributeError) as problem:
            errors.append(f"{corner}: report {section} has no usable path ({problem})")
    figures["clock"] = read_latency(corner)
    judge(corner, figures)


# Write the report
def path_lines(title, path):
    if path is None:
        return [f"  {title}: not reported"]
    segments = ", ".join(f"{name} {value}" for name, value in path["segments"])
    return [
        f"  {title}: slack {path['slack_ps']} ps",
        f"    from {path['startpoint']} ({path['launch_clock']}, latency {path['launch_latency_ps']} ps)",
        f"    to   {path['endpoint']} ({path['capture_clock']}, latency {path['capture_latency_ps']} ps)",
        f"    arrival {path['data_arrival_ps']} ps, required {path['required_ps']} ps",
        f"    by partition (ps): {segments}",
    ]


lines = ["Flat timing of skew_partitioner", "", "Inputs"]
for role, entry in inputs.items():
    lines.append(f"  {role:28} {entry['path']}  {entry['bytes']} bytes, {entry['modified']}, "
                 f"sha256 {entry['sha256'][:16]}")
for corner, figures in results.items():
    libraries = figures.get("libraries", [])
    lines += ["", f"{corner.capitalize()} corner ({figures['minutes']} min)"]
    lines.append(f"  libraries: {len(libraries)} files from {os.path.dirname(libraries[0]) if libraries else 'none'}")
    for key in ("unannotated_drivers", "partially_unannotated_drivers", "unclocked_registers"):
        lines.append(f"  {key.replace('_', ' ')}: {figures.get(key, 'not reported')}")
    paths = figures["paths"]
    for clock in ("core_clk", "fabric_clk"):
        for check in ("setup", "hold"):
            path = paths.get(f"{check}_{clock}")
            lines.append(f"  worst {check} {clock}: {path['slack_ps'] if path else 'not reported'} ps")
    for lane in LANES:
        lines += path_lines(f"accept loop into {lane}", paths.get(f"accept_{lane}"))
    lines += path_lines("bank loop from read data", paths.get("bank"))
    lines += path_lines("bank loop to the write port", paths.get("bank_write"))
    lines += path_lines("worst setup", paths.get("setup"))
    lines += path_lines("worst hold", paths.get("hold"))
    lines += path_lines("worst hold through lane ports", paths.get("hold_lane_ports"))
    lines += path_lines("worst hold through sketch ports", paths.get("hold_sketch_ports"))
    clock = figures.get("clock")
    if clock:
        lines.append("  core_clk arrival at register and macro clock pins (ps)")
        lines.append(f"    {'instance':10} {'pins':>6} {'min':>9} {'mean':>9} {'max':>9}")
        for name, entry in clock["partitions"].items():
            lines.append(f"    {name:10} {entry['pins']:6} {entry['min_ps']:9} {entry['mean_ps']:9} {entry['max_ps']:9}")
        lines.append(f"  core skew: {clock['core_skew_ps']} ps (limit {CORE_SKEW_LIMIT:.0f})")
        for lane, entry in clock["lane_to_sketch"].items():
            lines.append(f"  {lane} to u_sketch: worst pair {entry['worst_pair_ps']} ps, range {entry['union_range_ps']} ps, "
                         f"mean difference {entry['mean_difference_ps']} ps")
        lines.append(f"  lane to sketch skew: {clock['lane_to_sketch_worst_pair_ps']} ps "
                     f"(limit {LANE_SKETCH_SKEW_LIMIT:.0f})")
        delays = ", ".join(f"{level} {value}" for level, value in clock["insertion_delay_ps"].items())
        lines.append(f"  insertion delay (ps): {delays}")
verdict = "PASS" if not errors and not misses else "FAIL"
lines += ["", f"Result: {verdict}"]
lines += [f"  error: {entry}" for entry in errors]
lines += [f"  miss: {entry}" for entry in misses]
with open(os.path.join(arguments.out, "report.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
with open(os.path.join(arguments.out, "figures.json"), "w") as handle:
    json.dump({"verdict": verdict, "inputs": inputs, "corners": results, "errors": errors, "misses": misses},
              handle, indent=2)
    handle.write("\n")

for entry in errors:
    print(f"flat_timing: error {entry}")
for entry in misses:
    print(f"flat_timing: miss {entry}")
print(f"flat_timing: {verdict}, report in {os.path.join(arguments.out, 'report.txt')}")
sys.exit(0 if verdict == "PASS" else 1)
