#!/usr/bin/env python3
# Register bridge with a spread reset tree

import argparse
import json
import os
import random
import re
import subprocess
import sys

# Flops whose reset, set or load acts without a clock edge
ASYNC_TYPES = re.compile(r"^\$_(DFF_[NP][NP][01]|DFFE_[NP][NP][01][NP]|DFFSR_[NP]{3}|DFFSRE_[NP]{4}"
                         r"|ALDFF_[NP]{2}|ALDFFE_[NP]{3}|DLATCH_[NP][NP][01]|DLATCHSR_[NP]{3})_$")
ASYNC_PINS = ("R", "S", "L")

# Flops with no asynchronous control, for the report
PLAIN_TYPES = re.compile(r"^\$_(DFF_[NP]|DFFE_[NP][NP]|SDFF\w*|SDFFE\w*|SDFFCE\w*|DLATCH_[NP])_$")

# Coarse cells that would hide a flop from the rewrite
COARSE_FLOPS = re.compile(r"^\$(dff|dffe|adff|adffe|sdff\w*|dffsr|dffsre|aldff|aldffe|dlatch|adlatch|dlatchsr|mem\w*)$")


def run_yosys(commands, log_path):
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-p", "; ".join(commands)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:])
        sys.exit(f"spread: yosys failed, see {log_path}")


# Name each bit after a register rather than a port where both drive it
def bit_names(module):
    names = {}
    ports = module["ports"]
    ranked = sorted(module["netnames"].items(),
                    key=lambda item: (item[1].get("hide_name", 0), "." in item[0], item[0] in ports))
    for name, net in ranked:
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = name if len(net["bits"]) == 1 else f"{name}[{position}]"
    return names


def main():
    parser = argparse.ArgumentParser(description="Synthesize register_bridge and give every flop with an "
                                     "asynchronous reset or set its own delayed copy of that net.")
    parser.add_argument("source", help="source tree with rtl/register_bridge.sv and rtl/sync_bit.sv")
    parser.add_argument("out", help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spread-ps", type=int, default=400, help="largest delay in ps")
    parser.add_argument("--top", default="register_bridge")
    args = parser.parse_args()

    here = os.path.dirname(os.path.abspath(__file__))
    delay_model = os.path.join(here, "reset_spread_delay.sv")
    os.makedirs(args.out, exist_ok=True)
    sources = [os.path.join(args.source, "rtl", name) for name in ("register_bridge.sv", "sync_bit.sv")]
    for path in sources:
        if not os.path.isfile(path):
            sys.exit(f"spread: {path} not found")

    # Synthesize to generic gates and flops
    synth_json = os.path.join(args.out, "bridge_synth.json")
    print(f"spread: synthesizing {args.top} from {args.source}")
    run_yosys([f"read_slang {' '.join(sources)} --top {args.top}",
               f"synth -flatten -top {args.top}",
               f"write_json {synth_json}"],
              os.path.join(args.out, "synth.log"))

    with open(synth_json) as handle:
        design = json.load(handle)
    module = design["modules"][args.top]
    names = bit_names(module)
    coarse = sorted(cell["type"] for cell in module["cells"].values() if COARSE_FLOPS.match(cell["type"]))
    if coarse:
        sys.exit(f"spread: coarse storage cells left after synthesis: {', '.join(coarse)}")

    # Give each asynchronous flop its own delayed copy of each async pin
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    delay_cells = {}
    report = []
    plain = 0
    for cell_name in sorted(module["cells"]):
        cell = module["cells"][cell_name]
        if PLAIN_TYPES.match(cell["type"]):
            plain += 1
            continue
        if not ASYNC_TYPES.match(cell["type"]):
            if "DFF" in cell["type"] or "LATCH" in cell["type"]:
                sys.exit(f"spread: storage cell {cell_name} of type {cell['type']} is not handled")
            continue
        # Draw from the flop's own name, so that a flop keeps its delay from one source tree to the next
        flop = names.get(cell["connections"]["Q"][0], cell_name)
        delay_ps = random.Random(f"{args.seed}:{flop}").randint(0, args.spread_ps)
        for pin in ASYNC_PINS:
            if pin not in cell["connections"]:
                continue
            source_bit = cell["connections"][pin][0]
            if not isinstance(source_bit, int):
                continue
            index = len(delay_cells)
            spread_bit = next_bit
            next_bit += 1
            module["netnames"][f"spread_{pin.lower()}_{index}"] = {
                "hide_name": 0,
                "bits": [spread_bit],
                "attributes": {},
            }
            delay_cells[f"u_spread_{index}"] = {
                "hide_name": 0,
                "type": "reset_spread_delay",
                "parameters": {"DELAY_PS": format(delay_ps, "032b")},
                "attributes": {},
                "port_directions": {"a": "input", "y": "output"},
                "connections": {"a": [source_bit], "y": [spread_bit]},
            }
            cell["connections"][pin] = [spread_bit]
            report.append((names.get(source_bit, str(source_bit)), pin, delay_ps, flop, cell["type"]))
    module["cells"].update(delay_cells)

    spread_json = os.path.join(args.out, "bridge_spread.json")
    with open(spread_json, "w") as handle:
        json.dump(design, handle)

    # Write the netlist; flops come out as always blocks, delays as instances
    netlist = os.path.join(args.out, f"{args.top}_spread.v")
    run_yosys([f"read_verilog -sv -lib {delay_model}",
               f"read_json {spread_json}",
               f"hierarchy -top {args.top}",
               f"write_verilog -noattr {netlist}"],
              os.path.join(args.out, "write.log"))

    # List every spread pin, earliest first
    report.sort(key=lambda row: (row[0], row[2], row[3]))
    with open(os.path.join(args.out, "spread.txt"), "w") as handle:
        handle.write(f"# seed {args.seed}, spread 0 to {args.spread_ps} ps\n")
        handle.write("# source net, pin, delay in ps, flop, cell\n")
        for source, pin, delay_ps, flop, cell_type in report:
            handle.write(f"{source} {pin} {delay_ps} {flop} {cell_type}\n")
    sources_seen = sorted({row[0] for row in report})
    print(f"spread: {len(report)} asynchronous pins spread from {', '.join(sources_seen) or 'no net'}, "
          f"{plain} flops without asynchronous control left as they are")
    for source in sources_seen:
        delays = [row[2] for row in report if row[0] == source]
        print(f"spread: {source}: {len(delays)} flops, {min(delays)} to {max(delays)} ps")
    print(f"spread: netlist {netlist}")


if __name__ == "__main__":
    main()
