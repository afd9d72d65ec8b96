import re

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
PIN = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", re.S)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def bus(text):
    """Nets of a pin connection, least significant bit first."""
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in reversed(text[1:-1].split(","))]
    return [net_name(text)]


class Module:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        found = re.search(rf"^module {top}\s*\(", text, re.M)
        start = found.start() if found else -1
        if start < 0:
            raise SystemExit(f"no module {top} in {path}")
        text = text[start:text.find("endmodule", start)]
        self.name = top
        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(text):
            self.ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        self.instances = {}
        self.loads = {}
        body = text[text.find(";") + 1:]
        for cell, name, pins in STATEMENT.findall(body):
            if cell in ("input", "output", "wire", "module", "assign"):
                continue
            name = net_name(name)
            connections = {}
            for pin, nets in PIN.findall(pins):
                for bit, net in enumerate(bus(nets)):
                    key = pin if not nets.strip().startswith("{") else f"{pin}[{bit}]"
                    connections[key] = net
                    if pin not in OUTPUT_PINS:
                        self.loads.setdefault(net, []).append((name, key))
            self.instances[name] = (cell, connections)

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        return [f"{name}[{bit}]" for bit in range(lsb, msb + 1)]


def strip_physical(source, target):
    """Copies a netlist without its filler, decap and tap cells, which have no pins."""
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            cell = line.split(maxsplit=1)[0] if line.strip() else ""
            if PHYSICAL.match(cell) and line.rstrip().endswith("();"):
                continue
            out.write(line)


if __name__ == "__main__":
    import sys

    if len(sys.argv) != 4 or sys.argv[1] != "strip":
        sys.exit("usage: netlist.py strip SOURCE TARGET")
    strip_physical(sys.argv[2], sys.argv[3])
