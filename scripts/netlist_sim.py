#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
BIT = re.compile(r"^(.+)\[(\d+)\]$")

SCAN_PORTS = ("clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out")
CHAINS = 8


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("punct", other)


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, value=None):
        item = self.peek()
        if item[0] is None:
            raise NetlistError("unexpected end of file")
        if value is not None and item[1] != value:
            raise NetlistError(f"expected '{value}', found '{item[1]}' at token {self.position}")
        self.position += 1
        return item

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def range_bits(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    # names in a connection, enough to tell nets from cells and bits from vectors
    def connection(self):
        names = []
        depth = 1
        while True:
            kind, value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return names
            elif kind == "name":
                names.append(value)

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.take()[1] == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.skip_to(")")
        self.take("(")
        direction = None
        bits = None
        while True:
            kind, value = self.take()
            if value == ")":
                break
            if value in ("input", "output", "inout"):
                direction = value
                bits = None
            elif value == "[":
                self.position -= 1
                bits = self.range_bits()
            elif kind == "name" and value not in ("wire", "reg", "logic", "signed"):
                module.ports.append(value)
                if direction:
                    module.directions[value] = direction
                    if bits:
                        module.ranges[value] = bits
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout"):
                self.declaration(module, value)
            elif value in ("wire", "assign", "supply0", "supply1"):
                self.skip_to(";")
            elif value in ("reg", "always", "initial", "function", "task", "generate"):
                raise NetlistError(f"{module.name}: behavioural code ('{value}') in a netlist")
            elif kind == "name":
                self.instance(module, value)
            else:
                raise NetlistError(f"{module.name}: unexpected '{value}' at token {self.position}")

    def declaration(self, module, direction):
        bits = None
        while True:
            kind, value = self.take()
            if value == ";":
                return
            if value == "[":
                self.position -= 1
                bits = self.range_bits()
            elif kind == "name" and value not in ("wire", "reg", "logic", "signed"):
                module.directions[value] = direction
                if bits:
                    module.ranges[value] = bits

    def instance(self, module, master):
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            self.connection()
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.connection()
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def read_module(path, name):
    with open(path) as handle:
        text = handle.read()
    try:
        modules = Parser(text).modules()
    except NetlistError as error:
        raise NetlistError(f"{path}: {error}")
    if name not in modules:
        raise NetlistError(f"{path} holds no module {name}")
    return modules[name], text


def escaped(name):
    return f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name) else name


# every port as (vector, width or 0, direction, how the netlist names it, the wrapper's expression)
def port_bits(module):
    rows = []
    for port in module.ports:
        if port not in module.directions:
            raise NetlistError(f"{module.name}: port {port} has no direction")
        direction = module.directions[port]
        if port in module.ranges:
            bits = module.ranges[port]
            rows.append((port, max(bits) + 1, direction, port, port))
            continue
        match = BIT.match(port)
        if match:
            base, index = match.group(1), int(match.group(2))
            rows.append((base, index + 1, direction, port, f"{base}[{index}]"))
        else:
            rows.append((port, 0, direction, port, port))
    return rows


def command_wrap(arguments):
    module, text = read_module(arguments.netlist, arguments.module)
    renamed = f"{arguments.module}_netlist"
    text, count = re.subn(rf"^(\s*)module {arguments.module}\b", rf"\1module {renamed}", text, count=1, flags=re.M)
    if count != 1:
        raise NetlistError(f"no line 'module {arguments.module}' in {arguments.netlist}")

    # OpenROAD lets a cell and a net share a name, Verilog does not
    nets = set(module.ports)
    for master, name, pins in module.instances:
        for names in pins.values():
            nets.update(names)
    clashes = {name for master, name, pins in module.instances if name in nets}
    instance_line = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_]*)(\s+)(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(\s*\()")

    def rename(match):
        indent, master, space, name, rest = match.groups()
        if master in ("module", "input", "output", "inout", "wire"):
            return match.group(0)
        if name.lstrip("\\").rstrip() in clashes:
            name = escaped(name.lstrip("\\").rstrip() + "_cell")
        return f"{indent}{master}{space}{name}{rest}"

    text = "\n".join(instance_line.sub(rename, line) for line in text.split("\n"))
    with open(f"{arguments.out}/netlist.v", "w") as handle:
        handle.write(text)
    print(f"{arguments.netlist}: {len(module.instances)} cells, {len(clashes)} renamed for a net of the same name")

    # the module again with vector ports, for the benches and for a parent connected by vectors
    rows = port_bits(module)
    vectors = {}
    for base, width, direction, pin, expression in rows:
        old_width = vectors.get(base, (direction, 0))[1]
        vectors[base] = (direction, max(old_width, width))
    declarations = []
    for base, (direction, width) in vectors.items():
        size = f" [{width - 1}:0]" if width else ""
        declarations.append(f"  {direction} wire{size} {base}")
    lines = [f"module {arguments.module} (", ",\n".join(declarations), ");", f"  {renamed} netlist ("]
    lines.append(",\n".join(f"    .{escaped(pin)}({expression})" for base, width, direction, pin, expression in rows))
    lines += ["  );", "endmodule"]
    with open(f"{arguments.out}/ports.v", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # scan harness, every other input tied low
    for port in SCAN_PORTS:
        if port not in vectors:
            raise NetlistError(f"{arguments.module} has no port {port}")
    connections = []
    for base, width, direction, pin, expression in rows:
        if base in SCAN_PORTS:
            connections.append(f"    .{escaped(pin)}({expression})")
        elif direction == "input":
            connections.append(f"    .{escaped(pin)}({max(width, 1)}'b0)" if pin == base else f"    .{escaped(pin)}(1'b0)")
    lines = ["module scan_dut (",
             "  input wire clk,",
             "  input wire rst_n,",
             "  input wire scan_en,",
             "  input wire test_mode,",
             f"  input wire [{CHAINS - 1}:0] scan_in,",
             f"  output wire [{CHAINS - 1}:0] scan_out",
             ");",
             f"  {renamed} netlist (",
             ",\n".join(connections),
             "  );",
             "endmodule"]
    with open(f"{arguments.out}/scan_dut.v", "w") as handle:
        handle.write("\n".join(lines) + "\n")


def report_rows(path, columns):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= columns and all(field.isdigit() for field in fields[:columns]):
                rows[int(fields[0])] = [int(field) for field in fields[1:columns]]
    if sorted(rows) != list(range(CHAINS)):
        raise NetlistError(f"{path} lists chains {sorted(rows)}, not 0 to {CHAINS - 1}")
    return rows


def command_lengths(arguments):
    slice_rows = report_rows(arguments.slice_report, 3)
    if arguments.top_report:
        top_rows = report_rows(arguments.top_report, 4)
        lengths = [top_rows[chain][2] for chain in range(CHAINS)]
        for chain in range(CHAINS):
            top_flops = top_rows[chain][0]
            if lengths[chain] != top_flops + arguments.slices * slice_rows[chain][0]:
                raise NetlistError(f"chain {chain}: the top report's {lengths[chain]} flops are not its own "
                                   f"{top_flops} and {arguments.slices} slices of {slice_rows[chain][0]}")
    else:
        lengths = [arguments.slices * slice_rows[chain][0] for chain in range(CHAINS)]

    # each flop drives the chain from QN, and the latches and buffers between them do not invert
    with open(arguments.out, "w") as handle:
        for length in lengths:
            handle.write(f"{length} {length % 2}\n")
    print(f"expected chain lengths {' '.join(map(str, lengths))}")


def main():
    parser = argparse.ArgumentParser(description="views and chain lengths for the netlist simulations")
    commands = parser.add_subparsers(dest="command", required=True)

    wrap = commands.add_parser("wrap", help="renamed netlist, vector wrapper and scan harness")
    wrap.add_argument("netlist")
    wrap.add_argument("module")
    wrap.add_argument("out", help="folder")

    lengths = commands.add_parser("lengths", help="chain lengths and polarity from the scan reports")
    lengths.add_argument("--slice-report", required=True)
    lengths.add_argument("--top-report", help="without it the chains are the slices' alone")
    lengths.add_argument("--slices", type=int, default=1, help="slices on each chain")
    lengths.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        {"wrap": command_wrap, "lengths": command_lengths}[arguments.command](arguments)
    except (NetlistError, OSError) as error:
        print(f"netlist_sim: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
