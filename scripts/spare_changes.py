import csv
import re
import sys


def read_map(path):
    with open(path, newline="") as text:
        rows = list(csv.DictReader(text))
    return {row["instance"]: row for row in rows}, rows


def main():
    base_path, respin_path, log_path, revision = sys.argv[1:5]
    base, _ = read_map(base_path)
    respin, rows = read_map(respin_path)

    # The ECO names the spares that each change took.
    claims = {}
    with open(log_path) as log:
        for line in log:
            match = re.search(r"FLW-0961\] change(\d+): \d+ spare cells: (.*)$", line)
            if match:
                for instance in match.group(2).split():
                    if instance in claims:
                        sys.exit(f"{instance} is claimed by changes {claims[instance]} and {match.group(1)}")
                    claims[instance] = match.group(1)
    if not claims:
        sys.exit(f"{log_path} names no spare cell")

    # A spare is taken where the nets on its pins differ from the base map. Both sources must
    # agree, and a metal-only respin moves and swaps no spare.
    if set(base) != set(respin):
        sys.exit(f"the spare cells differ: {sorted(set(base) ^ set(respin))[:4]}")
    faults = []
    for instance, row in respin.items():
        before = base[instance]
        if any(row[key] != before[key] for key in ("cell", "x_um", "y_um")):
            faults.append(f"{instance} moved or changed its cell")
        taken = row["pins"] != before["pins"]
        if taken and instance not in claims and not before.get("used_by"):
            faults.append(f"{instance} has new nets but no change claims it")
        if instance in claims and not taken:
            faults.append(f"{instance} is claimed by change {claims[instance]} but its nets are those of the base")
    if faults:
        sys.exit("; ".join(faults[:6]))

    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(["group", "kind", "instance", "cell", "x_um", "y_um", "pins", "used_by"])
    for row in rows:
        used = base[row["instance"]].get("used_by") or ""
        if row["instance"] in claims:
            used = f"{revision} change {claims[row['instance']]}"
        writer.writerow([row[key] for key in ("group", "kind", "instance", "cell", "x_um", "y_um", "pins")] + [used])


if __name__ == "__main__":
    main()
