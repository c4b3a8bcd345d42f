"""Read the flat structural Verilog that the layout flow writes, and follow nets through it."""

import re
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
PORT_DECLARATION = re.compile(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$")
INSTANCE = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        self.module = None
        self.ports = {}
        self.cells = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        with open(path) as handle:
            text = handle.read()
        # line comments only; the flow writes no block comments
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
            words = statement.split(None, 1)
            if words[0] == "module":
                if self.module is not None:
                    raise NetlistError(f"{path} holds more than one module")
                self.module = words[1].split("(")[0].strip()
            elif words[0] in ("input", "output", "inout"):
                match = PORT_DECLARATION.match(" ".join(statement.split()))
                if not match:
                    raise NetlistError(f"unparsed port declaration: {statement[:80]}")
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 0
                self.ports[name] = (direction, width)
            elif words[0] == "wire":
                continue
            else:
                self.read_instance(statement)
        if self.module is None:
            raise NetlistError(f"{path} holds no module")

    def read_instance(self, statement):
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"unparsed statement: {statement[:80]}")
        master, name, body = match.groups()
        name = net_name(name)
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                nets = [net_name(part) for part in net[1:-1].split(",")]
            else:
                nets = [net_name(net)] if net.strip() else []
            pins[pin] = nets
            for bit in nets:
                if pin in OUTPUT_PINS:
                    if bit in self.drivers:
                        raise NetlistError(f"net {bit} has two drivers")
                    self.drivers[bit] = (name, pin)
                else:
                    self.loads[bit].append((name, pin))
        self.cells[name] = (master, pins)

    def pin_net(self, cell, pin):
        nets = self.cells[cell][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width == 0:
            return [name]
        return [f"{name}[{bit}]" for bit in range(width)]


def is_repeater(master):
    """Buffers and inverters that a net may pass on its way, and whether the cell inverts."""
    if master.startswith(("BUF", "HB")):
        return True, False
    if master.startswith(("INV", "CKINV")):
        return True, True
    return False, False


def clock_source(netlist, cell, pin):
    """The port that clocks a pin, and the clock gates on the way, nearest first."""
    gates = []
    net = netlist.pin_net(cell, pin)
    for _ in range(64):
        if net is None:
            return None, gates, f"{cell}/{pin} has no clock net"
        if net in netlist.ports:
            return net, gates, None
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, gates, f"net {net} at {cell}/{pin} has no driver"
        name, master = driver[0], netlist.cells[driver[0]][0]
        if master.startswith("ICG"):
            gates.append(name)
            net = netlist.pin_net(name, "CLK")
        elif is_repeater(master)[0]:
            net = netlist.pin_net(name, "A")
        else:
            return None, gates, f"{cell}/{pin} is clocked through {name} ({master})"
    return None, gates, f"{cell}/{pin} has a clock path of more than 64 cells"
