#!/usr/bin/env python3
import argparse
import csv
import os
import random
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sim_models
from sim_models import CheckError

NAME = "scan shift"
REPOSITORY = Path(__file__).resolve().parent.parent
CHAIN_COUNT = 8
SEED = 20260


def read_chains(path):
    if not path.is_file():
        raise CheckError(f"chain map missing: {path}")
    members = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != ["chain", "order", "flop", "clock"]:
            raise CheckError(f"{path}: header is {header}, not chain, order, flop, clock")
        for number, row in enumerate(reader, start=2):
            if len(row) != 4 or not row[0].isdigit() or not row[1].isdigit():
                raise CheckError(f"{path}:{number}: cannot parse {row}")
            members.setdefault(int(row[0]), []).append((int(row[1]), row[2], row[3]))
    if sorted(members) != list(range(CHAIN_COUNT)):
        raise CheckError(f"{path}: chains {sorted(members)}, not 0 to {CHAIN_COUNT - 1}")
    chains = {}
    clock_changes = 0
    for chain, rows in members.items():
        rows.sort()
        if [order for order, _, _ in rows] != list(range(len(rows))):
            raise CheckError(f"{path}: chain {chain} order is not 0 to {len(rows) - 1} without gaps")
        chains[chain] = [flop for _, flop, _ in rows]
        clocks = [clock for _, _, clock in rows]
        clock_changes += sum(1 for before, after in zip(clocks, clocks[1:]) if before != after)
    return chains, clock_changes


def plain(name):
    return name.replace("\\", "")


def netlist_instances(path):
    if not path.is_file():
        raise CheckError(f"netlist missing: {path}")
    text = path.read_text()
    if not re.search(r"^\s*module\s+guillemot\s*\(", text, re.M):
        raise CheckError(f"{path} holds no module guillemot")
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        instances[plain(match.group(2))] = match.group(1)
    return instances


def patterns(chains, longest):
    # Per chain: 0011 (rotated by the chain number, so that neighbours differ)
    # and random bits, together one load of the longest chain, then zeros
    # until the last of them has come out.
    generator = random.Random(SEED)
    fixed_length = longest // 2
    streams = {}
    for chain in chains:
        fixed = [(0, 0, 1, 1)[(cycle + chain) % 4] for cycle in range(fixed_length)]
        noise = [generator.getrandbits(1) for _ in range(longest - fixed_length)]
        streams[chain] = fixed + noise + [0] * longest
    return streams, fixed_length


def measured_length(sent, seen, first, last):
    # the one delay at which every random bit comes back
    for delay in range(len(seen) - last + 1):
        if all(seen[cycle + delay] == str(sent[cycle]) for cycle in range(first, last)):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.environ.get("NETLIST"))
    parser.add_argument("--chains", default=os.environ.get("CHAINS"))
    parser.add_argument("--work-dir", default=os.environ.get("WORK_DIR", "build/checks/scan_shift"))
    arguments = parser.parse_args()
    if not arguments.netlist or not arguments.chains:
        raise CheckError("NETLIST and CHAINS (or --netlist and --chains) are required")
    netlist = Path(arguments.netlist)
    chains, clock_changes = read_chains(Path(arguments.chains))

    start = time.monotonic()
    instances = netlist_instances(netlist)
    missing = [flop for members in chains.values() for flop in members if plain(flop) not in instances]
    if missing:
        raise CheckError(f"{len(missing)} flops of the chain map are not in the netlist, first {plain(missing[0])}")

    # A missing lockup latch only shows as a hold race on silicon, never in a
    # zero-delay simulation, so the latches are counted against the map.
    faults = []
    summary = []
    lockups = [name for name, master in instances.items()
               if name.startswith("scan_lockup_") and master == "sg13g2_dllrq_1"]
    if len(lockups) != clock_changes:
        faults.append(f"{len(lockups)} lockup latches in the netlist, but the chains change clock "
                      f"{clock_changes} times")
        summary.append(f"{len(lockups)} of {clock_changes} lockup latches")

    longest = max(len(members) for members in chains.values())
    streams, fixed_length = patterns(chains, longest)
    cycles = 2 * longest

    work_dir = Path(arguments.work_dir)
    work_dir.mkdir(parents=True, exist_ok=True)
    stimulus = work_dir / "scan_stimulus.txt"
    response = work_dir / "scan_response.txt"
    if response.exists():
        response.unlink()
    with open(stimulus, "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAIN_COUNT))) + "\n")

    models = sim_models.prepare(work_dir)
    bench = REPOSITORY / "checks" / "scan_shift_tb.sv"
    image = work_dir / "scan_shift.vvp"
    sim_models.compile_bench(work_dir, "scan_shift_tb", [bench, netlist] + models, image, {"CYCLES": cycles})
    compiled = time.monotonic()

    text, log = sim_models.simulate(work_dir, image, [f"+stimulus={stimulus}", f"+response={response}"],
                                    timeout=1200)
    finished = time.monotonic()
    if f"scan shift: DONE {cycles} cycles" not in text:
        raise CheckError(f"the bench did not finish its {cycles} cycles, see {log}")
    lines = response.read_text().split()
    if len(lines) != cycles or any(len(line) != CHAIN_COUNT for line in lines):
        raise CheckError(f"{response}: {len(lines)} strobes, not {cycles} of {CHAIN_COUNT} bits")

    lengths = []
    wrong_chains = []
    for chain, members in sorted(chains.items()):
        length = len(members)
        lengths.append(length)
        seen = [line[CHAIN_COUNT - 1 - chain] for line in lines]
        sent = streams[chain]
        wrong = [cycle for cycle in range(length, cycles) if seen[cycle] != str(sent[cycle - length])]
        unknown = [cycle for cycle in range(length, cycles) if seen[cycle] not in "01"]
        if not wrong:
            continue
        delay = measured_length(sent, seen, fixed_length, longest)
        found = f"bits come back after {delay} cycles" if delay is not None else "no delay gives the bits back"
        wrong_chains.append(str(chain))
        faults.append(f"chain {chain}: {len(wrong)} of {cycles - length} strobes wrong from cycle {wrong[0]}, "
                      f"{len(unknown)} unknown; {found}, the map has {length} flops")

    timing = f"compile {compiled - start:.0f} s, run {finished - compiled:.0f} s"
    for fault in faults:
        print(f"{NAME}: {fault}")
    if wrong_chains:
        label = "chains" if len(wrong_chains) > 1 else "chain"
        summary.insert(0, f"{label} {', '.join(wrong_chains)} wrong")
    if faults:
        sim_models.fail(NAME, f"({netlist}) {'; '.join(summary)}; {timing}")
    print(f"{NAME}: PASS ({netlist}) {CHAIN_COUNT} chains of {', '.join(str(length) for length in lengths)} flops, "
          f"{len(lockups)} lockup latches, {cycles} cycles; {timing}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        sim_models.fail(NAME, str(error))
    except Exception as error:
        sim_models.fail(NAME, f"the check itself broke: {error!r}")
