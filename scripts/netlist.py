"""Reads a flat gate-level netlist as written by the placer, and traces its scan chains."""

import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)

SCAN_FLOP = re.compile(r"^SDF")
LOCKUP = re.compile(r"^DLL|^DHL")
INVERTER = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
SCAN_OUT = "scan_out["


class Unreadable(Exception):
    pass


class Netlist:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
        text = re.sub(r"\bendmodule\b", ";", text)
        self.module = None
        self.ports = {}
        self.cells = {}
        self.assigns = []
        for statement in text.split(";"):
            if not statement.strip():
                continue
            self._statement(statement)
        if self.module is None or not self.cells:
            raise Unreadable(f"{path} holds no module with cells")
        self._index()

    def _statement(self, statement):
        head = statement.split(None, 1)[0]
        if head == "module":
            if self.module is not None:
                raise Unreadable("more than one module; a flat netlist is expected")
            self.module = statement.split()[1].split("(")[0]
            return
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, _, msb, lsb, names = declaration.groups()
            if kind == "wire":
                return
            for name in names.replace(",", " ").split():
                if msb is None:
                    self.ports[name] = kind
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
            return
        assign = ASSIGN.match(statement)
        if assign:
            self.assigns.append((net_name(assign.group(1)), net_name(assign.group(2))))
            return
        instance = INSTANCE.match(statement)
        if not instance:
            raise Unreadable(f"unparsed statement: {' '.join(statement.split())[:120]}")
        cell, name, body = instance.groups()
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        self.cells[name.strip()] = (cell, pins)

    def _index(self):
        self.loads = {}
        self.driver = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in self.assigns:
            self.loads.setdefault(source, []).append((f"assign {target}", "A"))

    def follow(self, net):
        """Scan loads reached from a net through buffers and inverters, with the inversions on the way."""
        found = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            net, inversions, depth = stack.pop()
            if net in seen or depth > 64:
                continue
            seen.add(net)
            if self.ports.get(net) == "output" and net.startswith(SCAN_OUT):
                found.append(("port", net, inversions))
            for name, pin in self.loads.get(net, []):
                if name.startswith("assign "):
                    stack.append((name.split()[1], inversions, depth + 1))
                    continue
                cell, pins = self.cells[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif LOCKUP.match(cell) and pin == "D":
                    found.append(("lockup", name, inversions))
                elif BUFFER.match(cell) or INVERTER.match(cell):
                    stack.append((pins.get("Y"), inversions + bool(INVERTER.match(cell)), depth + 1))
        return found

    def trace_chain(self, scan_in, limit=100000):
        """Stages from a scan input to a scan output; returns (stages, inversions, end, fault)."""
        stages = []
        inversions = 0
        net = scan_in
        on_chain = set()
        while len(stages) < limit:
            found = self.follow(net)
            if len(found) != 1:
                ends = ", ".join(target for _, target, _ in found) or "nothing"
                return stages, inversions, None, f"net {net} reaches {ends}"
            kind, target, path_inversions = found[0]
            inversions += path_inversions
            if kind == "port":
                return stages, inversions, target, None
            if target in on_chain:
                return stages, inversions, None, f"loop at {target}"
            on_chain.add(target)
            cell, pins = self.cells[target]
            stages.append((kind, target))
            if kind == "flop":
                net = pins.get("QN", pins.get("Q"))
                inversions += "QN" in pins
            else:
                net = pins.get("Q")
            if net is None:
                return stages, inversions, None, f"{target} has no output"
        return stages, inversions, None, "no end"


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.rstrip()
    return re.sub(r"\s+", "", text)
