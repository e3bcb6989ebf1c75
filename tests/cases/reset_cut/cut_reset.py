#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="fe_en_a")
    arguments = parser.parse_args()
    text = Path(arguments.netlist).read_text()

    instances = []
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances.append((match.group(1), match.group(2), pins, match.span()))

    # from the output pad back through buffers to the flop that drives it
    pad = next(item for item in instances if item[1] == f"u_pad_{arguments.port}")
    net = pad[2]["c2p"]
    while True:
        driver = next((item for item in instances if net in (item[2].get("X"), item[2].get("Q"))), None)
        if driver is None:
            raise SystemExit(f"cut_reset: no driver of {net}")
        master, name, pins, span = driver
        if master.startswith("sg13g2_buf_"):
            net = pins["A"]
            continue
        if "RESET_B" not in pins:
            raise SystemExit(f"cut_reset: {name} ({master}) drives {arguments.port} and has no reset")
        break

    # The reset pin is left open, as if its net had been cut in routing.
    start, end = span
    block = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B()", text[start:end])
    Path(arguments.output).write_text(text[:start] + block + text[end:])
    print(f"cut_reset: RESET_B of {name} opened")


if __name__ == "__main__":
    main()
