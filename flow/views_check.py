#!/usr/bin/env python3
import re
import sys
from pathlib import Path

CORNERS = {
    "slow_1p08V_125C": ("1.12", 1.08, 125.0),
    "typ_1p20V_25C": ("1", 1.20, 25.0),
    "fast_1p32V_m40C": ("0.88", 1.32, -40.0),
}
MODES = ("func", "shift", "bist")


def fail(message):
    print(f"views: FAIL {message}")
    sys.exit(1)


def read(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path.read_text(errors="replace")


def ports(netlist):
    names = set()
    header = netlist.split(");", 1)[1].split("\n wire", 1)[0]
    for range_text, name in re.findall(r"^\s*(?:input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", header, re.M):
        if range_text:
            high, low = (int(value) for value in re.findall(r"\d+", range_text))
            names.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            names.add(name)
    return names


# Every delay arc is read as the first value of each cell_rise and cell_fall
# table, keyed by pin, related pin and timing type.
def delays(text):
    arcs = {}
    for pin, body in re.findall(r'^\s*pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S | re.M):
        for timing in re.findall(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing).group(1)
            for table, values in re.findall(r"(cell_rise|cell_fall)\([^)]*\)\s*\{[^}]*?values\(\"([^\",]+)", timing):
                arcs[(pin, related.group(1) if related else "", kind, table)] = float(values)
    return arcs


def main():
    views = Path(sys.argv[1])
    signals = ports(read(views / "guillemot.v"))
    # the models list the supply ports as inputs without timing
    expected = ports(read(views / "guillemot_pg.v"))
    if len(signals) < 40 or not {"VDD", "VSS", "IOVDD", "IOVSS"} <= expected - signals:
        fail(f"guillemot.v gives {len(signals)} ports, and guillemot_pg.v not the four supplies besides")
    for name in ("guillemot.gds", "guillemot_synth.v", "guillemot.lef", "scan_chains.tsv"):
        read(views / name)
    if not read(views / "spare_cells.tsv").startswith("group\tinstance\tmaster\tx\ty\tstate\n"):
        fail("spare_cells.tsv has another header")

    for mode in MODES:
        sdc = read(views / f"guillemot_{mode}.sdc")
        if re.search(r"^\s*source\b", sdc, re.M) or "create_clock" not in sdc:
            fail(f"guillemot_{mode}.sdc still sources a file or creates no clock")

    arcs = {}
    for corner, (scale, voltage, temperature) in CORNERS.items():
        spef = views / f"guillemot_{corner}.spef"
        with open(spef) as file:
            head = file.read(4000) if spef.is_file() else ""
        if f"*C_UNIT {scale} PF" not in head:
            fail(f"{spef.name} has no '*C_UNIT {scale} PF' line")

        text = read(views / f"guillemot_{corner}.lib")
        if f"library (guillemot_{corner})" not in text or 'cell ("guillemot")' not in text:
            fail(f"guillemot_{corner}.lib is not the library of cell guillemot at {corner}")
        nominal = (float(re.search(r"nom_voltage\s*:\s*(\S+);", text).group(1)),
                   float(re.search(r"nom_temperature\s*:\s*(\S+);", text).group(1)))
        if nominal != (voltage, temperature):
            fail(f"guillemot_{corner}.lib is at {nominal[0]} V and {nominal[1]} C")
        pins = set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M))
        if pins != expected:
            fail(f"guillemot_{corner}.lib pins differ from the netlist's ports: {sorted(pins ^ expected)[:6]}")
        arcs[corner] = delays(text)

    # A model written with another corner loaded carries that corner's delays,
    # so every delay must fall from slow to typical to fast.
    slow, typical, fast = (arcs[corner] for corner in CORNERS)
    common = set(slow) & set(typical) & set(fast)
    if len(common) < 20:
        fail(f"only {len(common)} delay arcs are common to the three timing models")
    unordered = sorted(arc for arc in common if not slow[arc] > typical[arc] > fast[arc])
    if unordered:
        arc = unordered[0]
        fail(f"{len(unordered)} delays do not fall from slow to fast, first {arc}: "
             f"{slow[arc]} / {typical[arc]} / {fast[arc]} ns")
    print(f"views: PASS {len(signals)} signal and 4 supply ports in every timing model, {len(common)} delay arcs falling from slow "
          f"to fast, parasitics at 1.12 / 1 / 0.88 times nominal capacitance")


if __name__ == "__main__":
    main()
