#!/usr/bin/env python3
# Figures of the integration notes

import argparse
import fnmatch
import hashlib
import json
import os
import re
import sys

GENERATOR = "make doc-figures (scripts/doc_figures.py)"

INTERFACES = [
    ("Actuator link", ["act_*"]),
    ("Observation and residual", ["obs_*", "res_*"]),
    ("PIM link", ["pim_*"]),
    ("AHB-Lite, interrupt, clocks, resets and scan", ["ahb_*", "irq", "*_clk", "*_rst_n", "scan_*"]),
]

# Pins whose own position is given
POSITION_PATTERNS = ["*_clk", "*_rst_n"]

EDGE_ORIGIN = {"West": "the south", "East": "the south", "South": "the west", "North": "the west"}

CORNERS = ["SS", "TT", "FF"]

CLOCK_ROW = re.compile(r"\s+(\S+)\s+(registers|srams|all)\s+(\d+)"
                       r"\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s*")


class FigureError(Exception):
    pass


def progress(text):
    print(f"doc_figures: {text}", flush=True)


def read_lines(path):
    try:
        with open(path, errors="replace") as stream:
            return stream.read().splitlines()
    except OSError as error:
        raise FigureError(f"cannot read {path}: {error.strerror}")


def views_origin(path, lines):
    for line in lines[:10]:
        match = re.search(r"of commit ([0-9a-f]+(?:-dirty)?), run (\S+?)[.,]?(?:\s|\*/|$)", line)
        if match:
            return match.group(1), match.group(2)
    raise FigureError(f"{path}: no commit and run in its header")


def write_figure(path, origin, source, body):
    commit, run = origin
    text = [
        f".. Written by {GENERATOR}",
        f"   from {source} of commit {commit}, run {run}.",
        "   Edits here are lost at the next run.",
        "",
        f"Run {run}, commit {commit}.",
        "",
    ] + body
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path + ".new", "w") as stream:
        stream.write("\n".join(text).rstrip() + "\n")
    os.replace(path + ".new", path)
    progress(f"wrote {path} (run {run}, commit {commit})")


def list_table(header, rows, title=""):
    lines = [f".. list-table:: {title}".rstrip(), "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


# Pin spans from the abstract

def read_abstract(path):
    lines = read_lines(path)
    width = height = None
    pins = {}
    name = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
            width, height = float(words[1]), float(words[3])
        elif words[0] == "PIN" and len(words) == 2:
            if name is not None:
                raise FigureError(f"{path}:{number}: PIN {words[1]} starts inside PIN {name}")
            name = words[1]
            pins[name] = {"use": "SIGNAL", "shapes": []}
            layer = None
        elif name is None:
            continue
        elif words[0] == "USE":
            pins[name]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            try:
                box = [float(value) for value in words[-4:]]
            except ValueError:
                raise FigureError(f"{path}:{number}: RECT does not parse: {line.strip()}")
            pins[name]["shapes"].append((layer, box))
        elif words == ["END", name]:
            name = None
    if name is not None:
        raise FigureError(f"{path}: ends inside PIN {name}")
    if not any(line.strip() == "END LIBRARY" for line in lines):
        raise FigureError(f"{path}: no END LIBRARY, the abstract is cut short")
    if width is None:
        raise FigureError(f"{path}: no SIZE for the macro")
    return width, height, pins


def pin_place(name, shapes, width, height):
    if not shapes:
        raise FigureError(f"pin {name} has no shape")
    tolerance = 0.001
    places = set()
    positions = []
    for layer, (x1, y1, x2, y2) in shapes:
        edges = []
        if x1 <= tolerance:
            edges.append("West")
        if x2 >= width - tolerance:
            edges.append("East")
        if y1 <= tolerance:
            edges.append("South")
        if y2 >= height - tolerance:
            edges.append("North")
        if len(edges) != 1:
            raise FigureError(f"pin {name} touches {len(edges)} edges of the outline")
        places.add((edges[0], layer))
        positions.append((y1 + y2) / 2 if edges[0] in ("West", "East") else (x1 + x2) / 2)
    if len(places) > 1:
        raise FigureError(f"pin {name} has shapes on more than one edge or layer")
    edge, layer = places.pop()
    return edge, layer, sum(positions) / len(positions)


def pin_spans(arguments):
    progress(f"reading {arguments.lef}")
    lines = read_lines(arguments.lef)
    origin = views_origin(arguments.lef, lines)
    width, height, pins = read_abstract(arguments.lef)

    # Sort signal pins into interfaces
    members = {title: [] for title, _ in INTERFACES}
    outside = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        titles = [title for title, patterns in INTERFACES
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if len(titles) > 1:
            raise FigureError(f"pin {name} falls in more than one interface: {', '.join(titles)}")
        if not titles:
            outside.append(name)
            continue
        members[titles[0]].append((name,) + pin_place(name, pin["shapes"], width, height))
    if outside:
        more = f" and {len(outside) - 10} more" if len(outside) > 10 else ""
        raise FigureError(f"pins outside every interface: {', '.join(sorted(outside)[:10])}{more}")
    empty = [title for title, found in members.items() if not found]
    if empty:
        raise FigureError(f"no pins in {', '.join(empty)}")

    # Span of each interface
    rows = []
    for title, patterns in INTERFACES:
        found = members[title]
        places = sorted({(edge, layer) for _, edge, layer, _ in found})
        if len(places) > 1:
            raise FigureError(f"{title} has pins on {', '.join(f'{edge} {layer}' for edge, layer in places)}")
        edge, layer = places[0]
        positions = [position for _, _, _, position in found]
        rows.append([
            title,
            ", ".join(f"``{pattern}``" for pattern in patterns),
            f"{edge}, {layer}",
            str(len(found)),
            f"{min(positions):.1f} to {max(positions):.1f} from {EDGE_ORIGIN[edge]}",
        ])
        progress(f"{title}: {len(found)} pins, {edge} {layer}, {min(positions):.1f} to {max(positions):.1f} um")
    body = list_table(["Interface", "Ports", "Edge and layer", "Pins", "Span along the edge (um)"], rows)

    # Clock and reset pins
    rows = []
    for pattern in POSITION_PATTERNS:
        for found in members.values():
            for name, edge, layer, position in sorted(found):
                if fnmatch.fnmatchcase(name, pattern):
                    rows.append([f"``{name}``", f"{edge}, {layer}", f"{position:.1f} from {EDGE_ORIGIN[edge]}"])
    body += list_table(["Pin", "Edge and layer", "Position (um)"], rows, "Clock and reset pins")

    source = f"the abstract {os.path.basename(arguments.lef)}"
    write_figure(arguments.output, origin, source, body)


# Clock insertion delay from check_clock.tcl

def read_clock_log(path, corner):
    lines = read_lines(path)
    start = next((number for number, line in enumerate(lines)
                  if line.startswith("Late arrival of the active edge")), None)
    if start is None:
        raise FigureError(f"{path}: no Late arrival table")
    match = re.search(r" at (\S+), parasitics (.*)$", lines[start])
    if not match or match.group(1) != corner:
        raise FigureError(f"{path}:{start + 1}: table is not for corner {corner}: {lines[start]}")
    if not match.group(2).startswith("extracted"):
        raise FigureError(f"{path}:{start + 1}: parasitics are not extracted: {match.group(2)}")
    if any(line.startswith("FAIL  clock network annotated") for line in lines):
        raise FigureError(f"{path}: clock drivers without parasitics, so the SPEF is not of this database")

    # Read the rows up to the next blank or progress line
    header = lines[start + 1] if start + 1 < len(lines) else ""
    if header.split() != ["clock", "sinks", "count", "min", "max", "mean", "spread"]:
        raise FigureError(f"{path}:{start + 2}: table header does not parse: {header}")
    clocks = {}
    for number in range(start + 2, len(lines)):
        line = lines[number]
        if not line.strip() or line.startswith("check_clock: "):
            break
        row = CLOCK_ROW.fullmatch(line)
        if not row:
            raise FigureError(f"{path}:{number + 1}: line does not parse: {line}")
        clock, kind, count, low, high, mean, _ = row.groups()
        clocks.setdefault(clock, None)
        if kind == "all":
            clocks[clock] = (int(count), float(low), float(high), float(mean))
    else:
        raise FigureError(f"{path}: Late arrival table is cut short")
    if not clocks:
        raise FigureError(f"{path}: Late arrival table has no rows")
    missing = [clock for clock, figures in clocks.items() if figures is None]
    if missing:
        raise FigureError(f"{path}: no line of all sinks for {', '.join(missing)}")
    return clocks


def clock_insertion(arguments):
    corners = {}
    origins = set()
    for corner, log, spef in arguments.corner:
        progress(f"reading {log} and the header of {spef}")
        try:
            with open(spef, errors="replace") as stream:
                origins.add(views_origin(spef, [stream.readline()]))
        except OSError as error:
            raise FigureError(f"cannot read {spef}: {error.strerror}")
        corners[corner] = read_clock_log(log, corner)
    if sorted(corners) != sorted(CORNERS):
        raise FigureError(f"corners {', '.join(corners)} given, {', '.join(CORNERS)} needed")
    if len(origins) > 1:
        raise FigureError("the SPEFs are of different runs: " + ", ".join(f"{c} {r}" for c, r in sorted(origins)))

    # Same clocks and sinks at every corner
    first = corners[CORNERS[0]]
    for corner in CORNERS[1:]:
        if list(corners[corner]) != list(first):
            raise FigureError(f"clocks at {corner} differ from those at {CORNERS[0]}")
        for clock in first:
            if corners[corner][clock][0] != first[clock][0]:
                raise FigureError(f"{clock} has {corners[corner][clock][0]} sinks at {corner}, "
                                  f"{first[clock][0]} at {CORNERS[0]}")

    rows = []
    for clock, (count, _, _, _) in first.items():
        row = [f"``{clock}``", f"{count:,}"]
        for corner in CORNERS:
            _, low, high, mean = corners[corner][clock]
            row.append(f"{mean:.1f} ({low:.1f} to {high:.1f})")
        rows.append(row)
        progress(f"{clock}: {count} sinks, " + ", ".join(f"{corner} {cell}" for corner, cell in zip(CORNERS, row[2:])))
    body = list_table(["Clock", "Sinks"] + [f"{corner} (ps)" for corner in CORNERS], rows)
    write_figure(arguments.output, origins.pop(), "check_clock.tcl on the SS, TT and FF SPEF", body)


# Model comparison table

def views_compare(arguments):
    progress(f"reading {arguments.table}")
    lines = read_lines(arguments.table)
    origin = views_origin(arguments.table, lines)
    start = next((number for number, line in enumerate(lines) if line.startswith(".. list-table::")), None)
    if start is None:
        raise FigureError(f"{arguments.table}: no list-table")
    body = lines[start:]
    rows = sum(1 for line in body if line.startswith("   * - "))
    if rows < 2:
        raise FigureError(f"{arguments.table}: the table has no rows below its header")
    progress(f"{rows - 1} rows")
    source = f"the comparison {os.path.basename(arguments.table)}"
    write_figure(arguments.output, origin, source, body)


# Supply pins, pin tracks and IR drop

ORIENTATIONS = [("R0", False, False), ("MY", True, False), ("MX", False, True), ("R180", True, True)]

# Coordinates in half nanometres, so that pin centres stay whole
GRID = 2000


def on_grid(value):
    return round(value * GRID)


def from_grid(value):
    return f"{value / GRID:.4f}".rstrip("0").rstrip(".")


def read_tracks(path):
    lines = read_lines(path)
    tracks = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0] != "make_tracks":
            continue
        options = dict(zip(words[2::2], words[3::2]))
        try:
            grid = {axis: (on_grid(float(options[f"-{axis}_offset"])), on_grid(float(options[f"-{axis}_pitch"])))
                    for axis in ("x", "y")}
        except (KeyError, ValueError):
            raise FigureError(f"{path}:{number}: make_tracks does not parse: {line.strip()}")
        tracks.setdefault(words[1], []).append(grid)
    if not tracks:
        raise FigureError(f"{path}: no make_tracks command")
    return tracks


def layer_track(tracks, layer, axis, path):
    grids = tracks.get(layer)
    if not grids:
        raise FigureError(f"{path}: no tracks for {layer}")
    if len(grids) > 1:
        raise FigureError(f"{path}: {layer} has {len(grids)} track patterns, one is needed")
    return grids[0][axis]


def supply_rows(pins, width, height):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != ["M9"]:
            raise FigureError(f"supply pin {name} has shapes on {', '.join(layers) or 'no layer'}, only M9 is expected")
        boxes = sorted(tuple(on_grid(value) for value in box) for _, box in pin["shapes"])

        # Straps run north to south, all over one span
        straps = boxes
        spans = {(y1, y2) for _, y1, _, y2 in straps}
        if len(spans) != 1 or any(x2 - x1 >= y2 - y1 for x1, y1, x2, y2 in straps):
            raise FigureError(f"supply pin {name} is not a set of north-to-south straps over one span")
        widths = {x2 - x1 for x1, _, x2, _ in straps}
        if len(widths) != 1:
            raise FigureError(f"supply pin {name} has straps of {len(widths)} widths")
        strap_width = widths.pop()
        lefts = [x1 for x1, _, _, _ in straps]
        pitches = {right - left for left, right in zip(lefts, lefts[1:])}
        if len(pitches) > 1:
            raise FigureError(f"supply pin {name} has straps on {len(pitches)} pitches")
        pitch = pitches.pop() if pitches else 0
        mirrored = on_grid(width) - lefts[-1] - strap_width
        count = len(straps)
        series = f"+ {from_grid(pitch)} k, k = 0 to {count - 1}" if count > 1 else ""
        rows.append([f"``{name}``", str(count), from_grid(strap_width),
                     f"{from_grid(lefts[0])} {series}".strip(), f"{from_grid(mirrored)} {series}".strip()])
        progress(f"{name}: {count} straps on M9, {from_grid(strap_width)} um wide, "
                 f"left edges from {from_grid(lefts[0])} um, {from_grid(mirrored)} um mirrored")
    if not rows:
        raise FigureError("the abstract has no supply pin")
    return rows


def track_offsets(pins, width, height, tracks, tracks_path):
    # Position of each signal pin along its edge, and the track it must meet
    signal = []
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge, layer, position = pin_place(name, pin["shapes"], width, height)
        axis = "y" if edge in ("West", "East") else "x"
        signal.append((name, axis, on_grid(position), layer_track(tracks, layer, axis, tracks_path)))
    if not signal:
        raise FigureError("the abstract has no signal pin")

    # Offset of a mirrored copy's corner on each axis
    size = {"x": on_grid(width), "y": on_grid(height)}
    grids = {}
    for _, axis, _, grid in signal:
        grids.setdefault(axis, set()).add(grid)
    offsets = {}
    for axis, found in grids.items():
        if len(found) > 1:
            raise FigureError(f"the pins along {axis} stand on {len(found)} track patterns, one is needed")
        offset, pitch = found.pop()
        offsets[axis] = (pitch, (2 * offset - size[axis]) % pitch)

    # Every pin on a track in every orientation
    rows = []
    for orientation, mirror_x, mirror_y in ORIENTATIONS:
        corner = {axis: offsets[axis][1] if mirrored else 0
                  for axis, mirrored in (("x", mirror_x), ("y", mirror_y)) if axis in offsets}
        missed = []
        for name, axis, position, (offset, pitch) in signal:
            mirrored = mirror_x if axis == "x" else mirror_y
            placed = corner[axis] + (size[axis] - position if mirrored else position)
            if (placed - offset) % pitch:
                missed.append(name)
        if missed:
            raise FigureError(f"{len(missed)} pins off their tracks in {orientation}: {', '.join(missed[:10])}")
        rows.append([orientation] + [from_grid(corner.get(axis, 0)) for axis in ("x", "y")])
        progress(f"{orientation}: corner at x {from_grid(corner.get('x', 0))}, y {from_grid(corner.get('y', 0))}"
                 f" modulo the pitch, {len(signal)} pins on their tracks")
    pitches = {axis: from_grid(offsets[axis][0]) if axis in offsets else "" for axis in ("x", "y")}
    return rows, pitches, len(signal)


def file_digest(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 24), b""):
                digest.update(block)
    except OSError as error:
        raise FigureError(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


def ir_result(path, database, run):
    progress(f"reading {path}")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise FigureError(f"cannot read {path}: {error.strerror}; run make signoff first")
    except json.JSONDecodeError as error:
        raise FigureError(f"{path}: not a sign-off report: {error}")
    if report.get("early") or "ir" in report.get("not_run", []):
        raise FigureError(f"{path}: an early or partial run without the ir check; a whole run is needed")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise FigureError(f"{path}: no ir check")
    if check.get("status") not in ("pass", "fail", "open"):
        raise FigureError(f"{path}: the ir check gave {check.get('status')}, not a figure")

    # Sign-off must have read the database of the views
    progress(f"hashing {database}")
    if file_digest(database) not in report.get("inputs", {}).values():
        raise FigureError(f"{path}: the sign-off run did not read {database}")

    figures = check.get("figures", {})
    try:
        share = figures["ir_drop_pct"]["value"]
        volts = figures["ir_drop_mv"]["value"]
    except (KeyError, TypeError):
        raise FigureError(f"{path}: the ir check has no ir_drop_pct or ir_drop_mv figure")
    nets = sorted(item["name"].split("/", 1)[1] for item in check.get("items", []) if item["name"].startswith("drop/"))
    if not nets:
        raise FigureError(f"{path}: the ir check has no drop item")
    verdict = {"pass": "passed", "fail": "failed", "open": "failed, with a pending row,"}[check["status"]]
    progress(f"ir {check['status']}, worst drop {share:.2f}% ({volts:.1f} mV) on {', '.join(nets)}")
    return (f"Sign-off of run {run} {verdict} that limit, with a worst static drop of {share:.2f}% "
            f"({volts:.1f} mV) over {' and '.join(f'``{net}``' for net in nets)}.")


def integration_figures(arguments):
    progress(f"reading {arguments.lef}")
    lines = read_lines(arguments.lef)
    commit, run = views_origin(arguments.lef, lines)
    width, height, pins = read_abstract(arguments.lef)
    progress(f"reading {arguments.tracks}")
    tracks = read_tracks(arguments.tracks)

    supply = supply_rows(pins, width, height)
    corners, pitches, count = track_offsets(pins, width, height, tracks, arguments.tracks)
    drop = ir_result(arguments.report, arguments.database, run)

    # Parts that the notes include one by one
    origin = f"Run {run}, commit {commit}."
    body = [".. supply-start", "", origin, ""]
    body += list_table(["Net", "M9 pins", "Width (um)", "Left edges, R0 and MX (um)", "Left edges, MY and R180 (um)"], supply)
    body += [".. supply-end", "", ".. ir-start", "", drop, "", ".. ir-end", "", ".. tracks-start", "", origin, ""]
    body += list_table(["Orientation", f"x modulo {pitches['x']} um", f"y modulo {pitches['y']} um"], corners)
    body += [f"With these offsets every one of the {count} signal pins of the abstract stands on a track of its",
             "layer in each orientation.", "", ".. tracks-end"]

    text = [
        f".. Written by {GENERATOR}",
        f"   from the abstract {os.path.basename(arguments.lef)} and the sign-off report of commit {commit}, run {run}.",
        "   Edits here are lost at the next run.",
        "",
    ] + body
    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    with open(arguments.output + ".new", "w") as stream:
        stream.write("\n".join(text).rstrip() + "\n")
    os.replace(arguments.output + ".new", arguments.output)
    progress(f"wrote {arguments.output} (run {run}, commit {commit})")


def main():
    parser = argparse.ArgumentParser(description="Write the generated tables of the integration notes.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("pins", help="pin spans from the LEF abstract")
    command.add_argument("lef")
    command.add_argument("output")
    command.set_defaults(run=pin_spans)
    command = commands.add_parser("clocks", help="insertion delay from check_clock.tcl logs")
    command.add_argument("output")
    command.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "LOG", "SPEF"))
    command.set_defaults(run=clock_insertion)
    command = commands.add_parser("compare", help="model comparison from views-compare")
    command.add_argument("table")
    command.add_argument("output")
    command.set_defaults(run=views_compare)
    command = commands.add_parser("integration", help="supply pins, pin tracks and IR drop")
    command.add_argument("lef")
    command.add_argument("tracks", help="the platform's make_tracks.tcl")
    command.add_argument("report", help="report.json of a whole sign-off run")
    command.add_argument("database", help="the database that the views and the sign-off run read")
    command.add_argument("output")
    command.set_defaults(run=integration_figures)
    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except FigureError as error:
        print(f"doc_figures: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
