#!/usr/bin/env python3
"""Clock-gating coverage of the flops"""

import argparse
import collections
import gzip
import re
import sys

MIN_GATED_PCT = 90.0
MAX_TRACE_DEPTH = 64

FLOP_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_(L|R|SL)$")
GATE_CELL = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
BUFFER_CELL = re.compile(r"^(BUF|INV|HB|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

NETLIST_TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<space>\s+)
  | (?P<bad>.)
""", re.VERBOSE)

DEF_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")
DEF_NET_HEAD = re.compile(r"^-\s+(\S+)((?:\s*\(\s*[^()\s]+\s+[^()\s]+\s*(?:\+\s*SYNTHESIZED\s*)?\))*)\s*$")


class InputError(Exception):
    pass


def log(text):
    print(f"check_clock_gating: {text}", flush=True)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Design:
    def __init__(self):
        self.cells = {}
        self.pins = collections.defaultdict(dict)
        self.inputs = set()
        self.net_pins = collections.defaultdict(list)

    def connect(self, instance, pin, net):
        self.pins[instance][pin] = net
        self.net_pins[net].append((instance, pin))


def unescape(name):
    if name.startswith("\\"):
        return name[1:]
    return name.replace("\\", "")


# Netlist reader

def netlist_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    for match in NETLIST_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise InputError(f"unexpected character {match.group()!r} on line {line}")
        tokens.append(match.group())
    return tokens


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                raise InputError(f"statement without ';' before endmodule: {' '.join(statement[:8])}")
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise InputError("netlist ends inside a statement")


def declared_inputs(statement):
    """Names that a declaration or an ANSI module header gives as inputs"""
    names = []
    direction = None
    depth = 0
    for token in statement:
        if token == "[":
            depth += 1
        elif token == "]":
            depth -= 1
        elif token in ("input", "output", "inout"):
            direction = token
        elif depth == 0 and direction == "input" and (token[0].isalpha() or token[0] in "_\\"):
            if token not in ("wire", "logic", "reg", "signed"):
                names.append(unescape(token))
    return names


def net_expression(tokens):
    """Return one net name for a scalar or bit-select expression, None for a constant or an empty pin"""
    if not tokens:
        return None
    if len(tokens) == 1 and re.match(r"^\d*'", tokens[0]):
        return None
    if len(tokens) == 1:
        return unescape(tokens[0])
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]" and tokens[2].isdigit():
        return f"{unescape(tokens[0])}[{tokens[2]}]"
    return "{" + " ".join(tokens) + "}"


def parse_instance(design, statement):
    cell = statement[0]
    position = 1
    if statement[position] == "#":
        depth = 0
        position += 1
        while True:
            if statement[position] == "(":
                depth += 1
            elif statement[position] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            position += 1
    instance = unescape(statement[position])
    if statement[position + 1] != "(" or statement[-1] != ")":
        raise InputError(f"instance {instance} of {cell} has no pin list")
    design.cells[instance] = cell
    body = statement[position + 2:-1]
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            raise InputError(f"instance {instance} connects pins by order, not by name")
        pin = body[index + 1]
        depth = 1
        end = index + 3
        while depth:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
            end += 1
        net = net_expression(body[index + 3:end - 1])
        if net is not None and not net.startswith("{"):
            design.connect(instance, pin, net)
        index = end


def read_netlist(path):
    with open_text(path) as handle:
        tokens = netlist_tokens(handle.read())
    design = Design()
    modules = 0
    ends = 0
    aliases = []
    for statement in split_statements(tokens):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            modules += 1
            if modules > 1:
                raise InputError("the netlist holds more than one module; give a flat netlist")
            design.inputs.update(declared_inputs(statement[2:]))
        elif head == "endmodule":
            ends += 1
        elif head == "input":
            design.inputs.update(declared_inputs(statement))
        elif head in ("output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            continue
        elif head == "assign":
            if "=" not in statement:
                raise InputError(f"assign without '=': {' '.join(statement)}")
            split = statement.index("=")
            left = net_expression(statement[1:split])
            right = net_expression(statement[split + 1:])
            if left is None or left.startswith("{") or (right is not None and right.startswith("{")):
                raise InputError(f"assign that is not a single net: {' '.join(statement)}")
            aliases.append((left, right))
        else:
            parse_instance(design, statement)
    if modules == 0:
        raise InputError("no module in the netlist")
    if ends != modules:
        raise InputError("the module has no endmodule, so the netlist is cut short")

    # Give each assigned net the pins of its source net
    for left, right in aliases:
        if right is None:
            continue
        for instance, pin in design.net_pins.pop(left, []):
            design.connect(instance, pin, right)
        if left in design.inputs:
            design.inputs.add(right)
    return design


# DEF reader

def options_start(text):
    """Index of the first '+' outside parentheses, or -1"""
    depth = 0
    for index, character in enumerate(text):
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        elif character == "+" and depth == 0:
            return index
    return -1


def def_statements(handle, section_name, line_number, keep_options):
    """Yield (line number, statement) of one DEF section; nets lose everything from their first option on"""
    statement = None
    start = line_number
    in_options = False
    for line in handle:
        line_number += 1
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if text.startswith("END " + section_name):
            if statement is not None:
                raise InputError(f"line {start}: statement has no closing ';'")
            return line_number
        if statement is None:
            if not text.startswith("-"):
                raise InputError(f"line {line_number}: expected '- name' in {section_name}, got {text[:60]!r}")
            statement = ""
            start = line_number
            in_options = False
        if keep_options:
            statement += " " + text
        elif not in_options:
            plus = options_start(text)
            if plus >= 0:
                statement += " " + text[:plus]
                in_options = True
            else:
                statement += " " + text
        if text.endswith(";"):
            yield start, statement.strip().rstrip(";").strip()
            statement = None
    raise InputError(f"DEF ends inside {section_name}")


def read_def(path):
    design = Design()
    seen = set()
    with open_text(path) as handle:
        line_number = 0
        for line in handle:
            line_number += 1
            words = line.split()
            if len(words) != 3 or words[0] not in ("COMPONENTS", "PINS", "NETS"):
                continue
            section = words[0]
            seen.add(section)
            if not words[1].isdigit():
                raise InputError(f"line {line_number}: unreadable {section} header")
            declared = int(words[1])
            listed = 0
            reader = def_statements(handle, section, line_number, keep_options=(section != "NETS"))
            while True:
                try:
                    start, statement = next(reader)
                except StopIteration as stop:
                    line_number = stop.value
                    break
                listed += 1
                fields = statement.split()
                if section == "COMPONENTS":
                    if len(fields) < 3:
                        raise InputError(f"line {start}: component without a cell")
                    design.cells[unescape(fields[1])] = fields[2]
                elif section == "PINS":
                    if "DIRECTION" in fields[:-1] and fields[fields.index("DIRECTION") + 1] == "INPUT":
                        design.inputs.add(unescape(fields[1]))
                else:
                    match = DEF_NET_HEAD.match(statement)
                    if not match:
                        raise InputError(f"line {start}: unreadable net {statement[:80]!r}")
                    net = unescape(match.group(1))
                    for instance, pin in DEF_CONNECTION.findall(match.group(2)):
                        if instance != "PIN":
                            design.connect(unescape(instance), pin, net)
            if listed != declared:
                raise InputError(f"{section} declares {declared} entries but lists {listed}")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in seen:
            raise InputError(f"the DEF has no {section} section")
    return design


# Clock tracing

def drivers_of(design):
    drivers = {}
    clashes = set()
    for net, connections in design.net_pins.items():
        for instance, pin in connections:
            if pin in OUTPUT_PINS:
                if net in drivers:
                    clashes.add(net)
                drivers[net] = (instance, pin)
    return drivers, clashes


def trace_clock(design, drivers, clashes, net):
    """Return ('gated', gate) or (reason, where) for the net on a flop's clock pin"""
    for _ in range(MAX_TRACE_DEPTH):
        if net in clashes:
            return "several drivers", net
        if net not in drivers:
            base = net.split("[")[0]
            if net in design.inputs or base in design.inputs:
                return "clock port", net
            return "no driver", net
        instance, pin = drivers[net]
        cell = design.cells[instance]
        if GATE_CELL.match(cell) and pin == "GCLK":
            return "gated", instance
        if BUFFER_CELL.match(cell) and pin == "Y" and "A" in design.pins[instance]:
            net = design.pins[instance]["A"]
            continue
        return "logic", f"{cell} {instance}"
    return "too deep", net


def block_of(instance):
    return instance.split(".")[0] if "." in instance else "(top)"


def main():
    parser = argparse.ArgumentParser(description="Share of flops whose clock comes through a clock gate")
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF (.def), optionally gzipped")
    arguments = parser.parse_args()
    path = arguments.design

    try:
        kind = "DEF" if re.search(r"\.def(\.gz)?$", path) else "netlist"
        log(f"reading {path} as a {kind}")
        design = read_def(path) if kind == "DEF" else read_netlist(path)
    except FileNotFoundError:
        log(f"FAIL no such file {path}")
        return 1
    except (InputError, IndexError, UnicodeDecodeError, OSError) as error:
        log(f"FAIL cannot read {path}: {error}")
        return 1
    log(f"{len(design.cells)} instances, {len(design.net_pins)} connected nets")

    # Trace every flop clock back through buffers and inverters
    drivers, clashes = drivers_of(design)
    flops = [name for name, cell in design.cells.items() if FLOP_CELL.match(cell)]
    gates = collections.Counter()
    ungated = collections.Counter()
    examples = {}
    for flop in flops:
        net = design.pins[flop].get("CLK")
        if net is None:
            reason, where = "clock pin open", flop
        else:
            reason, where = trace_clock(design, drivers, clashes, net)
        if reason == "gated":
            gates[where] += 1
        else:
            key = (block_of(flop), reason)
            ungated[key] += 1
            examples.setdefault(key, where)

    if not flops:
        log("FAIL no flops found, so coverage cannot be judged")
        return 1

    gate_count = sum(1 for cell in design.cells.values() if GATE_CELL.match(cell))
    gated = sum(gates.values())
    log(f"{len(flops)} flops and {gate_count} clock gate cells, of which {len(gates)} drive flops")
    if gates:
        log(f"flops per gate: {gated / len(gates):.1f} on average, {max(gates.values())} at most")
    if ungated:
        log("ungated flops by block:")
        for (block, reason), count in ungated.most_common(12):
            log(f"  {block:28s} {count:6d}  {reason} ({examples[(block, reason)]})")
        if len(ungated) > 12:
            log(f"  and {len(ungated) - 12} more groups")

    share = 100.0 * gated / len(flops)
    verdict = "PASS" if share >= MIN_GATED_PCT else "FAIL"
    log(f"{verdict} {share:.1f}% of flops behind a clock gate ({gated} of {len(flops)}, limit {MIN_GATED_PCT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
