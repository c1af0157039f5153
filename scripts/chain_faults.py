import os
import sys
from pathlib import Path


def write(path, lines, note):
    path.write_text("".join(lines))
    print(f"{path.name}: {note}")


def main():
    view, log, netlist, out = (Path(argument) for argument in sys.argv[1:5])
    lines = view.read_text().splitlines(keepends=True)
    records = [line.split(",") for line in lines]

    # MISSING FLOP
    # The flop in the middle of chain 3 dropped, the other records as they were.
    chain = [index for index, fields in enumerate(records) if fields[:2] == ["flop", "3"]]
    dropped = chain[len(chain) // 2]
    write(out / "missing_flop.csv", lines[:dropped] + lines[dropped + 1:],
          f"no record of {records[dropped][3]}, chain 3 position {records[dropped][2]}")

    # SHORT CHAIN
    # The same flop dropped, with the positions after it and the chain's length made to agree.
    short = []
    for index, fields in enumerate(records):
        if index == dropped:
            continue
        if fields[:2] == ["chain", "3"]:
            fields = fields[:5] + [str(int(fields[5]) - 1)] + fields[6:]
        elif fields[:2] == ["flop", "3"] and index > dropped:
            fields = fields[:2] + [str(int(fields[2]) - 1)] + fields[3:]
        short.append(",".join(fields))
    write(out / "short_chain.csv", short, "chain 3 one flop shorter, positions and length renumbered")

    # TURNED POLARITY
    turned = []
    for fields in records:
        if fields[:2] == ["chain", "5"]:
            polarity = fields[6].strip()
            fields = fields[:6] + [("non-inverting" if polarity == "inverting" else "inverting") + "\n"]
        turned.append(",".join(fields))
    write(out / "turned_polarity.csv", turned, "chain 5 with its polarity turned")

    # CUT LOG
    log_lines = log.read_text().splitlines(keepends=True)
    last = max(index for index, line in enumerate(log_lines) if line.startswith("chain "))
    write(out / "cut_scan.log", log_lines[:last], f"scan log cut before '{log_lines[last].strip()}'")

    # STALE LOG
    # A copy of the log dated a day before the netlist.
    stale = out / "stale_scan.log"
    write(stale, log_lines, "scan log dated a day before the netlist")
    before = netlist.stat().st_mtime - 86400
    os.utime(stale, (before, before))

    unchanged = [name for name in ("missing_flop.csv", "short_chain.csv", "turned_polarity.csv")
                 if (out / name).read_text() == view.read_text()]
    if unchanged or (out / "cut_scan.log").read_text() == log.read_text():
        print(f"not planted: {', '.join(unchanged) or 'cut_scan.log'}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
