import re
from pathlib import Path

from sim_models import CheckError

# the bond pad is a metal shape with one pin and no timing view
BOND_PAD = "module bondpad_70x70 (input pad);\nendmodule\n"


def groups(text, kind):
    """Yield (name, body) of every group of one kind, at any depth."""
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([\w,\s]*?)\"?\s*\)\s*\{{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if not brace:
                raise CheckError(f"unbalanced braces in {kind} {match.group(1)}")
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        yield match.group(1).strip(), text[match.end():position - 1]


def top_level(body):
    """The body with every nested group taken out."""
    kept = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", top_level(body))
    return match.group(1).strip() if match else None


def expression(text, cell):
    """A Liberty boolean function as a Verilog expression."""
    verilog = re.sub(r"(\w+)'", r"!\1", text)
    verilog = verilog.replace("!", "~").replace("*", "&").replace("+", "|")
    if verilog in ("0", "1"):
        return f"1'b{verilog}"
    if re.search(r"[^\w\s&|^~()]", verilog) or re.search(r"\w\s+\w", verilog):
        raise CheckError(f"{cell}: function '{text}' is not understood")
    return verilog


def edge(text, cell):
    """Sensitivity of a clear or preset that is one pin, high or low."""
    match = re.fullmatch(r"(\w+)'|!(\w+)|(\w+)", text.strip())
    if not match:
        raise CheckError(f"{cell}: clear or preset '{text}' is not one pin")
    if match.group(3):
        return f"posedge {match.group(3)}"
    return f"negedge {match.group(1) or match.group(2)}"


def cell_model(name, body):
    pins = []
    assigns = []
    body = without_test_cell(body)
    for pin, pin_body in groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction not in ("input", "output"):
            raise CheckError(f"{name}/{pin}: direction {direction} is not modelled")
        function = attribute(pin_body, "function")
        pins.append((direction, pin))
        if direction == "output":
            if function is None:
                raise CheckError(f"{name}/{pin}: output without a function")
            assigns.append(f"  assign {pin} = {expression(function, name)};")

    storage = []
    sequential = [(kind, state, group) for kind in ("ff", "latch") for state, group in groups(body, kind)]
    if len(sequential) > 1:
        raise CheckError(f"{name}: more than one ff or latch group")
    for kind, state, group in sequential:
        names = [part.strip() for part in state.split(",")]
        storage.append(f"  logic {', '.join(names)};")
        clear = attribute(group, "clear")
        preset = attribute(group, "preset")
        if preset is not None:
            raise CheckError(f"{name}: preset is not modelled")
        if kind == "ff":
            clock = attribute(group, "clocked_on")
            data = attribute(group, "next_state")
            if clock is None or data is None:
                raise CheckError(f"{name}: ff without clocked_on or next_state")
            storage.append(f"  always @(posedge {clock}" + (f" or {edge(clear, name)})" if clear else ")"))
            load = ""
        else:
            enable = attribute(group, "enable")
            data = attribute(group, "data_in")
            if enable is None or data is None:
                raise CheckError(f"{name}: latch without enable or data_in")
            storage.append("  always_latch")
            load = f"if ({expression(enable, name)}) "
        if clear:
            storage.append(f"    if ({expression(clear, name)}) {names[0]} <= 1'b0;")
            storage.append(f"    else {load}{names[0]} <= {expression(data, name)};")
        else:
            storage.append(f"    {load}{names[0]} <= {expression(data, name)};")
        if len(names) > 1:
            storage.append(f"  assign {names[1]} = ~{names[0]};")

    header = ", ".join(f"{direction} {pin}" for direction, pin in pins)
    lines = [f"module {name} ({header});"] + storage + assigns + ["endmodule", ""]
    return "\n".join(lines)


def without_test_cell(body):
    """The cell body without its test_cell group, whose pins and ff are not the cell's."""
    for _, test in list(groups(body, "test_cell")):
        body = body.replace(test, "")
    return body


def cells_of(netlist):
    """Masters that the netlist instantiates, and those never given a pin."""
    text = Path(netlist).read_text()
    used = set(re.findall(r"^\s*(\w+)\s+\\?[\w.\[\]$]+\s*\(", text, re.M)) - {"module"}
    connected = set(re.findall(r"^\s*(\w+)\s+\\?[\w.\[\]$]+\s*\(\s*\.", text, re.M))
    return used, used - connected


def write_models(liberty_files, netlist, macros, output):
    """Verilog of every cell the netlist uses, from Liberty; macros keep the kit's models."""
    used, pinless = cells_of(netlist)
    wanted = used - set(macros) - {"bondpad_70x70"}
    # pad fillers and corners have no Liberty view and no pin
    found = {name: f"module {name} ();\nendmodule\n" for name in pinless}
    for path in liberty_files:
        if not Path(path).is_file():
            raise CheckError(f"Liberty file missing: {path}")
        for name, body in groups(Path(path).read_text(), "cell"):
            if name in wanted and name not in found:
                found[name] = cell_model(name, body)
    missing = sorted(wanted - set(found))
    if missing:
        raise CheckError(f"no Liberty model for {', '.join(missing[:10])}")
    Path(output).write_text("`timescale 1ns / 1ps\n\n" + "\n".join(found[name] for name in sorted(found)) + BOND_PAD)
    return sorted(found)
