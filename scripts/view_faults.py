import argparse
import re
import sys
from pathlib import Path


def setup_group(text, port):
    start = text.index(f'\n    pin("{port}") {{')
    match = re.compile(r'\n      timing\(\) \{\n        related_pin : "\w+";\n        timing_type : setup_rising;.*?\n      \}',
                       re.S).search(text, start)
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("def_path", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("name", nargs="?", default="rainwater_pb")
    parser.add_argument("--pin-notes", help="the notes that list a narrower level's north and south pins")
    parser.add_argument("--project-sdc", help="the level's own functional SDC, for the early write link")
    arguments = parser.parse_args()
    views, def_path, out, name = arguments.views, arguments.def_path, arguments.out, arguments.name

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

    # NEAR TRACK
    # The M7 obstruction east of the same track moved west by half its gap to the track's wire.
    # It still stays off the track, so only the spacing check sees it.
    lines = (views / f"{name}.lef").read_text().split("\n")
    obstructions = lines.index("  OBS")
    layer = None
    nearest = None
    for index in range(obstructions, len(lines)):
        words = lines[index].split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "M7" and float(words[1]) > x:
            if nearest is None or float(words[1]) < float(lines[nearest].split()[1]):
                nearest = index
    if nearest is None:
        sys.exit(f"no M7 obstruction east of the track at x = {x:.3f} um")
    words = lines[nearest].split()
    gap = float(words[1]) - (x + 0.016)
    words[1] = f"{float(words[1]) - gap / 2:.3f}"
    lines[nearest] = lines[nearest][:len(lines[nearest]) - len(lines[nearest].lstrip())] + " ".join(words)
    (out / "near_track.lef").write_text("\n".join(lines))
    print(f"near_track.lef: M7 obstruction {' '.join(words[1:5])}, {gap / 2:.3f} um from the wire on the track "
          f"at x = {x:.3f} um")

    # COVERED PIN
    # An obstruction of the pin's own layer over the first shape of wr_valid.
    lines = (views / f"{name}.lef").read_text().split("\n")
    pin = lines.index("  PIN wr_valid")
    layer = next(lines[index].split()[1] for index in range(pin, len(lines)) if lines[index].split()[:1] == ["LAYER"])
    box = next(lines[index].split()[1:5] for index in range(pin, len(lines)) if lines[index].split()[:1] == ["RECT"])
    obstructions = lines.index("  OBS")
    lines[obstructions + 1:obstructions + 1] = [f"    LAYER {layer} ;", f"      RECT {' '.join(box)} ;"]
    (out / "covered_pin.lef").write_text("\n".join(lines))
    print(f"covered_pin.lef: {layer} obstruction {' '.join(box)} over wr_valid")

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
    if arguments.pin_notes:
        text = Path(arguments.pin_notes).read_text()
        row = re.search(r"^``clk``\s+north\s+M5\s+([\d.]+)\s*$", text, re.M)
        if not row:
            sys.exit(f"no row for clk in {arguments.pin_notes}")
        moved = f"{float(row.group(1)) + 0.048:.3f}"
        (out / "table_pin_notes.rst").write_text(text[:row.start(1)] + moved + text[row.end(1):])
        print(f"table_pin_notes.rst: clk listed at {moved} um, not {row.group(1)}")

    # EARLY WRITE LINK
    # The write link's minimum input delays 20 ps lower, in the delivered SDC and in a copy of
    # the level's own. Both move alike, so the delivered figures stay within the comparison's
    # tolerance of the reference and only the sign of the hold slack at FF shows the fault.
    if arguments.project_sdc:
        early = 20.0
        write_port = r"\[get_ports \{(?:wr_valid|wr_addr\[\d+\]|wr_data\[\d+\])\}\]"
        text = (views / f"{name}_func.sdc").read_text()
        text, count = re.subn(rf"^set_input_delay (-?[\d.]+)( .* -min .*{write_port})$",
                              lambda match: f"set_input_delay {float(match.group(1)) - early:.4f}{match.group(2)}",
                              text, flags=re.M)
        if not count:
            sys.exit("no minimum input delay of the write link in the delivered SDC")
        (out / "early_write_func.sdc").write_text(text)
        line = "set_input_delay {*}$main -min 0 $write_inputs"
        project = Path(arguments.project_sdc).read_text()
        if line not in project:
            sys.exit(f"no line '{line}' in {arguments.project_sdc}")
        project = project.replace(line, line.replace("-min 0", f"-min -{early:g}"))
        (out / "early_write_project_func.sdc").write_text(project)
        print(f"early_write_func.sdc: {count} minimum input delays of the write link {early:g} ps lower, "
              f"and the same in early_write_project_func.sdc")


if __name__ == "__main__":
    main()
