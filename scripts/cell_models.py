#!/usr/bin/env python3
# ============================================================================
# cell_models.py : Verilog cell models from Liberty functions
# ============================================================================

import argparse
import pathlib
import re
import sys


# ============================================================================
# Liberty reader
# ============================================================================

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:-1] if token.startswith('"') else token


def parse_liberty(text):
    """Tree of groups. Complex attributes are kept as argument lists."""
    stream = list(tokens(text))
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(stream):
        token = stream[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = stream[position + 1] if position + 1 < len(stream) else ""
        if following == ":":
            stack[-1].attributes[token] = stream[position + 2]
            position += 3
        elif following == "(":
            end = stream.index(")", position)
            arguments = [word for word in stream[position + 2:end] if word != ","]
            position = end + 1
            if position < len(stream) and stream[position] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(token, arguments)
        else:
            raise ValueError(f"unexpected Liberty token '{token}' near '{following}'")
    return root


# ============================================================================
# Boolean functions
# ============================================================================

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def function_to_verilog(function):
    """Liberty function text to a fully parenthesized Verilog expression."""
    items = []
    rest = function.strip()
    while rest:
        match = FUNCTION_TOKEN.match(rest)
        if not match:
            raise ValueError(f"cannot read function '{function}'")
        items.append(match.group(1))
        rest = rest[match.end():].lstrip()

    # Adjacent operands are an implicit AND
    spaced = []
    for item in items:
        if spaced and spaced[-1] not in {"!", "(", "*", "&", "+", "|", "^"} \
                and item not in {")", "'", "*", "&", "+", "|", "^"}:
            spaced.append("*")
        spaced.append(item)
    items = spaced
    index = 0

    def peek():
        return items[index] if index < len(items) else None

    def take():
        nonlocal index
        index += 1
        return items[index - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(~{primary()})"
        elif token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced function '{function}'")
        elif token in ("0", "1"):
            value = f"1'b{token}"
        else:
            value = token
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def both():
        value = exclusive()
        while peek() in ("*", "&"):
            take()
            value = f"({value} & {exclusive()})"
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {both()})"
        return value

    value = either()
    if index != len(items):
        raise ValueError(f"trailing text in function '{function}'")
    return value


# ============================================================================
# Models
# ============================================================================

def statetable_body(table):
    """always_latch body of a one-output state table. Rows that hold (N) assign nothing."""
    inputs, (state,) = table.arguments[0].split(), table.arguments[1].split()
    lines = []
    first = True
    for row in table.attributes["table"].split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[2]) != 1:
            raise ValueError(f"cannot model state table row '{row.strip()}'")
        terms = [f"{name}" if level == "H" else f"!{name}"
                 for name, level in zip(inputs, fields[0]) if level in ("H", "L")]
        condition = " && ".join(terms) or "1'b1"
        value = fields[2][0]
        if value in ("N", "-"):
            continue
        if value in ("H", "L"):
            action = f"{state} = 1'b{1 if value == 'H' else 0};"
        else:
            raise ValueError(f"cannot model state table value '{value}'")
        lines.append(f"    {'if' if first else 'else if'} ({condition}) {action}")
        first = False
    return [f"  logic {state};", "  always_latch begin", *lines, "  end"]


def cell_model(cell):
    name = cell.arguments[0]
    ports = []
    body = []
    internal = set()
    for pin in cell.children("pin"):
        direction = pin.attributes.get("direction", "")
        if direction == "internal":
            internal.add(pin.arguments[0])
            continue
        if direction not in ("input", "output", "inout"):
            continue
        ports.append(f"  {direction} wire {pin.arguments[0]}")
        function = pin.attributes.get("function") or pin.attributes.get("state_function")
        if direction == "output" and function:
            body.append(f"  assign {pin.arguments[0]} = {function_to_verilog(function)};")

    for storage in cell.children("ff") + cell.children("latch"):
        state, inverse = storage.arguments
        body.insert(0, f"  logic {state};")
        body.insert(1, f"  wire {inverse} = ~{state};")
        clear = storage.attributes.get("clear")
        preset = storage.attributes.get("preset")
        if clear:
            body.append(f"  wire clear = {function_to_verilog(clear)};")
        if preset:
            body.append(f"  wire preset = {function_to_verilog(preset)};")
        chain = []
        if clear:
            chain.append(("clear", "1'b0"))
        if preset:
            chain.append(("preset", "1'b1"))
        if storage.kind == "ff":
            body.append(f"  wire clocked = {function_to_verilog(storage.attributes['clocked_on'])};")
            body.append(f"  wire next_state = {function_to_verilog(storage.attributes['next_state'])};")
            events = " or ".join(["posedge clocked"] + [f"posedge {signal}" for signal, _ in chain])
            body.append(f"  always @({events})")
            chain.append(("", "next_state"))
            assign = "<="
        else:
            body.append(f"  wire enable = {function_to_verilog(storage.attributes['enable'])};")
            body.append(f"  wire data_in = {function_to_verilog(storage.attributes['data_in'])};")
            body.append("  always_latch")
            chain.append(("enable", "data_in"))
            assign = "="
        for index, (condition, value) in enumerate(chain):
            keyword = "if" if index == 0 else "else if"
            if condition == "":
                body.append(f"    else {state} {assign} {value};")
            else:
                body.append(f"    {keyword} ({condition}) {state} {assign} {value};")

    tables = cell.children("statetable")
    if len(tables) > 1 or (tables and (cell.children("ff") or cell.children("latch"))):
        raise ValueError(f"cell {name} has more state than one table")
    if tables:
        body[:0] = statetable_body(tables[0])
    if cell.children("ff_bank") or cell.children("latch_bank"):
        raise ValueError(f"cell {name} has a register bank")

    lines = [f"module {name} (", ",\n".join(ports), ");"] if ports else [f"module {name};"]
    lines += body
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def read_library(liberty_paths):
    library = {}
    for path in liberty_paths:
        root = parse_liberty(pathlib.Path(path).read_text())
        for top in root.groups:
            for cell in top.children("cell"):
                library[cell.arguments[0]] = cell
    return library


def write_models(library, cells, output):
    missing = sorted(set(cells) - set(library))
    if missing:
        raise ValueError(f"no Liberty cell for {', '.join(missing)}")
    text = "// Cell models written from Liberty functions\n\n"
    text += "\n".join(cell_model(library[name]) for name in sorted(cells))
    pathlib.Path(output).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Verilog models of Liberty cells")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("cells", nargs="+")
    arguments = parser.parse_args()
    try:
        write_models(read_library(arguments.liberty), arguments.cells, arguments.out)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
