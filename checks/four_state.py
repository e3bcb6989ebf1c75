#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sim_models
from sim_models import CheckError

NAME = "four state"
REPOSITORY = Path(__file__).resolve().parent.parent

# Every control output comes from a flop with an asynchronous reset, so none
# may be unknown from the first sample after the release onwards.
KNOWN_AFTER = 0
RESET_CYCLES = 16
RUN_CYCLES = 400


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.environ.get("NETLIST"))
    parser.add_argument("--work-dir", default=os.environ.get("WORK_DIR", "build/checks/four_state"))
    arguments = parser.parse_args()

    if not arguments.netlist:
        raise CheckError("no netlist given (NETLIST or --netlist)")
    netlist = Path(arguments.netlist)
    if not netlist.is_file():
        raise CheckError(f"netlist missing: {netlist}")

    work_dir = Path(arguments.work_dir)
    work_dir.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    models = sim_models.prepare(work_dir)

    bench = REPOSITORY / "checks" / "four_state_tb.sv"
    image = work_dir / "four_state.vvp"
    parameters = {"KNOWN_AFTER": KNOWN_AFTER, "RESET_CYCLES": RESET_CYCLES, "RUN_CYCLES": RUN_CYCLES}
    sim_models.compile_bench(work_dir, "four_state_tb", [bench, netlist] + models, image, parameters)
    compiled = time.monotonic()

    text, log = sim_models.simulate(work_dir, image, [], timeout=900)
    finished = time.monotonic()

    for line in text.splitlines():
        if line.startswith("four state: ") and "RESULT" not in line:
            print(line)
    result = re.search(r"^four state: RESULT (\d+) unknown samples at or after cycle (-?\d+), "
                       r"(\d+) reset cycles, (\d+) run cycles$", text, re.M)
    if not result:
        raise CheckError(f"the bench gave no result line, see {log}")
    unknown, known_after, reset_cycles, run_cycles = (int(value) for value in result.groups())
    expected = (KNOWN_AFTER, RESET_CYCLES, RUN_CYCLES)
    if (known_after, reset_cycles, run_cycles) != expected:
        raise CheckError(f"the bench ran with {known_after}, {reset_cycles}, {run_cycles}, not {expected}")

    timing = f"compile {compiled - start:.0f} s, run {finished - compiled:.0f} s"
    if unknown:
        sim_models.fail(NAME, f"({netlist}) {unknown} unknown output samples from cycle {KNOWN_AFTER} after reset "
                              f"release; {timing}")
    print(f"{NAME}: PASS ({netlist}) 16 outputs known from cycle {KNOWN_AFTER} after reset release to cycle "
          f"{RUN_CYCLES}, {RESET_CYCLES} reset cycles; {timing}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        sim_models.fail(NAME, str(error))
    except Exception as error:
        sim_models.fail(NAME, f"the check itself broke: {error!r}")
