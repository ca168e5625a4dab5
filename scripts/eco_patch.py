#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py
# Functional patch from two synthesized netlists
# ==============================================================================
"""Compares the register cones of two synthesized netlists and writes the
edits that carry the changed cones into a routed netlist of the first.

Every register input, clock gate input, macro input and output port is a
sink. Each net is simulated on random words at the register outputs, ports
and macro outputs, which keep their names in all three netlists, with the
cells' functions from Liberty. A sink whose word differs between the two
synthesized netlists, or that is new, gets the whole cone of the new netlist
as new cells, down to register outputs, ports and macro outputs. Inner nets
of the routed netlist are not taken over even where their words match, since
functions that differ in rare cases give equal words. Cells of the routed
netlist that then drive nothing are removed. Equal words are not a proof, so
the patched layout must still be proved equal to the new netlist.

The edits are written as a Tcl file of database commands for the layout tool,
and the patch list as a text report.
"""

import argparse
import collections
import gzip
import hashlib
import re
import sys

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_PINS = {"CLK", "clk"}
NEW_PREFIX = "eco_restore"


def function_of(cell):
    """Cell function without drive strength and threshold voltage."""
    match = re.match(r"^([A-Z]+[0-9]*?[A-Z]*?)(x\d+(p\d+)?f?)?_ASAP7_75t_\w+$", cell)
    if match:
        return match.group(1)
    return cell


def scan_twin(cell):
    """Scan flip-flop of the same edge and threshold voltage."""
    match = re.match(r"^DFF([HL])QNx\d+_ASAP7_75t_(\w+)$", cell)
    if not match:
        return None
    return "SDF%sx1_ASAP7_75t_%s" % (match.group(1), match.group(2))


def read_lef_directions(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";").upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_liberty_functions(paths):
    """Output pin functions of every combinational cell, as Python expressions."""
    functions = collections.defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        for line in opener(path, "rt"):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                pin = None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[cell][pin] = python_expression(match.group(1))
    return functions


def python_expression(text):
    """Liberty's ! * + and parentheses as Python's ~ & | on words."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[!*+&()|01]", text)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return "(~%s)" % primary()
        if token == "(":
            value = disjunction()
            position += 1
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        return "v[%r]" % token

    def conjunction():
        nonlocal position
        value = primary()
        while position < len(tokens) and tokens[position] in ("*", "&"):
            position += 1
            value = "(%s & %s)" % (value, primary())
        return value

    def disjunction():
        nonlocal position
        value = conjunction()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            value = "(%s | %s)" % (value, conjunction())
        return value

    result = disjunction()
    if position != len(tokens):
        raise SystemExit("FAIL  unparsed Liberty function %s" % text)
    return result


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}          # instance -> cell
        self.pins = {}           # instance -> {pin: net}
        self.ports = {}          # port bit -> direction
        self.alias = {}          # net -> net it is assigned from
        self.directions = directions
        self.read(path)
        self.index()

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        tokens = TOKEN.findall(text)
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements:
            if not statement:
                continue
            keyword = statement[0]
            if keyword == "module":
                continue
            if keyword in ("input", "output", "inout", "wire"):
                self.declare(statement)
                continue
            if keyword == "assign":
                left, right = self.assign(statement)
                self.alias[left] = right
                continue
            if keyword == "endmodule":
                continue
            if keyword == "endmodule" or len(statement) < 3:
                continue
            self.instance(statement)

    def declare(self, statement):
        kind = statement[0]
        rest = statement[1:]
        low = high = None
        if rest and rest[0] == "[":
            high = int(rest[1])
            low = int(rest[3])
            rest = rest[5:]
        for word in rest:
            if word == ",":
                continue
            name = word.lstrip("\\")
            if kind == "wire":
                continue
            if high is None:
                self.ports[name] = kind
            else:
                for bit in range(min(low, high), max(low, high) + 1):
                    self.ports["%s[%d]" % (name, bit)] = kind

    @staticmethod
    def reference(tokens, position):
        """Net named at tokens[position], and the position after it."""
        word = tokens[position]
        if word.startswith("\\"):
            return word[1:], position + 1
        if re.match(r"\d+'", word):
            return "const:" + word, position + 1
        if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
            return "%s[%s]" % (word, tokens[position + 2]), position + 4
        return word, position + 1

    def assign(self, statement):
        left, position = self.reference(statement, 1)
        if statement[position] != "=":
            raise SystemExit("FAIL  %s: unparsed assign %s" % (self.path, " ".join(statement)))
        right, position = self.reference(statement, position + 1)
        return left, right

    def instance(self, statement):
        cell = statement[0]
        name = statement[1].lstrip("\\")
        if statement[2] != "(":
            raise SystemExit("FAIL  %s: unparsed statement %s" % (self.path, " ".join(statement[:6])))
        pins = {}
        position = 3
        while position < len(statement):
            token = statement[position]
            if token == ".":
                pin = statement[position + 1]
                if statement[position + 2] != "(":
                    raise SystemExit("FAIL  %s: unparsed pin of %s" % (self.path, name))
                if statement[position + 3] == ")":
                    position += 4
                    continue
                if statement[position + 3] == "{":
                    # A bus pin, most significant bit first
                    nets = []
                    position += 4
                    while statement[position] != "}":
                        if statement[position] == ",":
                            position += 1
                            continue
                        net, position = self.reference(statement, position)
                        nets.append(net)
                    for offset, net in enumerate(nets):
                        pins["%s[%d]" % (pin, len(nets) - 1 - offset)] = net
                    if statement[position + 1] != ")":
                        raise SystemExit("FAIL  %s: unparsed bus pin %s of %s" % (self.path, pin, name))
                    position += 2
                    continue
                net, position = self.reference(statement, position + 3)
                if statement[position] != ")":
                    raise SystemExit("FAIL  %s: pin %s of %s is no single net" % (self.path, pin, name))
                pins[pin] = net
                position += 1
            else:
                position += 1
        if cell not in self.directions:
            raise SystemExit("FAIL  %s: no LEF view of %s (%s)" % (self.path, cell, name))
        self.cells[name] = cell
        self.pins[name] = pins

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port)
        for name, pins in self.pins.items():
            directions = self.directions[self.cells[name]]
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                if directions.get(pin) == "OUTPUT":
                    if net in self.driver and not net.startswith("const:"):
                        raise SystemExit("FAIL  %s: net %s has two drivers" % (self.path, net))
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, kind in self.ports.items():
            if kind == "output":
                self.loads[self.resolve(port)].append(("port", port))

    def is_boundary(self, name):
        cell = self.cells[name]
        return bool(SEQUENTIAL.match(cell))

    def inputs(self, name):
        directions = self.directions[self.cells[name]]
        return sorted(pin for pin in self.pins[name] if directions.get(pin) != "OUTPUT")


# ------------------------------------------------------------------------------
# Simulation words
# ------------------------------------------------------------------------------
WIDTH = 32768
MASK = (1 << WIDTH) - 1


def leaf_word(name):
    """Random word of a register output, port or macro output, by its name."""
    seed = hashlib.sha256(name.encode()).digest()
    blocks = []
    while len(blocks) * 256 < WIDTH:
        seed = hashlib.sha256(seed).digest()
        blocks.append(seed)
    return int.from_bytes(b"".join(blocks), "little") & MASK


def rare(word):
    """A word with almost no ones or zeros, which many functions share."""
    ones = bin(word).count("1")
    return ones < WIDTH // 50 or ones > WIDTH - WIDTH // 50


class Words:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.compiled = {}
        self.memo = {}

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            if cell not in self.functions or pin not in self.functions[cell]:
                raise SystemExit("FAIL  no Liberty function of %s pin %s" % (cell, pin))
            self.compiled[key] = eval("lambda v, MASK: (%s) & MASK" % self.functions[cell][pin])
        return self.compiled[key]

    def net(self, net):
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current.startswith("const:"):
                self.memo[current] = 0 if current.endswith("0") else MASK
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                self.memo[current] = 0
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                self.memo[current] = leaf_word("port:" + pin)
                stack.pop()
                continue
            cell = netlist.cells[name]
            if netlist.is_boundary(name):
                self.memo[current] = leaf_word("reg:%s.%s" % (name, pin))
                stack.pop()
                continue
            if TIE.match(cell):
                self.memo[current] = MASK if cell.startswith("TIEHI") else 0
                stack.pop()
                continue
            inputs = {input_pin: netlist.pins[name][input_pin] for input_pin in netlist.inputs(name)
                      if input_pin in netlist.pins[name]}
            pending = [n for n in inputs.values() if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            values = {input_pin: self.memo[n] for input_pin, n in inputs.items()}
            self.memo[current] = self.function(cell, pin)(values, MASK)
            stack.pop()
        return self.memo[net]

    def sinks(self):
        """Word of every sink pin: register and macro inputs, output ports."""
        netlist = self.netlist
        result = {}
        for name in netlist.cells:
            if not netlist.is_boundary(name):
                continue
            for pin in netlist.inputs(name):
                net = netlist.pins[name].get(pin)
                if net is None:
                    continue
                result[(name, pin)] = self.net(net)
        for port, kind in netlist.ports.items():
            if kind == "output":
                result[("port", port)] = self.net(netlist.resolve(port))
        return result

    def nets_by_word(self):
        """Each word of a driven net that is not rare, with one net that carries it."""
        netlist = self.netlist
        found = {}
        for net, (name, pin) in netlist.driver.items():
            if net.startswith("const:"):
                continue
            word = self.net(net)
            if rare(word):
                continue
            root = name == "port" or not BUFFER.match(netlist.cells[name])
            if word not in found or (root and not found[word][1]):
                found[word] = (net, root)
        return {word: net for word, (net, root) in found.items()}


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
def tcl_word(text):
    return "{" + text + "}"


class Patch:
    def __init__(self, after, layout, scan_pins, after_words, layout_nets):
        self.after = after
        self.layout = layout
        self.after_words = after_words
        self.layout_nets = layout_nets
        self.scan_pins = scan_pins
        self.created = {}        # after instance -> layout instance name
        self.nets = {}           # after net -> layout net
        self.commands = []
        self.new_cells = []      # (layout name, master, kind)
        self.new_nets = set()
        self.reconnected = []    # (instance, pin, old net, new net)
        self.specials = []       # (instance, pin, kind, argument)
        self.counter = 0

    def layout_net_of_port(self, port):
        """Net that carries an input port inside the layout: past its port buffer."""
        layout = self.layout
        net = layout.resolve(port)
        loads = layout.loads.get(net, [])
        if len(loads) == 1 and loads[0][0] != "port":
            name, pin = loads[0]
            if BUFFER.match(layout.cells[name]):
                outputs = [n for p, n in layout.pins[name].items()
                           if layout.directions[layout.cells[name]].get(p) == "OUTPUT"]
                return outputs[0]
        return net

    def fresh(self, stem):
        self.counter += 1
        return "%s_%s_%d" % (NEW_PREFIX, stem, self.counter)

    def realize(self, net):
        """Layout net that carries the after netlist's net, built as needed."""
        after = self.after
        if net in self.nets:
            return self.nets[net]
        if net.startswith("const:"):
            raise SystemExit("FAIL  a constant %s reaches a changed cone directly" % net)
        driver = after.driver.get(net)
        if driver is None:
            raise SystemExit("FAIL  net %s of the new netlist has no driver" % net)
        name, pin = driver
        if name == "port":
            if pin in self.scan_pins:
                result = "special:" + pin
            else:
                result = self.layout_net_of_port(pin)
        elif after.is_boundary(name) and name in self.layout.cells and name not in self.created:
            result = self.layout.pins[name].get(pin)
            if result is None:
                raise SystemExit("FAIL  layout instance %s has no net on %s" % (name, pin))
        else:
            self.create(name)
            result = self.nets[net]
        self.nets[net] = result
        return result

    def create(self, name):
        after = self.after
        cell = after.cells[name]
        if name in self.created:
            return
        if after.is_boundary(name):
            layout_name = name
            master = scan_twin(cell) or cell
            kind = "register"
        else:
            layout_name = self.fresh("cell")
            master = cell
            kind = "tie" if TIE.match(cell) else "gate"
        self.created[name] = layout_name
        self.new_cells.append((layout_name, master, kind))
        self.commands.append("eco_create %s %s" % (tcl_word(layout_name), master))
        directions = after.directions[cell]
        for pin, net in sorted(after.pins[name].items()):
            if directions.get(pin) == "OUTPUT":
                layout_net = self.fresh("net")
                self.nets[net] = layout_net
                self.new_nets.add(layout_net)
                self.commands.append("eco_net %s" % tcl_word(layout_net))
                self.commands.append("eco_connect %s %s %s" % (tcl_word(layout_name), pin, tcl_word(layout_net)))
        for pin in after.inputs(name):
            if pin in CLOCK_PINS and after.is_boundary(name):
                continue
            self.connect(layout_name, pin, after.pins[name][pin], new=True)
        if after.is_boundary(name):
            self.clock(name, layout_name)
            if master != cell:
                self.specials.append((layout_name, "SE", "scan_enable", ""))
                self.specials.append((layout_name, "SI", "scan_chain", ""))

    def clock(self, name, layout_name):
        """A new register takes its clock from the same source as in the new netlist."""
        after = self.after
        net = after.pins[name].get("CLK")
        if net is None:
            raise SystemExit("FAIL  new register %s has no clock" % name)
        driver = after.driver.get(net)
        if driver is None:
            raise SystemExit("FAIL  clock of %s has no driver" % name)
        source, pin = driver
        if source != "port" and source not in self.layout.cells and source in after.cells \
                and after.is_boundary(source):
            self.create(source)
        if source != "port" and source in self.created:
            self.commands.append("eco_connect %s CLK %s" % (tcl_word(layout_name), tcl_word(self.nets[net])))
            return
        word = self.after_words.net(net)
        if word not in self.layout_nets:
            raise SystemExit("FAIL  no layout net carries the clock of %s" % name)
        root = self.layout_nets[word]
        self.specials.append((layout_name, "CLK", "clock_leaf", root))

    def connect(self, layout_name, pin, after_net, new):
        if after_net.startswith("const:"):
            raise SystemExit("FAIL  pin %s of %s is tied by a constant" % (pin, layout_name))
        layout_net = self.realize(after_net)
        if layout_net.startswith("special:"):
            self.specials.append((layout_name, pin, "scan_enable" if layout_net.endswith("scan_en") else layout_net, ""))
            return
        if not new:
            old = self.layout.pins[layout_name].get(pin)
            if old == layout_net:
                return
            self.reconnected.append((layout_name, pin, old, layout_net))
            self.commands.append("eco_disconnect %s %s" % (tcl_word(layout_name), pin))
        self.commands.append("eco_connect %s %s %s" % (tcl_word(layout_name), pin, tcl_word(layout_net)))


def cone_reads(netlist, leaves):
    """Test of whether a sink's cone reaches one of the given register outputs."""
    memo = {}

    def net_reads(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None or driver[0] == "port" or current.startswith("const:"):
                memo[current] = False
                stack.pop()
                continue
            name = driver[0]
            if netlist.is_boundary(name):
                memo[current] = name in leaves
                stack.pop()
                continue
            inputs = [netlist.pins[name][pin] for pin in netlist.inputs(name) if pin in netlist.pins[name]]
            pending = [n for n in inputs if n not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = any(memo[n] for n in inputs)
            stack.pop()
        return memo[net]

    def sink_reads(key):
        name, pin = key
        if name == "port":
            return net_reads(netlist.resolve(pin))
        if pin in CLOCK_PINS:
            return False
        return net_reads(netlist.pins[name][pin])

    return sink_reads


def sweep(layout, reconnected, created_loads):
    """Cells of the layout that drive nothing once the changed pins are moved."""
    loads = {net: set(load) for net, load in layout.loads.items()}
    for name, pin, old, new in reconnected:
        if old is not None and old in loads:
            loads[old].discard((name, pin))
    for net, users in created_loads.items():
        loads.setdefault(net, set()).update(users)
    removed = set()
    queue = [name for name in layout.cells]
    while queue:
        name = queue.pop()
        if name in removed or layout.is_boundary(name):
            continue
        cell = layout.cells[name]
        if re.match(r"^(TAPCELL|FILLER|DECAP|FILL)", cell):
            continue
        directions = layout.directions[cell]
        outputs = [net for pin, net in layout.pins[name].items() if directions.get(pin) == "OUTPUT"]
        if not outputs or any(loads.get(net) for net in outputs):
            continue
        if any(net in layout.ports for net in outputs):
            continue
        removed.add(name)
        for pin in layout.inputs(name):
            net = layout.pins[name].get(pin)
            if net is None:
                continue
            loads.get(net, set()).discard((name, pin))
            driver = layout.driver.get(net)
            if driver and driver[0] != "port":
                queue.append(driver[0])
    return removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--after", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the layout to patch")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    before = Netlist(args.before, directions)
    after = Netlist(args.after, directions)
    layout = Netlist(args.layout, directions)

    functions = read_liberty_functions(args.liberty)
    after_words = Words(after, functions)
    sinks_before = Words(before, functions).sinks()
    sinks_after = after_words.sinks()
    layout_nets = Words(layout, functions).nets_by_word()

    # A sink whose cone reads a new register has changed too, even where the
    # words agree, since it differs only in states that random words rarely reach.
    new_leaves = {name for name in after.cells if after.is_boundary(name) and name not in before.cells}
    reads_new = cone_reads(after, new_leaves)
    changed = sorted(key for key, value in sinks_after.items()
                     if sinks_before.get(key) != value or reads_new(key))
    dropped = sorted(key for key in sinks_before if key not in sinks_after)
    new_registers = sorted({name for name, pin in changed if name != "port" and name not in before.cells})
    if dropped:
        dropped_names = sorted({name for name, pin in dropped})
        if any(name in layout.cells and name not in after.cells for name in dropped_names if name != "port"):
            raise SystemExit("FAIL  registers removed by the change are not handled: %s" % dropped_names[:5])

    patch = Patch(after, layout, {args.scan_enable}, after_words, layout_nets)
    for name in new_registers:
        patch.create(name)
    for name, pin in changed:
        if name in new_registers:
            continue
        if name == "port":
            raise SystemExit("FAIL  output port %s changes, which the patch does not handle" % pin)
        if pin in CLOCK_PINS:
            raise SystemExit("FAIL  the clock of %s changes, which the patch does not handle" % name)
        if name not in layout.cells:
            raise SystemExit("FAIL  changed register %s is not in the layout" % name)
        patch.connect(name, pin, after.pins[name][pin], new=False)

    created_loads = collections.defaultdict(set)
    for command in patch.commands:
        words = command.split()
        if words[0] == "eco_connect":
            created_loads[words[3].strip("{}")].add((words[1].strip("{}"), words[2]))
    removed = sweep(layout, patch.reconnected, created_loads)

    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from %s, %s and %s\n" % (args.before, args.after, args.layout))
        for command in patch.commands:
            out.write(command + "\n")
        for layout_name, pin, kind, argument in patch.specials:
            out.write("eco_special %s %s %s %s\n" % (tcl_word(layout_name), pin, kind, tcl_word(argument)))
        for name in sorted(removed):
            out.write("eco_remove %s\n" % tcl_word(name))

    # Nets that the patch list changes: its own new nets, and every start net
    # that gains or loses a pin or belongs to a removed cell
    start_nets = set()
    for command in patch.commands:
        words = command.split()
        if words[0] == "eco_connect" and words[3].strip("{}") not in patch.new_nets:
            start_nets.add(words[3].strip("{}"))
    for name, pin, old, new in patch.reconnected:
        if old is not None:
            start_nets.add(old)
    for name in removed:
        start_nets.update(net for net in layout.pins[name].values() if net is not None)

    kinds = collections.Counter(kind for name, master, kind in patch.new_cells)
    with open(args.report, "w") as out:
        out.write("changed sinks %d\n" % len(changed))
        out.write("new registers %d\n" % len(new_registers))
        out.write("cells added %d (%s)\n" % (len(patch.new_cells), ", ".join("%s %d" % item for item in sorted(kinds.items()))))
        out.write("cells removed %d\n" % len(removed))
        out.write("pins reconnected %d\n" % len(patch.reconnected))
        out.write("new nets %d\n" % len(patch.new_nets))
        out.write("start nets changed %d\n" % len(start_nets))
        out.write("pins joined by the flow %d (%s)\n" % (len(patch.specials), ", ".join(
            "%s %d" % item for item in sorted(collections.Counter(kind for _, _, kind, _ in patch.specials).items()))))
        out.write("\n# changed sinks\n")
        for name, pin in changed:
            out.write("changed %s %s%s\n" % (name, pin, " (new)" if name in new_registers else ""))
        out.write("\n# added cells\n")
        for name, master, kind in patch.new_cells:
            out.write("added %s %s %s\n" % (kind, master, name))
        out.write("\n# removed cells\n")
        for name in sorted(removed):
            out.write("removed %s %s\n" % (layout.cells[name], name))
        out.write("\n# reconnected pins\n")
        for name, pin, old, new in patch.reconnected:
            out.write("reconnected %s %s from %s to %s\n" % (name, pin, old, new))
    print("ECO patch: %d changed sinks, %d new registers, %d cells added, %d removed, %d pins reconnected"
          % (len(changed), len(new_registers), len(patch.new_cells), len(removed), len(patch.reconnected)))


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
