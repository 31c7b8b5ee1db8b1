#!/usr/bin/env python3
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--partition-chains", nargs="*", default=[])
parser.add_argument("--out-dir", required=True)
args = parser.parse_args()

with open(args.netlist) as source:
    netlist = source.read()

# TOP MODULE PORTS
# The level's own module is the first one in the file written by the flow.
header = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^\s*(?:wire|assign|[A-Za-z_]\w*\s+\\?\S+\s*\()",
                   netlist, re.S | re.M)
if not header:
    sys.exit(f"{args.netlist}: no module header")
module = header.group(1)
ports = []
for direction, msb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);", header.group(3), re.M):
    ports.append((direction, int(msb) + 1 if msb else 1, name))
if not ports:
    sys.exit(f"{args.netlist}: no ports on module {module}")

# EXPECTED CHAIN LENGTHS
# A top chain runs through the partitions named in its record before it
# reaches the top's own flops.
with open(args.chains) as source:
    record = json.load(source)
partitions = {}
for path in args.partition_chains:
    with open(path) as source:
        partition = json.load(source)
    partitions[partition["design"]] = partition
if record["design"] != module:
    sys.exit(f"{args.chains} records {record['design']}, the netlist holds {module}")
lengths = []
for index, chain in enumerate(record["chains"]):
    if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
        sys.exit(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
    if "length" in chain:
        length = chain["length"]
    else:
        length = chain["top_length"]
        for instance in record.get("before_top_flops", []):
            master = re.search(r"^\s*(\w+)\s+" + re.escape(instance) + r"\s*\(", netlist, re.M)
            if not master or master.group(1) not in partitions:
                sys.exit(f"no scan chain record for instance {instance}")
            length += partitions[master.group(1)]["chains"][index]["length"]
    if len(chain["cells"]) != chain.get("length", chain.get("top_length")):
        sys.exit(f"chain {index}: cell list and length disagree in {args.chains}")
    lengths.append(length)

# BENCH INCLUDES
driven = {"clk": "clk", record["scan_enable"]: "scan_en", "scan_in": "scan_in", "scan_out": "scan_out"}
widths = {name: width for direction, width, name in ports}
for name in driven:
    if name not in widths:
        sys.exit(f"module {module} has no port {name}")
if widths["scan_in"] != len(lengths) or widths["scan_out"] != len(lengths):
    sys.exit(f"module {module} has {widths['scan_in']} scan inputs for {len(lengths)} chains")
connections = []
for direction, width, name in ports:
    if name in driven:
        connections.append(f"    .{name} ({driven[name]})")
    elif direction == "input":
        connections.append(f"    .{name} ({width}'d0)")
    else:
        connections.append(f"    .{name} ()")

with open(f"{args.out_dir}/scan_chains.svh", "w") as out:
    out.write(f"localparam string LEVEL = \"{module}\";\n")
    out.write(f"localparam int CHAINS = {len(lengths)};\n")
    out.write(f"localparam int MAX_LENGTH = {max(lengths)};\n\n")
    out.write("function automatic int expected_length(int chain);\n  case (chain)\n")
    for index, length in enumerate(lengths):
        out.write(f"    {index}: return {length};\n")
    out.write("    default: return 0;\n  endcase\nendfunction\n")
with open(f"{args.out_dir}/scan_dut.svh", "w") as out:
    out.write(f"{module} dut (\n" + ",\n".join(connections) + "\n);\n")
