"""Writes a bad copy of a final DEF for the final-layout check: one signal net's vertical M7
segment is moved onto the nearest reserved M7 track (every third track of the layer's grid from
the west), which the check's reserved-track rule must catch. Stops if the DEF has no such segment."""
import re
import sys

STEP = 3


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    grid = re.search(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", text, re.M)
    if not grid:
        sys.exit(f"{source}: no M7 track grid")
    origin, count, step = (int(value) for value in grid.groups())
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    # A vertical M7 segment: its second point keeps the first one's x.
    segment = re.compile(r"M7 \( (\d+) (\d+)((?: \d+)?) \) \( \* (\d+)((?: \d+)?) \)")
    for match in segment.finditer(text, start, end):
        x = int(match.group(1))
        index = round((x - origin) / (STEP * step)) * STEP
        if not 0 <= index < count:
            continue
        reserved = origin + index * step
        if reserved == x:
            sys.exit(f"{source}: an M7 segment already lies on reserved track x {x}")
        net_start = text.rindex("\n    - ", start, match.start())
        net = text[net_start:text.index("\n", net_start + 1)].split()[1]
        moved = f"M7 ( {reserved} {match.group(2)}{match.group(3)} ) ( * {match.group(4)}{match.group(5)} )"
        open(target, "w").write(text[:match.start()] + moved + text[match.end():])
        print(f"net {net}: M7 segment moved from x {x} to reserved track x {reserved} (track {index} of {count})")
        return
    sys.exit(f"{source}: no vertical M7 signal segment to move")


if __name__ == "__main__":
    main()
