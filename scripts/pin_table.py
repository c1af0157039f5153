"""Usage: pin_table.py ABSTRACT

Prints the north and south pins of an abstract as the table of the integration notes, west to
east: name, edge, layer and the centre x of the pin shape in um.
"""
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    height = None
    pin = layer = None
    rows = []
    for line in open(sys.argv[1]):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            height = float(words[3])
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin:
            if pin not in ("VDD", "VSS"):
                x_min, y_min, x_max, y_max = (float(value) for value in words[1:5])
                if y_min <= 0 or y_max >= height:
                    rows.append(((x_min + x_max) / 2, pin, "south" if y_min <= 0 else "north", layer))
            pin = None
    if height is None or not rows:
        sys.exit(f"pin_table: no outline or no north and south pins in {sys.argv[1]}")
    names = [f"``{name}``" for _, name, _, _ in rows]
    width = max(len(name) for name in names)
    rule = f"{'=' * width}  =====  =====  ========"
    print(rule)
    print(f"{'pin'.ljust(width)}  edge   layer  x (um)")
    print(rule)
    for (x, name, edge, layer), text in sorted(zip(rows, names)):
        print(f"{text.ljust(width)}  {edge.ljust(5)}  {layer.ljust(5)}  {x:.3f}")
    print(rule)


if __name__ == "__main__":
    main()
