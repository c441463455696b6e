"""Functional patch of ECO 1 for a routed bfw database: the cones of u_regs that changed.

openroad -python -no_init -exit eco/eco1/cone.py OLD.v NEW.v START.odb OUT_DIR LIBERTY...

OLD.v and NEW.v are release 1.1's and the patched RTL's synthesized netlists. ABC restructures the
whole netlist after a change, so the inputs of u_regs' registers whose function changed are found by
a proof: yosys compares their fan-in cones, cut at registers, macros and ports (which keep their
names), with the cells' Liberty functions. Each of those gets NEW.v's cone, rebuilt in the database: a
net of that cone that has the same structure in OLD.v, and whose driver the database still holds under
the same name, is taken as it stands, and every other cell is added. Writes OUT_DIR/edits.tcl, which
the ECO stage sources, and OUT_DIR/cone.txt, the endpoints and the cells added.
"""

import hashlib
import re
import subprocess
import sys

import odb

SCOPE = "u_regs."
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")


def read_netlist(path):
    """Cells with their pin connections, and the module's input and output ports."""
    text = open(path).read()
    module = re.search(r"\bmodule\s+bfw\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if module is None:
        raise SystemExit(f"cone: no module bfw in {path}")
    body = module.group(2)
    inputs, outputs = set(), set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in (n.strip() for n in names.split(",")):
            bits = [name]
            if width:
                high, low = (int(v) for v in re.findall(r"\d+", width))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            (inputs if kind == "input" else outputs).update(bits)
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for celltype, name, pins in pattern.findall(body):
        if celltype in ("input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            net = net.strip()
            if net.startswith("{"):
                # A macro's bus, most significant bit first
                bits = [unescape(bit.strip()) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            elif net:
                connections[pin] = unescape(net)
        cells[unescape(name)] = (celltype, connections)
    if re.search(r"^\s*assign\b", body, re.M):
        raise SystemExit(f"cone: {path} has assign statements, which this script does not read")
    return cells, inputs, outputs


def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def db_name(name):
    """Instance names in the database escape the brackets of a bus bit."""
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path, directions):
        self.cells, self.inputs, self.outputs = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, (celltype, connections) in self.cells.items():
            for pin, net in connections.items():
                if directions(celltype, pin) == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"cone: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.directions = directions
        self.digests = {}

    def is_leaf_cell(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def digest(self, net):
        """Digest of a net's fan-in cone; depth-first without recursion, as the lanes' cones are deep."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.digests:
                stack.pop()
                continue
            if current in self.inputs or re.fullmatch(r"\d+'[bh][01]", current):
                self.digests[current] = sha("port", current)
                stack.pop()
                continue
            if current not in self.driver:
                raise SystemExit(f"cone: net {current} has no driver")
            cell, pin = self.driver[current]
            celltype, connections = self.cells[cell]
            if self.is_leaf_cell(cell):
                self.digests[current] = sha("cell", cell, pin)
                stack.pop()
                continue
            fanin = [(p, n) for p, n in sorted(connections.items())
                     if self.directions(celltype, p) != "OUTPUT"]
            missing = [n for p, n in fanin if n not in self.digests]
            if missing:
                stack.extend(missing)
                continue
            self.digests[current] = sha(celltype, pin, *(p + "=" + self.digests[n] for p, n in fanin))
            stack.pop()
        return self.digests[net]

    def endpoints(self):
        """Digest of every register and macro input pin, and of every output port."""
        result = {}
        for name, (celltype, connections) in self.cells.items():
            if not self.is_leaf_cell(name):
                continue
            for pin, net in connections.items():
                if self.directions(celltype, pin) != "OUTPUT":
                    result[(name, pin)] = self.digest(net)
        for port in self.outputs:
            result[("port", port)] = self.digest(port)
        return result


def sha(*words):
    return hashlib.sha1("\0".join(words).encode()).hexdigest()


def leaf_key(netlist, net):
    """Name of a cone's leaf that both netlists share, or None for a net that a gate drives."""
    if net in netlist.inputs or re.fullmatch(r"\d+'[bh][01]", net):
        return "port:" + net
    cell, pin = netlist.driver[net]
    return f"{cell}/{pin}" if netlist.is_leaf_cell(cell) else None


def write_cones(netlist, ends, leaves, module, prefix, path):
    """The gates of the endpoints' cones as a module whose inputs are the shared leaves."""
    cells, seen, stack = [], set(), [netlist.cells[c][1][p] for c, p in ends]
    used = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        key = leaf_key(netlist, net)
        if key is not None:
            used.add((net, key))
            continue
        cell, _ = netlist.driver[net]
        celltype, connections = netlist.cells[cell]
        cells.append(cell)
        stack.extend(n for p, n in connections.items() if netlist.directions(celltype, p) != "OUTPUT")
    wire = lambda net: f"\\{prefix}:{net} "
    lines = [f"module {module}(" + ", ".join([f"l{i}" for i in range(len(leaves))] +
                                            [f"e{i}" for i in range(len(ends))]) + ");"]
    lines += [f"  input l{i};" for i in range(len(leaves))]
    lines += [f"  output e{i};" for i in range(len(ends))]
    nets = set(seen)
    for cell in set(cells):
        nets.update(netlist.cells[cell][1].values())
    lines += [f"  wire {wire(net)};" for net in sorted(nets)]
    for net, key in sorted(used):
        source = net if "'" in net else f"l{leaves[key]}"
        lines.append(f"  assign {wire(net)} = {source};")
    for index, (cell, pin) in enumerate(ends):
        lines.append(f"  assign e{index} = {wire(netlist.cells[cell][1][pin])};")
    for number, cell in enumerate(sorted(set(cells))):
        celltype, connections = netlist.cells[cell]
        pins = ", ".join(f".{p}({wire(n)})" for p, n in sorted(connections.items()))
        lines.append(f"  {celltype} {prefix}{number} ({pins});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prove(old, new, ends, out_dir, liberty):
    """Endpoints whose next-state function differs, by yosys's equivalence of the two cones."""
    leaves = {}
    for netlist in (old, new):
        stack, seen = [netlist.cells[c][1][p] for c, p in ends], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            key = leaf_key(netlist, net)
            if key is not None:
                leaves.setdefault(key, len(leaves))
                continue
            cell, _ = netlist.driver[net]
            celltype, connections = netlist.cells[cell]
            stack.extend(n for p, n in connections.items() if netlist.directions(celltype, p) != "OUTPUT")
    write_cones(old, ends, leaves, "cones_old", "o", f"{out_dir}/cones_old.v")
    write_cones(new, ends, leaves, "cones_new", "n", f"{out_dir}/cones_new.v")
    script = "".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in liberty)
    script += (f"read_verilog {out_dir}/cones_old.v {out_dir}/cones_new.v\n"
               "flatten\nopt_clean\n"
               "equiv_make cones_old cones_new equiv\nhierarchy -top equiv\n"
               "equiv_simple\nequiv_status\n")
    with open(f"{out_dir}/prove.ys", "w") as handle:
        handle.write(script)
    run = subprocess.run(["yosys", "-q", "-l", f"{out_dir}/prove.log", f"{out_dir}/prove.ys"],
                         capture_output=True, text=True)
    if run.returncode != 0:
        raise SystemExit(f"cone: yosys failed, see {out_dir}/prove.log")
    log = open(f"{out_dir}/prove.log").read()
    found = re.search(r"Found (\d+) \$equiv cells in equiv:\s+Of those cells (\d+) are proven and (\d+) are unproven",
                      log)
    if found is None:
        raise SystemExit(f"cone: no equiv_status summary in {out_dir}/prove.log")
    total, proven, unproven = (int(v) for v in found.groups())
    failed = sorted({int(n) for n in re.findall(r"Unproven \$equiv \S+: \\?e(\d+)_gold", log)})
    if total != len(ends) or len(failed) != unproven:
        raise SystemExit(f"cone: equiv_status counts {total} points and lists {len(failed)} of {unproven} "
                         f"unproven, for {len(ends)} endpoints; see {out_dir}/prove.log")
    return [ends[i] for i in failed], proven


def main():
    old_path, new_path, odb_path, out_dir = sys.argv[1:5]
    liberty = sys.argv[5:]
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()

    io_types = {}

    def directions(celltype, pin):
        if (celltype, pin) not in io_types:
            master = db.findMaster(celltype)
            if master is None:
                raise SystemExit(f"cone: cell {celltype} is not in the database's libraries")
            mterm = master.findMTerm(pin)
            if mterm is None:
                raise SystemExit(f"cone: cell {celltype} has no pin {pin}")
            io_types[(celltype, pin)] = mterm.getIoType()
        return io_types[(celltype, pin)]

    old = Netlist(old_path, directions)
    new = Netlist(new_path, directions)
    in_scope = sorted((name, pin) for name, (celltype, connections) in new.cells.items()
                      if name.startswith(SCOPE) and new.is_leaf_cell(name)
                      for pin in connections if directions(celltype, pin) != "OUTPUT")
    for name, pin in in_scope:
        if name not in old.cells or pin not in old.cells[name][1]:
            raise SystemExit(f"cone: {name}/{pin} is not in {old_path}")
    changed, proven = prove(old, new, in_scope, out_dir, liberty)
    for key in in_scope:
        old.digest(old.cells[key[0]][1][key[1]])

    # Nets of release 1.1 by digest, where the database still has the net and its driver by name
    old_by_digest = {}
    for net, digest in old.digests.items():
        old_by_digest.setdefault(digest, net)

    def database_net(old_net):
        if old_net in old.inputs:
            bterm = block.findBTerm(old_net)
            return bterm.getNet() if bterm else None
        net = block.findNet(old_net)
        if net is None:
            return None
        cell, pin = old.driver[old_net]
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                if iterm.getInst().getName() == db_name(cell) and iterm.getMTerm().getName() == pin:
                    return net
                return None
        return None

    edits = []
    added = []
    bound = {}

    def net_ref(net):
        return "[$block findNet {%s}]" % net.getName()

    def build(new_net):
        """Tcl expression for the database net that carries new_net, adding cells where needed."""
        stack = [new_net]
        while stack:
            current = stack[-1]
            if current in bound:
                stack.pop()
                continue
            digest = new.digest(current)
            if current in new.inputs:
                bterm = block.findBTerm(current)
                if bterm is None or bterm.getNet() is None:
                    raise SystemExit(f"cone: port {current} is not in the database")
                bound[current] = net_ref(port_branch(bterm.getNet(), target))
                stack.pop()
                continue
            cell, pin = new.driver[current]
            if new.is_leaf_cell(cell):
                inst = block.findInst(db_name(cell))
                if inst is None or inst.findITerm(pin) is None or inst.findITerm(pin).getNet() is None:
                    raise SystemExit(f"cone: {cell}/{pin} is not in the database")
                bound[current] = net_ref(inst.findITerm(pin).getNet())
                stack.pop()
                continue
            reuse = old_by_digest.get(digest)
            net = database_net(reuse) if reuse is not None else None
            if net is not None:
                bound[current] = net_ref(net)
                stack.pop()
                continue
            celltype, connections = new.cells[cell]
            fanin = [n for p, n in sorted(connections.items()) if directions(celltype, p) != "OUTPUT"]
            missing = [n for n in fanin if n not in bound]
            if missing:
                stack.extend(missing)
                continue
            # Synthesis buffers are left out, as the flow removes them before placement.
            if celltype.startswith("BUFx"):
                bound[current] = bound[fanin[0]]
                stack.pop()
                continue
            index = len(added) + 1
            inst_name = f"eco1_cell_{index}"
            added.append((inst_name, celltype, cell))
            edits.append(f"set inst [odb::dbInst_create $block [$db findMaster {celltype}] {inst_name}]")
            edits.append("lappend ::eco1_added $inst")
            for p, n in sorted(connections.items()):
                if directions(celltype, p) == "OUTPUT":
                    net_name = f"eco1_net_{index}_{p}"
                    edits.append(f"odb::dbNet_create $block {net_name}")
                    edits.append(f"[$inst findITerm {p}] connect [$block findNet {net_name}]")
                    bound[n] = "[$block findNet {%s}]" % net_name
                else:
                    edits.append(f"[$inst findITerm {p}] connect {bound[n]}")
            stack.pop()
        return bound[new_net]

    # An input port reaches its loads through the flow's buffer tree, whose delay also mends hold. A
    # new cell takes the port from the branch whose driver lies nearest the changed registers.
    def port_branch(net, target):
        branches, queue = [], [net]
        while queue:
            current = queue.pop()
            branches.append(current)
            for iterm in current.getITerms():
                inst = iterm.getInst()
                if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
                    for output in inst.getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            queue.append(output.getNet())
        def distance(branch):
            for iterm in branch.getITerms():
                if iterm.isOutputSignal():
                    x, y = iterm.getInst().getLocation()
                    return abs(x - target[0]) + abs(y - target[1])
            return float("inf")
        return min(branches, key=distance)

    registers = [block.findInst(db_name(cell)) for cell, _ in changed]
    if any(inst is None for inst in registers):
        raise SystemExit("cone: a changed register is not in the database")
    target = (sum(inst.getLocation()[0] for inst in registers) / max(len(registers), 1),
              sum(inst.getLocation()[1] for inst in registers) / max(len(registers), 1))

    reconnect = []
    for cell, pin in changed:
        celltype, connections = new.cells[cell]
        source = build(connections[pin])
        inst = block.findInst(db_name(cell))
        if inst is None or inst.findITerm(pin) is None:
            raise SystemExit(f"cone: endpoint {cell}/{pin} is not in the database")
        reconnect.append((inst.getName(), pin, source))

    with open(f"{out_dir}/edits.tcl", "w") as handle:
        handle.write("# Written by eco/eco1/cone.py: cells added for ECO 1 and the endpoints moved onto them\n")
        handle.write("set ::eco1_added {}\nset ::eco1_endpoints {}\n")
        handle.write("\n".join(edits) + "\n")
        for inst_name, pin, source in reconnect:
            handle.write(f"set iterm [[$block findInst {{{inst_name}}}] findITerm {pin}]\n")
            handle.write("lappend ::eco1_endpoints [list $iterm [$iterm getNet]]\n")
            handle.write(f"$iterm disconnect\n$iterm connect {source}\n")

    with open(f"{out_dir}/cone.txt", "w") as handle:
        handle.write(f"register inputs of {SCOPE[:-1]}: {len(in_scope)}, proved unchanged: {proven}, "
                     f"changed: {len(changed)}\n")
        for cell, pin in changed:
            handle.write(f"  rebuilt {cell}/{pin}\n")
        handle.write(f"cells added: {len(added)}\n")
        for inst_name, celltype, cell in added:
            handle.write(f"  {inst_name} {celltype} (synthesized as {cell})\n")
    print(f"cone: {len(in_scope)} register inputs in {SCOPE[:-1]}, {proven} proved unchanged, "
          f"{len(changed)} rebuilt; {len(added)} cells added")


main()
