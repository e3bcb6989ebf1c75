#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty_models
import sim_models
from sim_models import CheckError

REPOSITORY = Path(__file__).resolve().parent.parent

# order of the fail flags in MBIST_STATUS
MACRO_ORDER = ("u_tap_a", "u_tap_b", "u_xform_a", "u_xform_b", "u_coef", "u_acc", "u_hist0", "u_hist1",
               "u_hist2", "u_hist3", "u_soft0", "u_soft1", "u_pkt_fifo")

# Verilator is two-state: +verilator+rand+reset+1 starts every flop and
# memory word at all ones, +2 at random values from the seed.
STARTS = {"ones": ["+verilator+rand+reset+1"]}


def start_arguments(start):
    if start in STARTS:
        return STARTS[start]
    match = re.fullmatch(r"random:(\d+)", start)
    if not match:
        raise CheckError(f"start '{start}' is neither ones nor random:SEED")
    return ["+verilator+rand+reset+2", f"+verilator+seed+{match.group(1)}"]


# The plusarg of the stuck bit below. It must not begin like a plusarg of
# the bench: $test$plusargs matches a prefix, and the bench's own memory
# fault test passes +stuck_bit=N to its memory models.
STUCK_PLUSARG = "netlist_stuck_bit"


def stuck_source(top, stuck):
    """A module bound into the bench that holds one read-data bit of one macro
    while +netlist_stuck_bit is given, and does nothing otherwise."""
    macro, bit, value = stuck
    return (
        "module stuck_bit;\n"
        "  initial\n"
        f"    if ($test$plusargs(\"{STUCK_PLUSARG}\")) begin\n"
        f"      $display(\"stuck bit: {macro} A_DOUT[{bit}] held at {value}\");\n"
        f"      force {top}.dut.\\u_core.{macro}.u_macro .A_DOUT[{bit}] = 1'b{value};\n"
        "    end\n"
        "endmodule\n\n"
        f"bind {top} stuck_bit u_stuck_bit ();\n")


def parse_stuck(text):
    match = re.fullmatch(r"(\w+):(\d+):([01])", text)
    if not match or match.group(1) not in MACRO_ORDER:
        raise CheckError(f"--stuck '{text}' is not MACRO:BIT:VALUE with a macro of the memory table")
    return match.group(1), int(match.group(2)), match.group(3)


def build(work_dir, top, sources, netlist, stuck, threads, source_dir, memory_file):
    """Verilator image of a bench on the netlist, rebuilt only when an input changes.
    The macros are the bench's own models (memory_file, which holds the fault
    of its memory test) on the kit's functional core, as in sign-off."""
    kit = sim_models.kit_root()
    models = work_dir / "models"
    models.mkdir(parents=True, exist_ok=True)
    liberty = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
               kit / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    cells = models / "cells.v"
    liberty_models.write_models(liberty, netlist, sim_models.MACROS, cells)
    if not memory_file.is_file():
        raise CheckError(f"the bench's memory models are missing: {memory_file}")
    sram = [memory_file, kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    sim_models.read_kit(sram[1])
    stuck_file = models / f"{top}_stuck_bit.sv"
    stuck_file.write_text(stuck_source(top, stuck))

    files = [cells] + sram + [Path(netlist)] + list(sources) + [stuck_file]
    object_dir = work_dir / f"obj_{top}"
    image = object_dir / top

    # FUNCTIONAL selects the memories' model without timing checks. A clear
    # that is active from time zero has no edge, so without --x-initial-edge
    # its flops kept their random start: the SCK-domain shifter, cleared while
    # spi_cs_n is high, drove spi_miso high before the first frame.
    flags = ["--binary", "--timing", "--top-module", top, "-DFUNCTIONAL", "--timescale", "1ns/1ps", "-Wno-fatal",
             "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique", "--x-initial-edge",
             "-Mdir", str(object_dir), "-o", top] + [str(path) for path in files]
    command = ["verilator", "-j", str(threads)] + flags
    digest = hashlib.sha256(" ".join(flags).encode())
    for path in files:
        digest.update(Path(path).read_bytes())
    digest = digest.hexdigest()
    stamp = object_dir / "inputs.sha256"
    if image.is_file() and stamp.is_file() and stamp.read_text() == digest:
        return image

    log = work_dir / f"{top}_build.log"
    started = time.monotonic()
    result = subprocess.run(command, cwd=source_dir, stdout=open(log, "w"), stderr=subprocess.STDOUT,
                            timeout=7200)
    if result.returncode != 0 or not image.is_file():
        tail = "\n".join(log.read_text().splitlines()[-20:])
        raise CheckError(f"verilator failed (exit {result.returncode}), see {log}\n{tail}")
    stamp.write_text(digest)
    print(f"built {top} on {netlist} in {time.monotonic() - started:.0f} s")
    return image


def simulate(image, name, plusargs, log, source_dir, timeout):
    """Runs one bench and returns (passed, reason, figures, seconds)."""
    started = time.monotonic()
    try:
        with open(log, "w") as stream:
            result = subprocess.run([str(image)] + plusargs, cwd=source_dir, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, f"ran past {timeout} s", {}, time.monotonic() - started
    seconds = time.monotonic() - started
    text = Path(log).read_text(errors="replace")
    lines = text.splitlines()
    bench = [line for line in lines if line.startswith("BENCH ")]
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    problems = [line for line in lines if re.search(r"BENCH FAIL|%Error|%Fatal|Assertion failed", line)]
    if result.returncode != 0:
        return False, f"exit {result.returncode}: {(problems or lines[-1:] or [''])[0]}", figures, seconds
    if problems:
        return False, problems[0], figures, seconds
    if not bench or bench[-1] != "BENCH PASS":
        return False, "no closing BENCH PASS line", figures, seconds
    if not re.search(r"Verilog \$finish", text):
        return False, "the run did not reach $finish", figures, seconds
    return True, "BENCH PASS", figures, seconds


def run_all(jobs, threads):
    with ThreadPoolExecutor(max_workers=threads) as pool:
        return list(pool.map(lambda job: simulate(*job), jobs))


def memory_models(source_dir, bench):
    """The bench's memory models, beside its top file (tb/sram_models.sv)."""
    top_file = [name for name in bench["files"] if Path(name).stem == bench["top"]]
    if len(top_file) != 1:
        raise CheckError(f"the bench names {len(top_file)} files for its top {bench['top']}, not one")
    return source_dir / Path(top_file[0]).parent / "sram_models.sv"


def bench_runs(arguments, work_dir, netlist, source_dir):
    design = json.loads(arguments.design.read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    sources = [source_dir / name for name in bench["files"]]
    image = build(work_dir, bench["top"], sources, netlist, arguments.stuck, arguments.threads, source_dir,
                  memory_models(source_dir, bench))

    runs = arguments.run or bench["plusargs"]
    extra = [f"+{STUCK_PLUSARG}"] if arguments.inject else []
    jobs = []
    for start in arguments.start:
        for plusargs in runs:
            label = f"{plusargs.lstrip('+').replace(' +', ',')} from {start}"
            log = work_dir / ("bench_" + re.sub(r"\W+", "_", label) + ".log")
            jobs.append((image, label, plusargs.split() + [f"+period_ns={period}"] + extra + start_arguments(start),
                         log, source_dir, arguments.timeout))
    results = run_all(jobs, arguments.threads)

    failed = 0
    for job, (passed, reason, figures, seconds) in zip(jobs, results):
        shown = " ".join(f"{key} {value}" for key, value in sorted(figures.items()))
        print(f"  {job[1]:40s} {'pass' if passed else 'FAIL'} {seconds:6.0f} s  {reason}"
              + (f"  ({shown})" if shown else ""))
        failed += not passed
    return failed, len(jobs)


def mbist_runs(arguments, work_dir, netlist, source_dir):
    bench = json.loads(arguments.design.read_text())["bench"]
    hosts = [source_dir / name for name in bench["files"] if name.endswith("spi_host.sv")]
    if len(hosts) != 1:
        raise CheckError(f"{arguments.design} names {len(hosts)} SPI host files, not one")
    sources = hosts + [REPOSITORY / "checks/mbist_tb.sv"]
    image = build(work_dir, "mbist_tb", sources, netlist, arguments.stuck, arguments.threads, source_dir,
                  memory_models(source_dir, bench))

    expected = 0
    if arguments.inject:
        expected = 1 << MACRO_ORDER.index(arguments.stuck[0])
    if arguments.expect is not None:
        expected = 0
        for macro in arguments.expect.split(","):
            if macro != "none":
                if macro not in MACRO_ORDER:
                    raise CheckError(f"--expect names {macro}, which is not in the memory table")
                expected |= 1 << MACRO_ORDER.index(macro)
    plusargs = [f"+expect_flags={expected:04x}"] + ([f"+{STUCK_PLUSARG}"] if arguments.inject else [])
    jobs = []
    for start in arguments.start:
        label = f"{'with' if arguments.inject else 'without'} stuck bit, expecting flags {expected:04x}, from {start}"
        log = work_dir / ("mbist_" + re.sub(r"\W+", "_", label) + ".log")
        jobs.append((image, label, plusargs + start_arguments(start), log, source_dir, arguments.timeout))
    results = run_all(jobs, arguments.threads)

    failed = 0
    for job, (passed, reason, _, seconds) in zip(jobs, results):
        lines = [line for line in Path(job[3]).read_text(errors="replace").splitlines()
                 if line.startswith(("mbist:", "stuck bit:"))]
        for line in lines:
            print(f"  {line}")
        print(f"  {job[1]}: {'pass' if passed else 'FAIL'} {seconds:.0f} s  {reason}")
        failed += not passed
    return failed, len(jobs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("part", choices=("bench", "mbist"))
    parser.add_argument("--netlist", default=os.environ.get("NETLIST"))
    parser.add_argument("--work-dir", default=os.environ.get("WORK_DIR", "build/checks/netlist_runs"))
    parser.add_argument("--source", default=str(REPOSITORY),
                        help="checkout whose bench and cases are used, and where the runs start")
    parser.add_argument("--design", help="design file that names the bench (default: design.json of --source)")
    parser.add_argument("--run", action="append", help="plusargs of one bench run (default: the main bench's)")
    parser.add_argument("--start", action="append", help="ones or random:SEED (default: ones and random:1)")
    parser.add_argument("--stuck", default="u_hist2:17:0", help="MACRO:BIT:VALUE of the bit that +netlist_stuck_bit holds")
    parser.add_argument("--inject", action="store_true", help="hold the stuck bit in every run")
    parser.add_argument("--expect", help="macros whose fail flags the memory test must set (default: the "
                                         "stuck macro with --inject, else none)")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    arguments.start = arguments.start or ["ones", "random:1"]
    arguments.stuck = parse_stuck(arguments.stuck)

    if not arguments.netlist:
        raise CheckError("no netlist given (NETLIST or --netlist)")
    netlist = Path(arguments.netlist).resolve()
    if not netlist.is_file():
        raise CheckError(f"netlist missing: {netlist}")
    source_dir = Path(arguments.source).resolve()
    arguments.design = Path(arguments.design).resolve() if arguments.design else source_dir / "design.json"
    if not arguments.design.is_file():
        raise CheckError(f"design file missing: {arguments.design}")
    work_dir = Path(arguments.work_dir).resolve() / arguments.part
    work_dir.mkdir(parents=True, exist_ok=True)

    name = f"netlist {arguments.part}"
    started = time.monotonic()
    part = bench_runs if arguments.part == "bench" else mbist_runs
    failed, total = part(arguments, work_dir, netlist, source_dir)
    took = f"{time.monotonic() - started:.0f} s"
    if failed or not total:
        sim_models.fail(name, f"({netlist}) {failed} of {total} runs failed; {took}")
    print(f"{name}: PASS ({netlist}) {total} runs; {took}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        sim_models.fail("netlist runs", str(error))
    except Exception as error:
        sim_models.fail("netlist runs", f"the check itself broke: {error!r}")
