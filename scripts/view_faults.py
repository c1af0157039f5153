import re
import sys
from pathlib import Path


def setup_group(text, port):
    start = text.index(f'\n    pin("{port}") {{')
    match = re.compile(r'\n      timing\(\) \{\n        related_pin : "\w+";\n        timing_type : setup_rising;.*?\n      \}',
                       re.S).search(text, start)
    return match


def main():
    views, def_path, out = (Path(argument) for argument in sys.argv[1:4])
    name = sys.argv[4] if len(sys.argv) > 4 else "rainwater_pb"

    # RESERVED TRACK
    # One M7 obstruction, 2 um tall, right on a reserved track in the middle of the block.
    with open(def_path) as layout:
        for line in layout:
            words = line.split()
            if words[:2] == ["TRACKS", "X"] and words[-2] == "M7":
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                break
    x = (start + 3 * (count // 6) * step) / 1000
    lines = (views / f"{name}.lef").read_text().split("\n")
    obstructions = lines.index("  OBS")
    layer = next(index for index in range(obstructions, len(lines)) if lines[index].split()[:2] == ["LAYER", "M7"])
    lines.insert(layer + 1, f"        RECT  {x - 0.016:.3f} 94 {x + 0.016:.3f} 96 ;")
    (out / "reserved_track.lef").write_text("\n".join(lines))
    print(f"reserved_track.lef: M7 obstruction over the track at x = {x:.3f} um")

    # MISSING ARC
    text = (views / f"{name}_ss.lib").read_text()
    group = setup_group(text, "wr_data[5]")
    (out / "missing_arc_ss.lib").write_text(text[:group.start()] + text[group.end():])
    print("missing_arc_ss.lib: no setup arc at wr_data[5]")

    # SETUP OFF
    text = (views / f"{name}_ff.lib").read_text()
    group = setup_group(text, "wr_valid")
    values = re.compile(r'rise_constraint\(\w+\) \{\s*values\("([-\d.]+)').search(text, group.start())
    changed = f"{float(values.group(1)) + 20:.2f}"
    (out / "setup_off_ff.lib").write_text(text[:values.start(1)] + changed + text[values.end(1):])
    print(f"setup_off_ff.lib: rising setup of wr_valid {values.group(1)} ps made {changed} ps")

    # UNMATCHED PORT
    text = (views / f"{name}_func.sdc").read_text()
    line = "set_load -pin_load 10.0000 [get_ports {rd_data[511]}]"
    if line not in text:
        sys.exit(f"no line '{line}' in the delivered SDC")
    (out / "unmatched_port_func.sdc").write_text(text.replace(line, line.replace("511", "512")))
    print("unmatched_port_func.sdc: the load of rd_data[511] set on rd_data[512]")

    # MOVED PIN
    # The first RECT of wr_valid 0.144 um north along the west edge, against the pins of this
    # same abstract.
    lines = (views / f"{name}.lef").read_text().split("\n")
    pin = lines.index("  PIN wr_valid")
    rect = next(index for index in range(pin, len(lines)) if lines[index].split()[:1] == ["RECT"])
    words = lines[rect].split()
    words[2] = f"{float(words[2]) + 0.144:.3f}"
    words[4] = f"{float(words[4]) + 0.144:.3f}"
    lines[rect] = lines[rect][:len(lines[rect]) - len(lines[rect].lstrip())] + " ".join(words)
    (out / "moved_pin.lef").write_text("\n".join(lines))
    print(f"moved_pin.lef: wr_valid {lines[rect].strip()}")

    # TABLE PIN
    # For a level whose north and south pins the notes list, clk one M5 pitch east in a copy of
    # the notes.
    if len(sys.argv) > 5:
        text = Path(sys.argv[5]).read_text()
        row = re.search(r"^``clk``\s+north\s+M5\s+([\d.]+)\s*$", text, re.M)
        if not row:
            sys.exit(f"no row for clk in {sys.argv[5]}")
        moved = f"{float(row.group(1)) + 0.048:.3f}"
        (out / "table_pin_notes.rst").write_text(text[:row.start(1)] + moved + text[row.end(1):])
        print(f"table_pin_notes.rst: clk listed at {moved} um, not {row.group(1)}")


if __name__ == "__main__":
    main()
