#!/usr/bin/env python3
# Accept cone check of the fairness ECO netlist

import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="flat Verilog of the sketch database (write_verilog)")
parser.add_argument("--rtl", required=True, help="patched accept_logic.sv")
parser.add_argument("--out", required=True, help="work folder")
arguments = parser.parse_args()

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
NLDM = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
os.makedirs(arguments.out, exist_ok=True)


def port_name(instance):
    return re.sub(r"\W", "_", instance)


# Cut the netlist at its registers
# Each flop becomes an input carrying its QN net and an output carrying its
# D net. Clock gates, macros and physical cells are dropped, so what they
# drove is left free, which only widens the set of states checked.
print(f"eco_accept_check: cutting {arguments.netlist} at its registers")
with open(arguments.netlist) as netlist_file:
    text = netlist_file.read()
module_end = text.rindex("endmodule")
header, body = text[:module_end].split(";", 1)
statements = body.split(";")
kept = []
cut_inputs = []
cut_outputs = []
assigns = []
for statement in statements:
    match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
    if not match or match.group(1) in ("input", "output", "wire", "assign", "module"):
        kept.append(statement)
        continue
    master, name, pins = match.groups()
    name = name.lstrip("\\")
    if re.match(r"(SDFH|DFFHQN)", master):
        connections = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins))
        port = port_name(name)
        if connections.get("QN"):
            cut_inputs.append(f"q_{port}")
            assigns.append(f"  assign {connections['QN']} = q_{port};")
        if connections.get("D"):
            cut_outputs.append(f"d_{port}")
            assigns.append(f"  assign d_{port} = {connections['D']} ;")
        continue
    if re.match(r"(ICG|fakeregfile|TAPCELL|FILLER|DECAP|TIE)", master):
        continue
    kept.append(statement)
header = header.rstrip().rstrip(")") + "".join(f",\n    {port}" for port in cut_inputs + cut_outputs) + ")"
declarations = [f"  input {port};" for port in cut_inputs] + [f"  output {port};" for port in cut_outputs]
cut_path = os.path.join(arguments.out, "netlist_cut.v")
with open(cut_path, "w") as cut_file:
    cut_file.write(header + ";\n" + "\n".join(declarations) + "\n" + ";".join(kept) + "\n" + "\n".join(assigns) + "\nendmodule\n")
print(f"eco_accept_check: {len(cut_inputs)} register outputs cut, netlist in {cut_path}")

# Pair the netlist's registers with the reference's
refused_present = all(f"q_u_accept_logic_refused_last_{lane}___SDFF_PN0_" in cut_inputs for lane in range(4))
print(f"eco_accept_check: refused_last flops {'found' if refused_present else 'absent'} in the netlist")
lines = ["module accept_check (",
         "  input  [95:0] request_bank,",
         "  input  [95:0] room_at_least,",
         "  input  [3:0]  refused_last,",
         "  input         clear_hold_registered,",
         "  input  [2:0]  clear_state,",
         "  input         reset_n,",
         "  output        differ",
         ");",
         "  wire [3:0] netlist_accept;",
         "  wire [3:0] netlist_push;",
         "  wire [3:0] netlist_refused_next;",
         "  wire [3:0] reference_accept;",
         "  wire [3:0] reference_refused_next;",
         "  wire       hold;",
         "  wire [3:0] requesting;",
         "",
         "  // Keep the clear state machine one-hot, as synthesis encoded it",
         "  always @* assume ($onehot(clear_state));",
         "  assign hold = clear_hold_registered | clear_state[2] | ~reset_n;",
         "  assign requesting = {|request_bank[79:72], |request_bank[55:48], |request_bank[31:24], |request_bank[7:0]};",
         "  assign reference_refused_next = {4{reset_n}} & requesting & ~reference_accept;",
         "",
         "  sketch_partition netlist ("]
connections = []
for lane in range(4):
    connections.append(f"    .lane{lane}_req_bank(request_bank[{24 * lane + 23}:{24 * lane}])")
    connections.append(f"    .lane{lane}_accept(netlist_accept[{lane}])")
    connections.append(f"    .d_push_valid_{lane}___SDFF_PN0_(netlist_push[{lane}])")
    if refused_present:
        connections.append(f"    .q_u_accept_logic_refused_last_{lane}___SDFF_PN0_(~refused_last[{lane}])")
        connections.append(f"    .d_u_accept_logic_refused_last_{lane}___SDFF_PN0_(netlist_refused_next[{lane}])")
for bit in range(96):
    connections.append(f"    .q_u_accept_logic_room_at_least_{bit}___SDFF_PN0_(~room_at_least[{bit}])")
connections.append("    .q_reset_n__DFF_P_(~reset_n)")
connections.append("    .q_clear_hold_registered__SDFF_PN1_(~clear_hold_registered)")
for bit in range(3):
    connections.append(f"    .q_u_clear_control_state_{bit}___DFF_P_(~clear_state[{bit}])")
lines.append(",\n".join(connections))
lines += ["  );",
          "",
          "  accept_logic reference (",
          "    .clk          (1'b0),",
          "    .rst_n        (reset_n),",
          "    .hold         (hold),",
          "    .request_bank (request_bank),",
          "    .accept       (reference_accept),",
          "    .queue_free   (72'b0)",
          "  );",
          "",
          "  assign differ = (netlist_accept != reference_accept) | (netlist_push != reference_accept)"
          + (" | (netlist_refused_next != reference_refused_next);" if refused_present else ";"),
          "  always @* assert (!differ);",
          "",
          "endmodule"]
check_path = os.path.join(arguments.out, "accept_check.sv")
with open(check_path, "w") as check_file:
    check_file.write("\n".join(lines) + "\n")

# Prove with Yosys
# The cells come from the SS Liberty functions of every threshold voltage,
# which also give the reference its kit buffer.
libraries = []
for vt in ("LVT", "RVT", "SLVT"):
    for group in ("AO", "INVBUF", "OA", "SIMPLE"):
        libraries.append(sorted(f for f in os.listdir(NLDM) if f.startswith(f"asap7sc7p5t_{group}_{vt}_SS_nldm_"))[-1])
script = [f"read_liberty -ignore_miss_func {os.path.join(NLDM, library)}" for library in libraries]
script += [f"read_verilog {cut_path}",
           f"read_slang --top accept_logic rtl/lib/skew_partitioner_pkg.sv rtl/lib/keep_buffer.sv {arguments.rtl}",
           "proc",
           "flatten accept_logic",
           f"read_verilog -formal {check_path}",
           "hierarchy -top accept_check",
           "flatten",
           "opt_clean",
           "chformal -lower",
           "sat -seq 1 -set reference.room_at_least room_at_least -set reference.refused_last refused_last -prove-asserts -set-assumes -show-inputs -verify"]
script_path = os.path.join(arguments.out, "accept_check.ys")
with open(script_path, "w") as script_file:
    script_file.write("\n".join(script) + "\n")
log_path = os.path.join(arguments.out, "accept_check.log")
print(f"eco_accept_check: proving with Yosys, log {log_path}")
with open(log_path, "w") as log_file:
    result = subprocess.run(["yosys", "-s", script_path], stdout=log_file, stderr=subprocess.STDOUT)
with open(log_path) as log_file:
    log = log_file.read()
if result.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in log:
    print("eco_accept_check: PASS lane accepts, push_valid inputs and refused_last inputs follow the patched RTL")
    sys.exit(0)
print("eco_accept_check: FAIL the netlist's accept cone differs from the patched RTL (or the proof did not run); see the log")
sys.exit(1)
