"""Compares the sink arrivals of the same nets in two layouts, net by net."""
import sys


def read_sinks(path):
    sinks = {}
    for line in open(path):
        if line.startswith("SINK "):
            _, net, pin, early, late = line.split()
            sinks[(net, pin)] = (float(early), float(late))
    if not sinks:
        raise SystemExit(f"{path}: no sink arrival")
    return sinks


def main():
    label, before_path, after_path = sys.argv[1:4]
    before = read_sinks(before_path)
    after = read_sinks(after_path)
    for net in sorted({net for net, _ in after}):
        common = [key for key in after if key[0] == net and key in before]
        added = sorted(pin for name, pin in after if name == net and (name, pin) not in before)
        removed = sorted(pin for name, pin in before if name == net and (name, pin) not in after)
        if not common:
            raise SystemExit(f"{net}: no sink in both layouts")
        early = [after[key][0] - before[key][0] for key in common]
        late = [after[key][1] - before[key][1] for key in common]
        print(f"{label} {net}: {len(common)} sinks in both, early {min(early):+.2f} to {max(early):+.2f} ps, "
              f"late {min(late):+.2f} to {max(late):+.2f} ps; added {' '.join(added) or 'none'}; "
              f"removed {' '.join(removed) or 'none'}")


if __name__ == "__main__":
    main()
