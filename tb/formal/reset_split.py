#!/usr/bin/env python3
# Free choice of the lane reset at its first falling edge

"""Give every flop of a flattened module its own view of a reset input at the edge at which it first falls."""

import argparse
import json
import sys


def binary(value):
    return format(value, "032b")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="JSON netlist from write_json")
    parser.add_argument("target", help="JSON netlist to write")
    parser.add_argument("--module", default="dpd_ahb")
    parser.add_argument("--reset", default="hclk_rst_n", help="input port whose fall is sampled late")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)
    module = design["modules"][args.module]
    cells = module["cells"]
    reset_bits = module["ports"][args.reset]["bits"]
    if len(reset_bits) != 1:
        sys.exit(f"reset_split.py: {args.reset} must be one bit")
    reset_bit = reset_bits[0]

    flops = {name: cell for name, cell in cells.items() if cell["type"] == "$dff"}
    state_kinds = ("dff", "dlatch", "$ff", "$sr", "$mem", "$anyinit")
    others = [cell["type"] for cell in cells.values()
              if cell["type"] != "$dff" and any(kind in cell["type"] for kind in state_kinds)]
    if others or not flops:
        sys.exit(f"reset_split.py: expected plain $dff flops only, found {sorted(set(others))}")
    print(f"reset_split.py: {args.module}, {len(flops)} flops, "
          f"{sum(len(cell['connections']['Q']) for cell in flops.values())} bits", flush=True)

    # fresh bit numbers
    next_bit = [1 + max(bit for netname in module["netnames"].values() for bit in netname["bits"]
                        if isinstance(bit, int))]

    def new_bits(count):
        bits = list(range(next_bit[0], next_bit[0] + count))
        next_bit[0] += count
        return bits

    # Copy the next-state logic with the reset input tied high. At an edge
    # that samples the input low after high, each flop bit takes the copy's
    # next state where its free bit says so. Flops whose next state does not
    # read the input get the same value from both.
    logic = {name: cell for name, cell in cells.items() if cell["type"] != "$dff"}
    unseen = {reset_bit: "1"}
    for name, cell in logic.items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        unseen[bit] = new_bits(1)[0]
    added = {}
    for name, cell in logic.items():
        copy = json.loads(json.dumps(cell))
        for port in copy["connections"]:
            copy["connections"][port] = [unseen.get(bit, bit) for bit in cell["connections"][port]]
        added[name + "$unseen"] = copy

    # first edge that samples the reset low
    clock = next(iter(flops.values()))["connections"]["CLK"]
    past, not_reset, first_fall = new_bits(1), new_bits(1), new_bits(1)
    added["$reset_split$past"] = {
        "hide_name": 1, "type": "$dff", "parameters": {"CLK_POLARITY": binary(1), "WIDTH": binary(1)}, "attributes": {},
        "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
        "connections": {"CLK": clock, "D": [reset_bit], "Q": past}}
    added["$reset_split$not"] = {
        "hide_name": 1, "type": "$not", "attributes": {},
        "parameters": {"A_SIGNED": binary(0), "A_WIDTH": binary(1), "Y_WIDTH": binary(1)},
        "port_directions": {"A": "input", "Y": "output"},
        "connections": {"A": [reset_bit], "Y": not_reset}}
    added["$reset_split$fall"] = {
        "hide_name": 1, "type": "$and", "attributes": {},
        "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1), "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": past, "B": not_reset, "Y": first_fall}}

    # per flop: free bits, then the next state of each bit from either copy
    for name, flop in flops.items():
        d_bits = flop["connections"]["D"]
        width = len(d_bits)
        pick, chosen, next_state = new_bits(width), new_bits(width), new_bits(width)
        added[name + "$pick"] = {
            "hide_name": 1, "type": "$anyseq", "attributes": {}, "parameters": {"WIDTH": binary(width)},
            "port_directions": {"Y": "output"}, "connections": {"Y": pick}}
        added[name + "$chosen"] = {
            "hide_name": 1, "type": "$and", "attributes": {},
            "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(width), "B_WIDTH": binary(width),
                           "Y_WIDTH": binary(width)},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": pick, "B": first_fall * width, "Y": chosen}}
        added[name + "$next"] = {
            "hide_name": 1, "type": "$bwmux", "attributes": {}, "parameters": {"WIDTH": binary(width)},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": d_bits, "B": [unseen.get(bit, bit) for bit in d_bits], "S": chosen,
                            "Y": next_state}}
        flop["connections"]["D"] = next_state

    cells.update(added)
    module["netnames"]["reset_split_first_fall"] = {"hide_name": 0, "bits": first_fall, "attributes": {}}
    with open(args.target, "w") as handle:
        json.dump(design, handle, indent=1)
    print(f"reset_split.py: wrote {args.target}", flush=True)


if __name__ == "__main__":
    main()
