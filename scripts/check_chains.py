import argparse
import re
import sys
from pathlib import Path

POLARITIES = ("inverting", "non-inverting")
FIELDS = {"chain": 7, "flop": 6, "lockup": 6, "unscanned": 4}


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


# CHAIN VIEW
# Every line is a comment or a record with its own number of fields. A chain's length is the
# number of its flop records, which must also equal the length that its chain record gives,
# with positions 1 to N in order.
def read_view(path, checks):
    chains = {}
    flops = {}
    unparsed = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split(",")
        if FIELDS.get(fields[0]) != len(fields):
            unparsed.append(number)
            continue
        if fields[0] == "chain":
            if not (fields[1].isdigit() and fields[5].isdigit() and fields[6] in POLARITIES) or fields[1] in chains:
                unparsed.append(number)
                continue
            chains[fields[1]] = {"length": int(fields[5]), "polarity": fields[6]}
        elif fields[0] == "flop":
            if not fields[2].isdigit():
                unparsed.append(number)
                continue
            flops.setdefault(fields[1], []).append(int(fields[2]))
    checks.check("view lines", not unparsed and chains,
                 f"{len(chains)} chains" if not unparsed else f"lines {unparsed[:5]} not parsed")
    orphans = sorted(set(flops) - set(chains))
    checks.check("view flops", not orphans,
                 "every flop record follows a chain" if not orphans else f"flops of chains {orphans} with no chain record")
    for chain, record in chains.items():
        positions = flops.get(chain, [])
        in_order = positions == list(range(1, len(positions) + 1))
        checks.check(f"view chain {chain}", in_order and len(positions) == record["length"],
                     f"{len(positions)} flop records, positions {'1 to N in order' if in_order else 'out of order or missing'}, "
                     f"length given {record['length']}")
        record["flops"] = len(positions)
    return chains


# SCAN SHIFT LOG
# The flush must have passed and found every chain.
def read_log(path, checks):
    text = Path(path).read_text()
    chains = {}
    for match in re.finditer(r"^chain (\d+): (\d+) flops, (inverting|non-inverting)$", text, re.M):
        chains[match.group(1)] = {"flops": int(match.group(2)), "polarity": match.group(3)}
    lost = re.findall(r"^chain (\d+): no shift", text, re.M)
    passed = re.search(r"^SCAN PASS$", text, re.M) is not None
    checks.check("scan log", passed and chains and not lost,
                 f"{len(chains)} chains found" + ("" if passed else ", no SCAN PASS") + (f", chains {lost} lost" if lost else ""))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("log")
    parser.add_argument("--netlist", help="the netlist that the scan test flushed; a log older than it fails")
    arguments = parser.parse_args()

    checks = Checks()
    for name, path in (("chain view", arguments.view), ("scan log", arguments.log)):
        if not Path(path).is_file():
            checks.check(name, False, f"{path} is missing")
    if checks.failed:
        print(f"{checks.passed} passed, {checks.failed} failed")
        return 1
    if arguments.netlist:
        fresh = Path(arguments.log).stat().st_mtime >= Path(arguments.netlist).stat().st_mtime
        checks.check("scan log age", fresh, "written after the netlist" if fresh else f"older than {arguments.netlist}")

    view = read_view(arguments.view, checks)
    log = read_log(arguments.log, checks)

    # VIEW AGAINST SIMULATION
    for chain in sorted(set(view) | set(log), key=int):
        if chain not in view or chain not in log:
            checks.check(f"chain {chain}", False, f"only in the {'view' if chain in view else 'scan log'}")
            continue
        traced, simulated = view[chain], log[chain]
        same = traced["flops"] == simulated["flops"] and traced["polarity"] == simulated["polarity"]
        checks.check(f"chain {chain}", same,
                     f"view {traced['flops']} flops, {traced['polarity']}; "
                     f"simulation {simulated['flops']} flops, {simulated['polarity']}")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
