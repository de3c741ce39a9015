#!/usr/bin/env python3
import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# LIBERTY
def groups(text, start, end):
    """Yield (kind, name, body) for each top-level group between start and end."""
    pattern = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("{", index, end)
            close = text.find("}", index, end)
            if close < 0:
                raise ValueError(f"unbalanced group {match.group(1)} ({match.group(2)})")
            if 0 <= brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        yield match.group(1), match.group(2).strip().strip('"'), (match.end(), index - 1)
        position = index


def attribute(text, span, name):
    # Only the group's own attributes count, not those of its subgroups.
    own = text[span[0]:span[1]]
    while re.search(r"\{[^{}]*\}", own):
        own = re.sub(r"\{[^{}]*\}", "", own)
    match = re.search(rf"(?<![\w]){name}\s*:\s*(\"[^\"]*\"|[^;\s]+)\s*;", own)
    return match.group(1).strip('"') if match else None


# EXPRESSIONS
# Liberty writes NOT as a leading ! or a trailing ', AND as *, & or a space, OR as + or |,
# and binds XOR tighter than AND.
def verilog_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"~{primary()}"
        elif token == "(":
            result = f"({disjunction()})"
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            result = token
        else:
            raise ValueError(f"unexpected {token!r} in function {text!r}")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def exclusive():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def conjunction():
        terms = [exclusive()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return " & ".join(terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return " | ".join(terms)

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing text in function {text!r}")
    return result


# CELLS
def cell_model(name, text, span):
    pins = []
    outputs = {}
    state = None
    gate = None
    for kind, label, inner in groups(text, *span):
        if kind == "pin":
            direction = attribute(text, inner, "direction")
            if direction in ("input", "output"):
                pins.append((direction, label))
            if direction == "output":
                outputs[label] = attribute(text, inner, "function") or attribute(text, inner, "state_function")
            if attribute(text, inner, "clock_gate_enable_pin") == "true":
                gate = gate or {}
                gate["enable"] = label
            if attribute(text, inner, "clock_gate_test_pin") == "true":
                gate = gate or {}
                gate["test"] = label
            if attribute(text, inner, "clock_gate_clock_pin") == "true":
                gate = gate or {}
                gate["clock"] = label
        elif kind in ("ff", "latch"):
            if state:
                raise ValueError(f"{name}: more than one state group")
            variables = [v.strip() for v in label.split(",")]
            for unsupported in ("clear", "preset"):
                if attribute(text, inner, unsupported):
                    raise ValueError(f"{name}: {unsupported} is not modelled")
            state = {"kind": kind, "variables": variables,
                     "next": attribute(text, inner, "next_state" if kind == "ff" else "data_in"),
                     "clock": attribute(text, inner, "clocked_on" if kind == "ff" else "enable")}

    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {direction} {pin}" for direction, pin in pins))
    lines.append(");")
    if attribute(text, span, "clock_gating_integrated_cell"):
        style = attribute(text, span, "clock_gating_integrated_cell")
        if style != "latch_posedge_precontrol" or not gate or len(gate) != 3:
            raise ValueError(f"{name}: clock gate style {style} is not modelled")
        output = next(pin for pin in outputs)
        lines += ["  reg IQ;",
                  f"  always @* if (!{gate['clock']}) IQ = {gate['enable']} | {gate['test']};",
                  f"  assign {output} = {gate['clock']} & IQ;"]
    else:
        if state:
            lines.append(f"  reg {state['variables'][0]};")
            if len(state["variables"]) > 1:
                lines.append(f"  wire {state['variables'][1]} = ~{state['variables'][0]};")
            value = verilog_expression(state["next"])
            if state["kind"] == "ff":
                clock = state["clock"].replace(" ", "")
                edge = "negedge" if clock.startswith("!") else "posedge"
                lines.append(f"  always @({edge} {clock.lstrip('!')}) {state['variables'][0]} <= {value};")
            else:
                lines.append(f"  always @* if ({verilog_expression(state['clock'])}) {state['variables'][0]} = {value};")
        for output, function in outputs.items():
            if function is None:
                raise ValueError(f"{name}: output {output} has no function")
            lines.append(f"  assign {output} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, nargs="+")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--have", nargs="*", default=[], help="model files whose modules are not generated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # CELLS IN USE
    # Cells placed with no connection at all (taps, fillers) have no function and get an empty
    # module when Liberty has none.
    used = set()
    connected = set()
    for path in args.netlist:
        text = read_text(path)
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M))
        connected |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(\s*\.", text, re.M))
    for path in args.have:
        used -= set(re.findall(r"^\s*module\s+(\w+)", read_text(path), re.M))
    if not used:
        sys.exit("cell_models: no kit cell in the netlist")

    # MODELS FROM LIBERTY
    models = {}
    for path in args.liberty:
        text = read_text(path)
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            if name not in used or name in models:
                continue
            span = next(groups(text, match.start(), len(text)))[2]
            try:
                models[name] = cell_model(name, text, span)
            except ValueError as error:
                sys.exit(f"cell_models: {error}")

    for name in used - connected - set(models):
        models[name] = f"module {name} ();\nendmodule"
    missing = sorted(used - set(models))
    if missing:
        sys.exit(f"cell_models: no Liberty cell for {' '.join(missing)}")
    with open(args.out, "w") as out:
        out.write("// Written by checks/cell_models.py from the kit's Liberty; not for editing.\n")
        out.write("`timescale 1ns/1ps\n\n")
        for name in sorted(models):
            out.write(models[name] + "\n\n")
    print(f"cell_models: {len(models)} cell models into {args.out}")


if __name__ == "__main__":
    main()
