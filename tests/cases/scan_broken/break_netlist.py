#!/usr/bin/env python3
import argparse
import csv
import re
from pathlib import Path


def instance_span(text, name):
    escaped = "\\" + name if not re.fullmatch(r"\w+", name) else name
    match = re.search(r"^\s*\w+\s+" + re.escape(escaped) + r"\s*\(.*?\);", text, re.M | re.S)
    if not match:
        raise SystemExit(f"break_netlist: no instance {name}")
    return match.span()


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        raise SystemExit(f"break_netlist: {name} has no pin {pin}")
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    block, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda match: f".{pin}({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"break_netlist: {name} pin {pin} found {count} times")
    return text[:start] + block + text[end:]


def swap_scan_inputs(text, first, second):
    first_net = pin_net(text, first, "SCD")
    second_net = pin_net(text, second, "SCD")
    text = set_pin(text, first, "SCD", second_net)
    return set_pin(text, second, "SCD", first_net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=("cross", "short", "open", "lockup"), required=True)
    arguments = parser.parse_args()

    chains = {}
    with open(arguments.chains, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            chains.setdefault(int(row["chain"]), {})[int(row["order"])] = row["flop"].replace("\\", "")
    text = Path(arguments.netlist).read_text()

    # Scan inputs of the middle flops of chains 2 and 5 swapped: both chains
    # keep their length, but each hands its tail to the other's scan output.
    if arguments.fault == "cross":
        text = swap_scan_inputs(text, chains[2][len(chains[2]) // 2], chains[5][len(chains[5]) // 2])

    # Scan inputs of two neighbours in chain 6 swapped: the first loops on
    # itself and the chain is one flop shorter than its map.
    if arguments.fault == "short":
        text = swap_scan_inputs(text, chains[6][100], chains[6][101])

    # the scan input of flop 500 of chain 3 left open
    if arguments.fault == "open":
        text = set_pin(text, chains[3][500], "SCD", "")

    # The first lockup latch bypassed: the shift still works at zero delay,
    # so only the latch count can catch it.
    if arguments.fault == "lockup":
        names = re.findall(r"\bsg13g2_dllrq_1\s+(scan_lockup_\w+)\s*\(", text)
        if not names:
            raise SystemExit("break_netlist: no lockup latch in the netlist")
        latch = names[0]
        latch_input = pin_net(text, latch, "D")
        latch_output = pin_net(text, latch, "Q")
        pattern = r"\.SCD\(" + re.escape(latch_output.strip()) + r"\s*\)"
        text, count = re.subn(pattern, lambda match: f".SCD({latch_input})", text)
        if count != 1:
            raise SystemExit(f"break_netlist: the lockup latch output feeds {count} scan inputs")
        start, end = instance_span(text, latch)
        text = text[:start] + text[end:]

    Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
