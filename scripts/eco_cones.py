import argparse
import os
import random
import re
import subprocess
import tempfile
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
TRANSPARENT = re.compile(r"sg13g2_(buf_\d+|dlygate4sd[123]_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
LEAF_CELL = re.compile(r"sg13g2_(s?dfrbpq?_\d+|slgcp_\d+|antennanp)$")
TIE = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
UNTIMED_INPUTS = {"CLK", "SCD", "SCE", "GATE"}
WORD_BITS = 4096
# a signature with fewer ones or zeros than this is too close to a constant to prove anything
EDGE_BITS = 96


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    return instance.split("$", 1)[0]


def lef_pins(paths):
    pins = defaultdict(dict)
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
                base, _, index = pin.partition("[")
                entry = pins[macro].setdefault(base, [words[1], -1])
                if index:
                    entry[1] = max(entry[1], int(index.rstrip("]")))
                pin = None
    return pins


def liberty_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return functions


class Netlist:
    def __init__(self, path, pins, renames=()):
        self.pins = pins
        self.renames = list(renames)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = []
        self.read(path)

    def rename(self, name):
        for old, new in self.renames:
            if name.startswith(old):
                return new + name[len(old):]
        return name

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output"):
                self.declare(words[0], statement)
            elif words[0] != "wire":
                self.instance(statement)

    def declare(self, kind, statement):
        match = re.match(r"\s*\w+\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
        for name in (unescape(name.strip()) for name in match.group(4).split(",") if name.strip()):
            if match.group(1):
                high, low = sorted((int(match.group(2)), int(match.group(3))), reverse=True)
                bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                bits = [name]
            for bit in bits:
                if kind == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.outputs.append(bit)
                    self.loads[bit].append(("port", bit))

    def instance(self, statement):
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"unread statement: {statement[:120]}")
        master, name, ports = match.group(1), self.rename(unescape(match.group(2))), match.group(3)
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", ports, re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                nets = [unescape(net.strip()) for net in value[1:-1].split(",")]
                for offset, net in enumerate(nets):
                    connections[f"{pin}[{len(nets) - 1 - offset}]"] = net
            else:
                width = self.pins.get(master, {}).get(pin, ["", -1])[1]
                connections[pin if width < 0 else f"{pin}[0]"] = unescape(value)
        self.cells[name] = (master, connections)
        for pin, net in connections.items():
            if self.direction(master, pin) == "OUTPUT":
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def direction(self, master, pin):
        base = pin.split("[", 1)[0]
        if master.startswith("sg13g2_"):
            return "OUTPUT" if base in OUTPUT_PINS else "INPUT"
        entry = self.pins.get(master, {}).get(base)
        if entry is None:
            raise SystemExit(f"no LEF pin {master}/{pin}")
        return entry[0]


# synthesis rebuilds arithmetic differently from run to run, so nets are matched by function. a
# net's key is its structure without buffers, delay cells, drive strengths, inverter pairs and the
# order of like pins, and its word is its value on random words at the register outputs, ports
# and macro outputs. equal keys are one function, and equal words only once fraig proves them,
# because random words miss a change behind a wide decode such as a new register address.
class Functions:
    """structural keys and signatures of nets, shared by every netlist read"""

    def __init__(self, liberty, seed):
        self.liberty = liberty
        self.random = random.Random(seed)
        self.mask = (1 << WORD_BITS) - 1
        self.table = {}
        self.leaf_words = {}
        self.inverse = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def leaf(self, name):
        if name not in self.leaf_words:
            self.leaf_words[name] = self.random.getrandbits(WORD_BITS)
        return self.leaf_words[name]

    def evaluate(self, netlist):
        keys = {}
        words = {}
        for net in list(netlist.driver) + list(netlist.loads):
            self.walk(netlist, net, keys, words)
        return keys, words

    def walk(self, netlist, start, keys, words):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in keys:
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                keys[net] = self.intern(("open", net))
                words[net] = self.leaf(("open", net))
                stack.pop()
                continue
            if driver[0] == "port":
                keys[net] = self.intern(("port", net))
                words[net] = self.leaf(("port", net))
                stack.pop()
                continue
            name, pin = driver
            master, connections = netlist.cells[name]
            base = re.sub(r"_\d+$", "", master)
            if base in TIE:
                keys[net] = self.intern(("const", TIE[base]))
                words[net] = self.mask if TIE[base] else 0
                stack.pop()
                continue
            if LEAF_CELL.match(master) or not master.startswith("sg13g2_"):
                leaf = (register_name(name) if FLOP.match(master) else name, pin)
                keys[net] = self.intern(("leaf",) + leaf)
                words[net] = self.leaf(leaf)
                stack.pop()
                continue
            inputs = {p: n for p, n in connections.items() if p not in OUTPUT_PINS}
            waiting = [n for n in inputs.values() if n not in keys]
            if waiting:
                if len(stack) > 4 * len(netlist.driver):
                    raise SystemExit(f"combinational loop near {net}")
                stack.extend(waiting)
                continue
            stack.pop()
            if TRANSPARENT.match(master):
                keys[net] = keys[inputs["A"]]
                words[net] = words[inputs["A"]]
                continue
            if INVERTER.match(master):
                inner = keys[inputs["A"]]
                key = self.inverse.get(inner) or self.intern(("inv", inner))
                self.inverse.setdefault(key, inner)
                keys[net] = key
                words[net] = self.mask & ~words[inputs["A"]]
                continue
            keys[net] = self.intern((base, pin, canonical({p: keys[n] for p, n in inputs.items()})))
            code = self.liberty.get((master, pin))
            if code is None:
                raise SystemExit(f"no Liberty function for {master}/{pin}")
            words[net] = self.mask & eval(code, {}, {p: words[n] for p, n in inputs.items()})

    def decided(self, word):
        ones = bin(word).count("1")
        return EDGE_BITS <= ones <= WORD_BITS - EDGE_BITS


class Prover:
    """proves pairs of nets of the three netlists equal, as outputs of one miter that ABC fraigs"""

    def __init__(self, functions, netlists):
        self.functions = functions
        self.netlists = netlists
        self.tables = {}

    def table(self, master, pin, inputs):
        if (master, pin) not in self.tables:
            code = self.functions.liberty[(master, pin)]
            rows = []
            for value in range(1 << len(inputs)):
                bits = {name: (value >> index) & 1 for index, name in enumerate(inputs)}
                if eval(code, {}, bits) & 1:
                    rows.append("".join(str(bits[name]) for name in inputs))
            self.tables[(master, pin)] = rows
        return self.tables[(master, pin)]

    def prove(self, pairs, keys):
        """pairs of ((tag, net), (tag, net)); returns the indices of those proved equal"""
        if not pairs:
            return set()
        lines = []
        names = {}
        leaves = set()

        def node(tag, net):
            if (tag, net) in names:
                return names[(tag, net)]
            netlist = self.netlists[tag]
            name = f"{tag}{len(names)}"
            names[(tag, net)] = name
            driver = netlist.driver.get(net)
            master = netlist.cells[driver[0]][0] if driver and driver[0] != "port" else None
            base = re.sub(r"_\d+$", "", master) if master else None
            if master is None or LEAF_CELL.match(master) or not master.startswith("sg13g2_"):
                leaf = f"l{keys[tag][net]}"
                leaves.add(leaf)
                lines.append(f".names {leaf} {name}\n1 1")
            elif base in TIE:
                lines.append(f".names {name}" + ("\n1" if TIE[base] else ""))
            else:
                connections = netlist.cells[driver[0]][1]
                inputs = sorted(p for p in connections if p not in OUTPUT_PINS)
                if TRANSPARENT.match(master):
                    rows = ["1"]
                elif INVERTER.match(master):
                    rows = ["0"]
                else:
                    rows = self.table(master, driver[1], inputs)
                pending.append((tag, [connections[p] for p in inputs]))
                inner = " ".join(f"{{{tag}:{connections[p]}}}" for p in inputs)
                lines.append((f".names {inner} {name}", rows))
            return name

        pending = []
        outputs = []
        for index, ((tag_a, net_a), (tag_b, net_b)) in enumerate(pairs):
            a = node(tag_a, net_a)
            b = node(tag_b, net_b)
            lines.append(f".names {a} {b} p{index}\n10 1\n01 1")
            outputs.append(f"p{index}")
        while pending:
            tag, nets = pending.pop()
            for net in nets:
                node(tag, net)

        def resolve(text):
            return re.sub(r"\{(\w):([^}]*)\}", lambda m: names[(m.group(1), m.group(2))], text)

        with tempfile.TemporaryDirectory() as folder:
            miter = os.path.join(folder, "miter.blif")
            result = os.path.join(folder, "result.blif")
            with open(miter, "w") as out:
                out.write(".model miter\n")
                out.write(".inputs " + " ".join(sorted(leaves)) + "\n")
                out.write(".outputs " + " ".join(outputs) + "\n")
                for line in lines:
                    if isinstance(line, tuple):
                        head, rows = line
                        out.write(resolve(head) + "\n")
                        for row in rows:
                            out.write(f"{row} 1\n")
                    else:
                        out.write(line + "\n")
                out.write(".end\n")
            run = subprocess.run(["yosys-abc", "-c", f"read_blif {miter}; strash; fraig -C 20000; write_blif {result}"],
                                 capture_output=True, text=True)
            if run.returncode != 0 or not os.path.exists(result):
                raise SystemExit(f"abc failed: {run.stdout[-2000:]} {run.stderr[-2000:]}")
            text = open(result).read()
        proved = set()
        for match in re.finditer(r"^\.names p(\d+)\n(?: 0\n|(?=\.))", text, re.M):
            proved.add(int(match.group(1)))
        return proved


def canonical(inputs):
    """input keys with like pins in sorted order: single letters are all alike, and numbered
    pins are alike within their letter, whose groups may trade places"""
    if all(re.fullmatch(r"[A-D]", pin) for pin in inputs):
        return ("all", tuple(sorted(inputs.values())))
    groups = defaultdict(list)
    fixed = []
    for pin, key in inputs.items():
        match = re.fullmatch(r"([A-D])(\d)", pin)
        if match:
            groups[match.group(1)].append(key)
        else:
            fixed.append((pin, key))
    return (tuple(sorted(fixed)), tuple(sorted(tuple(sorted(keys)) for keys in groups.values())))


def endpoints(netlist):
    found = {}
    for name, (master, connections) in netlist.cells.items():
        flop = FLOP.match(master)
        macro = not master.startswith("sg13g2_")
        if not (flop or macro):
            continue
        for pin, net in connections.items():
            if netlist.direction(master, pin) == "OUTPUT" or pin in UNTIMED_INPUTS:
                continue
            if macro and pin.split("[", 1)[0] in ("core_clk", "A_CLK"):
                continue
            found[(register_name(name) if flop else name, pin)] = net
    for port in netlist.outputs:
        found[("port", port)] = port
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesis of the frozen rtl")
    parser.add_argument("--new", required=True, help="synthesis of the patched rtl")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--rename", nargs="*", default=[], help="OLD=NEW register prefixes that the patch renames")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="tcl file of the patch")
    options = parser.parse_args()

    pins = lef_pins(options.lef)
    renames = [tuple(entry.split("=", 1)[::-1]) for entry in options.rename]
    old = Netlist(options.old, pins)
    new = Netlist(options.new, pins, renames)
    routed = Netlist(options.routed, pins)
    functions = Functions(liberty_functions(options.liberty), options.seed)
    old_keys, old_words = functions.evaluate(old)
    new_keys, new_words = functions.evaluate(new)
    routed_keys, routed_words = functions.evaluate(routed)

    prover = Prover(functions, {"o": old, "n": new, "r": routed})
    keys = {"o": old_keys, "n": new_keys, "r": routed_keys}

    by_key = defaultdict(list)
    by_word = defaultdict(set)
    for net in routed_keys:
        if routed.driver.get(net) is None:
            continue
        by_key[routed_keys[net]].append(net)
        if functions.decided(routed_words[net]):
            by_word[routed_words[net]].add(routed_keys[net])

    # endpoints: equal keys are the same function, unequal words a change, and the rest is proved
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    changed = []
    doubtful = []
    for end, net in sorted(new_ends.items()):
        before = old_ends.get(end)
        if before is None or old_words[before] != new_words[net]:
            changed.append(end)
        elif old_keys[before] != new_keys[net]:
            doubtful.append(end)
    proved = prover.prove([(("o", old_ends[end]), ("n", new_ends[end])) for end in doubtful], keys)
    changed.extend(end for index, end in enumerate(doubtful) if index not in proved)
    changed.sort()
    print(f"eco_cones: {len(doubtful)} endpoints rebuilt by synthesis, {len(proved)} of them proved unchanged")
    removed = sorted(set(old_ends) - set(new_ends))
    constants = {functions.table[("const", value)]: f"const{value}" for value in (0, 1) if ("const", value) in functions.table}

    routed_flops = {register_name(n): n for n, (master, _) in routed.cells.items() if FLOP.match(master)}
    new_flops = {register_name(n): n for n, (master, _) in new.cells.items() if FLOP.match(master)}
    new_registers = sorted({owner for owner, _ in changed if owner in new_flops and owner not in routed_flops})

    # the new cone of each changed endpoint, back to nets that the routed netlist holds. a net
    # whose word alone matches is proved first, over the whole cone at once.
    def walk(accepted):
        copied = {}
        reached = {}
        candidates = []
        pending = [new_ends[end] for end in changed]
        while pending:
            net = pending.pop()
            if net in reached:
                continue
            key = new_keys[net]
            if key in constants:
                reached[net] = constants[key]
                continue
            found = set(by_key.get(key, []))
            for other in accepted.get(net, ()):
                found.update(by_key[other])
            if found:
                reached[net] = sorted(found)
                continue
            driver = new.driver.get(net)
            if driver is None or driver[0] == "port":
                raise SystemExit(f"net {net} of the new netlist has no match in the routed one")
            name, _ = driver
            master, connections = new.cells[name]
            reached[net] = None
            if functions.decided(new_words[net]):
                candidates.extend((net, other) for other in sorted(by_word.get(new_words[net], ())))
            if FLOP.match(master):
                if register_name(name) not in new_registers:
                    raise SystemExit(f"register {name} is read by the change but its output has no match")
                continue
            if not master.startswith("sg13g2_"):
                raise SystemExit(f"macro output {name}/{driver[1]} has no match")
            copied[name] = (master, connections)
            pending.extend(n for p, n in connections.items() if p not in OUTPUT_PINS)
        return copied, reached, candidates

    copied, reached, candidates = walk({})
    proved = prover.prove([(("n", net), ("r", by_key[other][0])) for net, other in candidates], keys)
    accepted = defaultdict(list)
    for index, (net, other) in enumerate(candidates):
        if index in proved:
            accepted[net].append(other)
    print(f"eco_cones: {len(candidates)} routed nets alike by simulation, {len(proved)} proved equal")
    copied, reached, _ = walk(accepted)

    with open(options.out, "w") as out:
        out.write(f"# {len(changed)} changed endpoints, {len(copied)} gates to copy, {len(new_registers)} new registers\n")
        out.write("set eco_registers {\n")
        for register in new_registers:
            master, connections = new.cells[new_flops[register]]
            text = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            out.write(f"  {{{new_flops[register]}}} {master} {{{text}}}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for name, (master, connections) in sorted(copied.items()):
            text = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            out.write(f"  {{{name}}} {master} {{{text}}}\n")
        out.write("}\n")
        # each net that the copy meets: the routed nets of its function, or a constant
        out.write("set eco_reached {\n")
        for net, found in sorted(reached.items()):
            if found is None:
                continue
            text = found if isinstance(found, str) else "{" + " ".join(f"{{{n}}}" for n in found) + "}"
            out.write(f"  {{{net}}} {text}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for owner, pin in changed:
            instance = routed_flops.get(owner) or new_flops.get(owner) or owner
            out.write(f"  {{{instance}}} {pin} {{{new_ends[(owner, pin)]}}}\n")
        out.write("}\n")
        out.write("set eco_removed {" + " ".join("{" + " ".join(end) + "}" for end in removed) + "}\n")
        # registers that the new synthesis no longer has at all, by their routed names
        live = {owner for owner, _ in new_ends}
        gone = sorted({routed_flops[owner] for owner, _ in removed if owner in routed_flops and owner not in live})
        out.write("set eco_gone_registers {" + " ".join("{" + name + "}" for name in gone) + "}\n")

    print(f"eco_cones: {len(changed)} changed endpoints, {len(copied)} gates to copy, "
          f"{len(new_registers)} new registers, {len(removed)} endpoints gone")
    by_master = defaultdict(int)
    for master, _ in copied.values():
        by_master[master] += 1
    for master, count in sorted(by_master.items()):
        print(f"gate {master} {count}")
    for owner, pin in changed:
        print(f"changed {owner}/{pin}")


if __name__ == "__main__":
    main()
