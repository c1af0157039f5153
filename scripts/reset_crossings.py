#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time

RESET_PORTS = ["rst_n", "ring_rst_n"]
TIED_LOW = ["test_mode"]
CLOCK_GATES = ["ICGx2_ASAP7_75t_R", "ICGx5_ASAP7_75t_R"]
VERDICTS = ["asynchronous reset", "synchronous reset", "cleared in reset", "reloaded", "waived", "fail"]

GATES = {
    "$_BUF_": lambda a: a,
    "$_NOT_": lambda a: None if a is None else 1 - a,
    "$_AND_": lambda a, b: 0 if 0 in (a, b) else None if None in (a, b) else 1,
    "$_OR_": lambda a, b: 1 if 1 in (a, b) else None if None in (a, b) else 0,
    "$_XOR_": lambda a, b: None if None in (a, b) else a ^ b,
}
GATES["$_NAND_"] = lambda a, b: GATES["$_NOT_"](GATES["$_AND_"](a, b))
GATES["$_NOR_"] = lambda a, b: GATES["$_NOT_"](GATES["$_OR_"](a, b))
GATES["$_XNOR_"] = lambda a, b: GATES["$_NOT_"](GATES["$_XOR_"](a, b))
GATES["$_ANDNOT_"] = lambda a, b: GATES["$_AND_"](a, GATES["$_NOT_"](b))
GATES["$_ORNOT_"] = lambda a, b: GATES["$_OR_"](a, GATES["$_NOT_"](b))


def mux(a, b, s):
    if s is None:
        return a if a == b else None
    return b if s else a


GATES["$_MUX_"] = mux
GATES["$_NMUX_"] = lambda a, b, s: GATES["$_NOT_"](mux(a, b, s))
GATE_INPUTS = {"$_BUF_": "A", "$_NOT_": "A", "$_MUX_": "ABS", "$_NMUX_": "ABS"}


class Flop:
    def __init__(self, name, cell):
        match = re.fullmatch(r"\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE|DLATCH|DLATCHSR)_([NP01]+)_",
                             cell["type"])
        if not match:
            raise ValueError(f"unknown cell type {cell['type']} ({name})")
        kind, code = match.groups()
        pins = cell["connections"]
        self.name = name
        self.q = pins["Q"][0]
        self.d = pins.get("D", pins.get("AD", [None]))[0]
        self.clock = pins["C"][0] if "C" in pins else None
        self.enable = None
        self.async_pins = []                # (bit, active level)
        self.sync_reset = None              # (bit, active level, value)
        self.enable_first = kind == "SDFFCE"
        self.reset_value = None
        if kind in ("DFFE", "ALDFFE", "DFFSRE", "SDFFE", "SDFFCE"):
            self.enable = (pins["E"][0], int(code[-1] == "P"))
        if kind.startswith("DLATCH"):
            self.enable = (pins["E"][0], int(code[0] == "P"))
        if kind in ("DFF", "DFFE", "DLATCH") and len(code) >= 3:
            self.async_pins = [(pins["R"][0], int(code[1] == "P"))]
            self.reset_value = int(code[2])
        if kind in ("DFFSR", "DFFSRE", "DLATCHSR"):
            self.async_pins = [(pins["S"][0], int(code[1] == "P")), (pins["R"][0], int(code[2] == "P"))]
        if kind in ("ALDFF", "ALDFFE"):
            self.async_pins = [(pins["L"][0], int(code[1] == "P"))]
        if kind.startswith("SDFF"):
            self.sync_reset = (pins["R"][0], int(code[1] == "P"), int(code[2]))


def elaborate(files, top, build, parameters):
    # BLACK BOXES
    macros = set()
    for path in files:
        macros.update(re.findall(r"\bfakeram_(\d+)x(\d+)\b", open(path).read()))
    boxes = [f"(* blackbox *) module {gate} (input CLK, input ENA, input SE, output GCLK); endmodule"
             for gate in CLOCK_GATES]
    for words, bits in sorted(macros):
        address = max(1, (int(words) - 1).bit_length())
        boxes.append(f"(* blackbox *) module fakeram_{words}x{bits} (input clk, input ce_in, input we_in, "
                     f"input [{address - 1}:0] addr_in, input [{int(bits) - 1}:0] wd_in, "
                     f"output [{int(bits) - 1}:0] rd_out); endmodule")
    box_file = os.path.join(build, "black_boxes.sv")
    with open(box_file, "w") as out:
        out.write("\n".join(boxes) + "\n")

    # YOSYS SCRIPT
    # Register and port wires are marked before flattening, so that a register is named after
    # its own wire and not after an alias of it in a neighbouring module.
    netlist = os.path.join(build, "reset_crossings.json")
    params = " ".join(f"-G {p}" for p in parameters)
    script = os.path.join(build, "reset_crossings.ys")
    with open(script, "w") as out:
        out.write(f"read_slang --keep-hierarchy --ignore-assertions -j 2 {params} --top {top} "
                  f"{box_file} {' '.join(files)}\n")
        out.write(f"hierarchy -top {top}\n")
        out.write("setattr -set reset_check_input 1 i:*\n")
        out.write("setattr -set reset_check_output 1 o:*\n")
        out.write("proc\n")
        out.write("setattr -set reset_check_register 1 t:$*dff* t:$*dlatch* %u %co1:+[Q] w:* %i\n")
        out.write(f"cd {top}\n")
        for port in TIED_LOW:
            out.write(f"delete -port {port}\nconnect -set {port} 1'b0\n")
        out.write("cd ..\n")
        out.write("flatten\ndelete t:$scopeinfo\nmemory\nopt\ntechmap\nopt -fast\n")
        out.write(f"write_json {netlist}\n")
    log = os.path.join(build, "reset_crossings_yosys.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        errors = [line for line in open(log) if "error" in line.lower()]
        sys.stdout.write("".join(errors[-5:]) or result.stderr)
        raise RuntimeError(f"yosys failed, see {log}")

    # Flop bits with a constant D are folded to constants by opt_dff and cannot be checked
    folded = re.findall(r"Setting constant [01]-bit at position \d+ on (\S+) \(", open(log).read())
    folded = [re.sub(r"^\$flatten\\|\$driver\$", "", name) for name in folded]
    with open(netlist) as source:
        return json.load(source)["modules"][top], folded


def load_waivers(path):
    waivers = {}
    if not path or not os.path.exists(path):
        return waivers
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 2)
        if len(fields) < 3:
            raise ValueError(f"{path}:{number}: a waiver needs a register, its valid flop and a reason")
        waivers[fields[0]] = (fields[1], fields[2])
    return waivers


def main():
    parser = argparse.ArgumentParser(description="Reset-domain crossing check of the RTL.")
    parser.add_argument("files", nargs="*", help="RTL files (default: the design file's list)")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--top", default="rainwater_pb")
    parser.add_argument("--build", default="build/reset_crossings")
    parser.add_argument("--waivers", default=os.path.join(os.path.dirname(__file__), "reset_crossings_waivers.txt"))
    parser.add_argument("-G", dest="parameters", action="append", default=[], metavar="NAME=VALUE")
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.build, exist_ok=True)

    files = args.files or json.load(open(args.design))["files"]
    try:
        waivers = load_waivers(args.waivers)
        module, folded = elaborate(files, args.top, args.build, args.parameters)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"error: {error}")
        print("RESET CROSSINGS FAIL")
        return 1

    # NAMES
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net["hide_name"]:
            continue
        attributes = net["attributes"]
        depth = len(attributes.get("hdlname", name).split())
        rank = ("reset_check_register" in attributes, "reset_check_input" not in attributes, depth,
                "reset_check_output" not in attributes, -len(name))
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append((rank, name, index, len(net["bits"])))
    best = {bit: max(candidates) for bit, candidates in names.items()}

    def register_name(bit, fallback):
        return best[bit][1] if bit in best else fallback

    def net_name(bit):
        if bit not in best:
            return None
        _, name, index, width = best[bit]
        return f"{name}[{index}]" if width > 1 else name

    # NETLIST
    readers = collections.defaultdict(list)
    flops, gates, clock_gates, macros, gate_driver = {}, {}, {}, {}, {}
    try:
        for name, cell in module["cells"].items():
            kind = cell["type"]
            pins = cell["connections"]
            if kind in GATES:
                gates[name] = cell
                for pin in GATE_INPUTS.get(kind, "AB"):
                    readers[pins[pin][0]].append((name, pin))
            elif kind in CLOCK_GATES or kind.startswith("fakeram_"):
                (clock_gates if kind in CLOCK_GATES else macros)[name] = cell
                for pin, bits in pins.items():
                    if cell["port_directions"][pin] == "input":
                        for bit in bits:
                            readers[bit].append((name, pin))
                if kind in CLOCK_GATES:
                    gate_driver[pins["GCLK"][0]] = name
            else:
                flop = flops[name] = Flop(name, cell)
                for pin, bits in pins.items():
                    if pin != "Q":
                        readers[bits[0]].append((name, pin))
    except (ValueError, KeyError) as error:
        print(f"error: {error}")
        print("RESET CROSSINGS FAIL")
        return 1

    async_pin_bits = {name: {bit for bit, _ in flop.async_pins} for name, flop in flops.items()}
    sync_pins = {"D": "D", "E": "EN", "R": "SRST"}

    # CONE
    # One breadth-first pass per reset port, so that each port is judged with the other out of
    # reset. The parent of each bit leads back to the port for the printed path.
    cones = {}
    endpoints = collections.defaultdict(set)    # flop or macro -> (port, pin, bit)
    for port in RESET_PORTS:
        if port not in module["ports"]:
            continue
        bit = module["ports"][port]["bits"][0]
        parent = {bit: None}
        sources = []
        queue = collections.deque([bit])
        while queue:
            bit = queue.popleft()
            for name, pin in readers[bit]:
                reached = []
                if name in flops:
                    flop = flops[name]
                    if bit in async_pin_bits[name]:
                        sources.append(name)
                        reached = [flop.q]
                    else:
                        endpoints[name].add((port, sync_pins.get(pin, pin), bit))
                elif name in macros or name in clock_gates:
                    endpoints[name].add((port, pin, bit))
                else:
                    reached = [gates[name]["connections"]["Y"][0]]
                for out in reached:
                    if out not in parent:
                        parent[out] = bit
                        queue.append(out)
        cones[port] = (parent, sources)

    # CLOCK GATES
    # A gate reached by the cone counts as the enable of every flop and macro on its clock.
    gate_of = {}
    for name, flop in list(flops.items()) + [(n, None) for n in macros]:
        clock = flop.clock if flop else macros[name]["connections"]["clk"][0]
        chain = []
        while clock in gate_driver:
            chain.append(gate_driver[clock])
            clock = clock_gates[chain[-1]]["connections"]["CLK"][0]
        gate_of[name] = chain
        for gate in chain:
            for port, _, bit in endpoints.get(gate, ()):
                endpoints[name].add((port, f"clock gate {gate}", bit))
    for gate in clock_gates:
        endpoints.pop(gate, None)

    # VALUES IN RESET
    # Three-valued: the reset port 0, every flop that it clears asynchronously at its reset
    # value, and all else unknown (None).
    def values_in_reset(port):
        parent, sources = cones[port]
        value = {module["ports"][port]["bits"][0]: 0, "0": 0, "1": 1}
        cells = [name for name, cell in gates.items()
                 if any(cell["connections"][pin][0] in parent for pin in GATE_INPUTS.get(cell["type"], "AB"))]
        changed = True
        while changed:
            changed = False
            for name in sources:
                flop = flops[name]
                active = all(value.get(bit) == level for bit, level in flop.async_pins)
                new = flop.reset_value if active and flop.reset_value is not None else None
                if value.get(flop.q) != new:
                    value[flop.q] = new
                    changed = True
            for name in cells:
                cell = gates[name]
                pins = cell["connections"]
                new = GATES[cell["type"]](*(value.get(pins[pin][0]) for pin in GATE_INPUTS.get(cell["type"], "AB")))
                if value.get(pins["Y"][0]) != new:
                    value[pins["Y"][0]] = new
                    changed = True
        return value

    def level(value, bit, active):
        state = value.get(bit)
        return None if state is None else int(state == active)

    def judge(flop, port, value):
        parent = cones[port][0]
        if any(bit in parent for bit, _ in flop.async_pins):
            return "asynchronous reset"
        load = 1 if flop.enable is None else level(value, *flop.enable)
        for gate in gate_of[flop.name]:
            pins = clock_gates[gate]["connections"]
            load = GATES["$_AND_"](load, GATES["$_OR_"](value.get(pins["ENA"][0]), value.get(pins["SE"][0])))
        if flop.sync_reset and flop.sync_reset[0] in parent and level(value, *flop.sync_reset[:2]) == 1:
            if not flop.enable_first or load == 1:
                return "synchronous reset"
        if load == 1 and value.get(flop.d) is not None:
            return "cleared in reset"
        if flop.enable is None and not gate_of[flop.name]:
            return "reloaded"
        return "fail"

    # VERDICTS
    registers = collections.defaultdict(lambda: {"flops": set(), "verdict": 0, "reached": []})
    for port in cones:
        value = values_in_reset(port)
        for name, hits in endpoints.items():
            hits = [hit for hit in hits if hit[0] == port]
            if not hits:
                continue
            if name in macros:
                key, verdict = name, "fail"
            else:
                key, verdict = register_name(flops[name].q, name), judge(flops[name], port, value)
            register = registers[key]
            register["flops"].add(name)
            register["verdict"] = max(register["verdict"], VERDICTS.index(verdict))
            if verdict == "fail":
                register["reached"].extend(hits)

    # REPORT
    problems = []
    print(f"reset crossings of {args.top}: {len(files)} files, {len(flops)} flops, {len(macros)} macros, "
          f"{len(clock_gates)} clock gates")
    for port in RESET_PORTS:
        if port not in cones:
            problems.append(f"no reset port {port}")
            continue
        print(f"source  {port:40s} port")
        grouped = collections.Counter(register_name(flops[name].q, name) for name in cones[port][1])
        for name, count in sorted(grouped.items()):
            print(f"source  {name:40s} {count} flop{'s' * (count > 1)} cleared at once by {port}")

    waived_used = set()
    for name, register in registers.items():
        if VERDICTS[register["verdict"]] == "fail" and name in waivers:
            register["verdict"] = VERDICTS.index("waived")
            waived_used.add(name)
    counts = collections.Counter(VERDICTS[r["verdict"]] for r in registers.values())
    with open(os.path.join(args.build, "reset_crossings_endpoints.txt"), "w") as out:
        for name in sorted(registers):
            out.write(f"{name:50s} {len(registers[name]['flops']):4d}  {VERDICTS[registers[name]['verdict']]}\n")
    print(f"endpoints: {len(registers)} registers")
    for verdict in VERDICTS:
        print(f"  {verdict:20s} {counts[verdict]}")

    for name in sorted(registers):
        register = registers[name]
        verdict = VERDICTS[register["verdict"]]
        if verdict not in ("fail", "waived"):
            continue
        port, pin, bit = sorted(register["reached"], key=lambda hit: (hit[0], hit[1] != "EN", hit[1]))[0]
        path, parent = [pin.replace("clock gate", "ENA of")], cones[port][0]
        while parent[bit] is not None:
            label = net_name(bit)
            if label and path[-1] != label:
                path.append(label)
            bit = parent[bit]
        path = [port] + path[:0:-1] + path[:1]
        if len(path) > 6:
            path = path[:3] + ["..."] + path[-3:]
        pins = sorted({hit[1] for hit in register["reached"]})
        count = len(register["flops"])
        bits = f"{count} bit{'s' * (count > 1)}"
        print(f"{'WAIVED' if verdict == 'waived' else 'FAIL':6s}  {name} ({bits}) at {', '.join(pins)}")
        print(f"        path {' > '.join(path)}")
        if verdict == "waived":
            valid, reason = waivers[name]
            print(f"        qualified by {valid}: {reason}")

    # WAIVER QUALIFIERS
    # A waiver holds only while its valid flop exists and is cleared by a reset.
    qualifier_resets = {}
    for flop in flops.values():
        name = register_name(flop.q, flop.name)
        qualifier_resets[name] = qualifier_resets.get(name, True) and bool(flop.async_pins or flop.sync_reset)
    for name in sorted(waived_used):
        valid = waivers[name][0]
        if not qualifier_resets.get(valid):
            problems.append(f"waiver of {name}: {valid} is not a reset-cleared flop")
    for name in sorted(set(waivers) - waived_used):
        print(f"note: waiver of {name} is not used")
    if folded:
        named = sorted({name for name in folded if not name.startswith("$")})
        print(f"note: {len(folded)} flop bits with a constant D were folded away and are not checked"
              f"{' (' + ', '.join(named) + ')' if named else ''}")

    if not flops:
        problems.append("no flops in the elaborated design")
    if not any(cones[port][1] for port in cones):
        problems.append("no flop is cleared at once by a reset port")
    if not registers:
        problems.append("no endpoint reached from the reset ports")
    for problem in problems:
        print(f"error: {problem}")
    print(f"run time {time.time() - start:.1f} s")
    failed = counts["fail"] or problems
    print("RESET CROSSINGS FAIL" if failed else "RESET CROSSINGS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
