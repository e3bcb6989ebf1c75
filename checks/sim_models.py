import os
import re
import subprocess
import sys
from pathlib import Path

MACROS = (
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
)

# Icarus evaluates a clock tree of zero-delay buffers in the same time step
# as the flops it feeds, so a flop behind a deeper branch would take the
# value its neighbour has just loaded. Every flop and latch output therefore
# gets this delay (ns), far below any clock phase.
STORAGE_DELAY = "0.1"


class CheckError(Exception):
    pass


def kit_root():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set")
    root = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    if not root.is_dir():
        raise CheckError(f"no kit views in {root}")
    return root


def read_kit(path):
    if not path.is_file():
        raise CheckError(f"kit model missing: {path}")
    return path.read_text()


def cell_library(text):
    # Specify blocks go, and with them the delayed copies of the pins that
    # their timing checks drive.
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    text = re.sub(r"^\s*wire\s+delayed_\w+(\s*,\s*delayed_\w+)*\s*;\s*$", "", text, flags=re.M)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)

    counts = []
    for pattern in (r"buf \(Q, int_fwire_IQ\);", r"not \(int_fwire_IQN, int_fwire_IQ\);"):
        text, count = re.subn(pattern, lambda match: match.group(0).replace(" (", f" #({STORAGE_DELAY}) (", 1), text)
        counts.append(count)
    if 0 in counts or "delayed_" in text or "specify" in text:
        raise CheckError("the kit's cell models no longer match the patterns this check rewrites")
    return text


def prepare(work_dir):
    root = kit_root()
    model_dir = Path(work_dir) / "models"
    model_dir.mkdir(parents=True, exist_ok=True)

    cells = read_kit(root / "sg13g2_stdcell/verilog/sg13g2_stdcell.v")
    primitives = read_kit(root / "sg13g2_stdcell/verilog/sg13g2_udp.v")
    (model_dir / "sg13g2_stdcell.v").write_text(cell_library(cells))
    (model_dir / "sg13g2_udp.v").write_text(primitives)

    pads = read_kit(root / "sg13g2_io/verilog/sg13g2_io.v")
    (model_dir / "sg13g2_io.v").write_text(re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", pads, flags=re.S | re.M))

    # the bond pad is a metal shape with one pin and no model in the kit
    (model_dir / "bondpad.v").write_text("module bondpad_70x70 (inout pad);\nendmodule\n")

    files = [model_dir / name for name in ("sg13g2_udp.v", "sg13g2_stdcell.v", "sg13g2_io.v", "bondpad.v")]
    sram_dir = root / "sg13g2_sram/verilog"
    for name in MACROS + ("RM_IHPSG13_1P_core_behavioral_bm_bist",):
        path = sram_dir / f"{name}.v"
        read_kit(path)
        files.append(path)
    return files


def check_simulator(work_dir):
    log = Path(work_dir) / "iverilog_version.log"
    run_logged(["iverilog", "-V"], log, timeout=60)
    match = re.search(r"Icarus Verilog version (\d+)\.", log.read_text())
    if not match or int(match.group(1)) < 13:
        raise CheckError(f"Icarus Verilog 13 or later is needed, see {log}")


def compile_bench(work_dir, top, sources, output, parameters=None):
    check_simulator(work_dir)
    # FUNCTIONAL selects the memories' model without timing checks
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", str(output)]
    for name, value in (parameters or {}).items():
        command.append(f"-P{top}.{name}={value}")
    command += [str(source) for source in sources]
    log = Path(work_dir) / f"{Path(output).stem}_compile.log"
    result = run_logged(command, log, timeout=900)
    if result.returncode != 0 or not Path(output).is_file():
        tail = "\n".join(log.read_text().splitlines()[-20:])
        raise CheckError(f"iverilog failed (exit {result.returncode}), see {log}\n{tail}")
    errors = [line for line in log.read_text().splitlines() if re.search(r"\berror\b|sorry", line, re.I)]
    if errors:
        raise CheckError(f"iverilog reported problems, see {log}\n" + "\n".join(errors[:20]))


def simulate(work_dir, image, plusargs, timeout):
    log = Path(work_dir) / f"{Path(image).stem}_run.log"
    result = run_logged(["vvp", "-n", str(image)] + list(plusargs), log, timeout=timeout)
    text = log.read_text()
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-20:])
        raise CheckError(f"vvp failed (exit {result.returncode}), see {log}\n{tail}")
    problems = [line for line in text.splitlines() if re.search(r"error|warning|fatal", line, re.I)]
    if problems:
        raise CheckError(f"vvp reported problems, see {log}\n" + "\n".join(problems[:20]))
    return text, log


def run_logged(command, log, timeout):
    with open(log, "w") as stream:
        try:
            return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")


def fail(name, message):
    print(f"{name}: FAIL {message}")
    sys.exit(1)
