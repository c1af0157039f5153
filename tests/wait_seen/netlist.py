import re
import sys
from collections import Counter, deque
from pathlib import Path

INSTANCE = re.compile(r"^ ([A-Za-z]\w*) (\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "rd_out"}
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
BLOCK = "u_csr_cdc."


# NETLIST
class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.spans = {}
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.groups()
            if master in ("module", "wire", "input", "output", "assign"):
                continue
            name = name.lstrip("\\")
            pins = dict(PIN.findall(body))
            self.cells[name] = master
            self.pins[name] = pins
            self.spans[name] = match.span()
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def find(self, pattern):
        return [name for name in self.cells if re.search(pattern, name)]

    def only(self, pattern, what):
        names = self.find(pattern)
        if not names:
            sys.exit(f"FAIL: no {what} in the netlist ({pattern})")
        return sorted(names, key=len)[0]

    def sinks(self, net):
        """Flops and gates below a clock net, through the tree's buffers."""
        found = []
        pending = deque([net])
        seen = set()
        while pending:
            net = pending.popleft()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                master = self.cells[name]
                if CLOCK_BUFFER.match(master) and "Y" in self.pins[name]:
                    pending.append(self.pins[name]["Y"])
                else:
                    found.append((name, pin, net))
        return found

    def clock_root(self, net):
        """The port or gate output above a clock net, and every gate on the way."""
        gates = []
        while net in self.drivers:
            name, pin = self.drivers[net]
            master = self.cells[name]
            if master.startswith("ICG"):
                gates.append(name)
                net = self.pins[name]["CLK"]
            elif CLOCK_BUFFER.match(master):
                net = self.pins[name]["A"]
            else:
                return f"{name}.{pin}", gates
        return net, gates

    def state(self, name):
        """A flop's state as a bench expression."""
        pins = self.pins[name]
        if "Q" in pins:
            return f"{reference(name)}.Q"
        return f"!{reference(name)}.QN"

    def wait_seen_flop(self):
        """The flop that the snapshot bit of STATUS bit 2 loads from, through buffers and inverters."""
        snapshot = self.only(r"^u_csr_cdc\.snapshot_wait_seen(\$|$)", "snapshot_wait_seen flop")
        net = self.pins[snapshot]["D"]
        for _ in range(8):
            if net not in self.drivers:
                return None
            name, pin = self.drivers[net]
            master = self.cells[name]
            if FLOP.match(master):
                return name
            if not CLOCK_BUFFER.match(master):
                return None
            net = self.pins[name]["A"]
        return None


def reference(name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return f"dut.{name}"
    return f"dut.\\{name} "


def groups(flops):
    counts = Counter(re.sub(r"\[\d+\]", "", name.split("$")[0]).removeprefix(BLOCK) for name in flops)
    return ", ".join(f"{group} ({count})" if count > 1 else group for group, count in sorted(counts.items()))


def sv_strings(names):
    return "'{" + ", ".join(f'"{name}"' for name in names) + "}"


# PROBES
# The register block's clock gates are found by instance name and sorted by what they clock: the
# gate of the WAITS counter opens on the registered wait by design, and every other one is
# watched. Status events are the set and clear terms of STATUS bits 0 to 2.
def probes(netlist_path, out_path):
    netlist = Netlist(netlist_path)
    gates = sorted(name for name, master in netlist.cells.items()
                   if name.startswith(BLOCK) and master.startswith("ICG"))
    watched = []
    wait_gates = []
    for gate in gates:
        flops = [name for name, pin, net in netlist.sinks(netlist.pins[gate]["GCLK"]) if pin == "CLK"]
        entry = (gate, f"{len(flops)} flops: {groups(flops)}")
        if any(re.match(r"^u_csr_cdc\.waits\[", flop) for flop in flops):
            wait_gates.append(entry)
        else:
            watched.append(entry)
    if not watched:
        sys.exit("FAIL: no clock gate of the register block besides the WAITS counter's")
    if len(wait_gates) != 1:
        sys.exit(f"FAIL: {len(wait_gates)} gates clock the WAITS counter, not one")

    events = []
    for flag in ("expired_q", "full_q"):
        for bank in range(6):
            events.append(netlist.only(rf"^u_tracker\.{flag}\[{bank}\](\$|$)", f"{flag}[{bank}] flop"))
    for bit in ("expired_seen", "full_seen", "wait_seen"):
        events.append(netlist.only(rf"^u_csr_cdc\.{bit}_clear(\$|$)", f"{bit}_clear flop"))
    clear = events[-1]

    flop = netlist.wait_seen_flop()
    if flop:
        root, path = netlist.clock_root(netlist.pins[flop]["CLK"])
        behind = ", behind " + " and ".join(path) if path else ", no gate"
        flop_note = f"{flop} ({netlist.cells[flop]}), clock from {root}{behind}"
    else:
        flop_note = "none, the snapshot bit loads no flop"

    lines = [
        f"localparam string NETLIST = \"{netlist_path}\";",
        f"localparam string WAIT_SEEN_FLOP = \"{flop_note}\";",
        f"localparam int WATCHED_GATES = {len(watched)};",
        f"localparam string WATCHED_NAME [WATCHED_GATES] = {sv_strings(gate for gate, note in watched)};",
        f"localparam string WATCHED_LOAD [WATCHED_GATES] = {sv_strings(note for gate, note in watched)};",
        f"localparam string WAIT_GATE_NAME = \"{wait_gates[0][0]}\";",
        f"localparam string WAIT_GATE_LOAD = \"{wait_gates[0][1]}\";",
        f"localparam int EVENTS = {len(events)};",
        f"localparam string EVENT_NAME [EVENTS] = {sv_strings(name.split('$')[0] for name in events)};",
        "wire [WATCHED_GATES-1:0] watched_open;",
        "wire [EVENTS-1:0] event_now;",
        "wire wait_open;",
        "wire clear_pulse;",
    ]
    for index, (gate, note) in enumerate(watched):
        lines.append(f"assign watched_open[{index}] = {reference(gate)}.ENA | {reference(gate)}.SE;")
    gate = wait_gates[0][0]
    lines.append(f"assign wait_open = {reference(gate)}.ENA | {reference(gate)}.SE;")
    for index, name in enumerate(events):
        lines.append(f"assign event_now[{index}] = {netlist.state(name)};")
    lines.append(f"assign clear_pulse = {netlist.state(clear)};")
    Path(out_path).write_text("\n".join(lines) + "\n")


# MOVED CLOCK
# A copy of the netlist with the WAIT_SEEN flop's clock pin on the clock net of another flop of
# the register block, which must be behind a gate.
def move_clock(netlist_path, out_path, neighbour_pattern):
    netlist = Netlist(netlist_path)
    flop = netlist.wait_seen_flop()
    if not flop:
        sys.exit("FAIL: no flop loads the snapshot bit of WAIT_SEEN")
    neighbour = netlist.only(neighbour_pattern, "flop to take the clock of")
    target = netlist.pins[neighbour]["CLK"]
    root, gates = netlist.clock_root(target)
    if not gates:
        sys.exit(f"FAIL: {neighbour} is on {target}, which no gate drives")
    source = netlist.pins[flop]["CLK"]
    start, end = netlist.spans[flop]
    body, count = re.subn(r"\.CLK\(\s*" + re.escape(source) + r"\s*\)", f".CLK({target})", netlist.text[start:end])
    if count != 1:
        sys.exit(f"FAIL: {count} clock pins of {flop} changed, not one")
    Path(out_path).write_text(netlist.text[:start] + body + netlist.text[end:])
    print(f"{flop}: CLK moved from {source} to {target}, the clock of {neighbour} behind {' and '.join(gates)}")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "probes":
        probes(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 5 and sys.argv[1] == "move-clock":
        move_clock(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        sys.exit("usage: netlist.py probes NETLIST PROBES.svh | move-clock NETLIST OUT.v FLOP_PATTERN")
