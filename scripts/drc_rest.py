#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

# shapes that touch a window and its halo are kept whole, as in the sign-off command's clips
HALO_UM = 1.0
DECK_TIMEOUT_S = 3600
# Rules whose reach passes the halo see shapes cut off at the clip's edge. With a smaller halo their
# markers are printed and counted, and not judged.
REACH_UM = {"ACTIVE.LUP.1": 30.0}
NUMBER_PAIR = re.compile(r"(-?[0-9.]+(?:e-?[0-9]+)?),(-?[0-9.]+(?:e-?[0-9]+)?)")
WINDOW_NAME = re.compile(r"^c(\d{2})r(\d{2})$")


class CheckError(Exception):
    pass


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def window_box(draws, name):
    match = WINDOW_NAME.match(name)
    if not match:
        raise CheckError(f"{name} is no window name")
    column, row = int(match.group(1)), int(match.group(2))
    if column >= draws["columns"] or row >= draws["rows"]:
        raise CheckError(f"{name} lies outside the die's {draws['columns']} x {draws['rows']} windows")
    left, bottom, right, top = draws["die"]
    width = (right - left) / draws["columns"]
    height = (top - bottom) / draws["rows"]
    return [left + column * width, bottom + row * height, left + (column + 1) * width, bottom + (row + 1) * height]


def write_clips(gds, boxes, out, halo):
    layout = kdb.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{gds}: {len(tops)} top cells")
    top = tops[0]
    for name, box in boxes.items():
        search = kdb.DBox(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        search = search.to_itype(layout.dbu)
        clip = kdb.Layout()
        clip.dbu = layout.dbu
        cell = clip.create_cell(top.name)
        shapes = 0
        for index in layout.layer_indexes():
            region = kdb.Region(top.begin_shapes_rec_touching(index, search))
            if not region.is_empty():
                cell.shapes(clip.layer(layout.get_info(index))).insert(region)
                shapes += region.count()
        if not shapes:
            raise CheckError(f"{name}: no shape in the window")
        clip.write(os.path.join(out, f"{name}.gds"))


def run_deck(deck, out, name):
    # the deck takes a relative report path from the clip's folder
    clip = os.path.abspath(os.path.join(out, f"{name}.gds"))
    report = os.path.abspath(os.path.join(out, f"{name}.lyrdb"))
    log = os.path.join(out, f"{name}.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={clip}", "-rd", f"report_file={report}"]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=DECK_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            return f"{name}: the deck ran past {DECK_TIMEOUT_S} s"
    if status != 0:
        return f"{name}: the deck ended with {status}, see {log}"
    if not os.path.isfile(report):
        return f"{name}: the deck wrote no marker database, see {log}"
    return None


def rule_name(name, description):
    # The flow's deck files one rule (M1.S.2) under a blank name, and some (LIG.LISD.S.7) under the name run
    # into their description, whose head repeats it.
    head = name.strip() or description.split(" : ")[0].strip()
    head = head.split(" : ")[0]
    half = len(head) // 2
    return head[:half] if len(head) % 2 == 0 and head[:half] == head[half:] else head


def read_markers(report, box):
    # markers whose place touches the window itself; those in the halo belong to the shapes cut off there
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"{report}: {error}")
    rules = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            rules[name] = rule_name(name, category.findtext("description") or "")
    inside = {}
    for item in root.iter("item"):
        rule = rules.get((item.findtext("category") or "").strip("'"), "")
        values = [value.text or "" for value in item.iter("value")]
        points = [(float(x), float(y)) for text in values for x, y in NUMBER_PAIR.findall(text)]
        if not rule or not points:
            raise CheckError(f"{report}: a marker without a rule or a place")
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        if max(xs) < box[0] or min(xs) > box[2] or max(ys) < box[1] or min(ys) > box[3]:
            continue
        inside.setdefault(rule, []).append((min(xs), min(ys), max(xs), max(ys)))
    return inside


def main():
    parser = argparse.ArgumentParser(description="the flow's DRC deck on the windows that no sign-off run drew")
    parser.add_argument("--drawn", required=True, help="the windows drawn, as scripts/drc_windows.py writes them")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--windows", help="these windows alone, by name (c05r09), drawn or not")
    parser.add_argument("--unjudged", metavar="FILE",
                        help="more rules that sign-off runs left unjudged, one a line, as drc_windows.py --rules writes")
    parser.add_argument("--halo", type=float, default=HALO_UM, help="um around each window, 1 by default")
    arguments = parser.parse_args()

    try:
        with open(arguments.drawn) as handle:
            draws = json.load(handle)
        for key in ("gds_sha256", "die", "columns", "rows", "drawn", "unjudged_rules"):
            if key not in draws:
                raise CheckError(f"{arguments.drawn}: no {key}")
        unjudged = set(draws["unjudged_rules"])
        if arguments.unjudged:
            with open(arguments.unjudged) as handle:
                unjudged |= {line.strip() for line in handle if line.strip() and not line.startswith("#")}
        if not os.path.isfile(arguments.deck):
            raise CheckError(f"{arguments.deck}: no deck")
        if arguments.windows is None and file_sha256(arguments.gds) != draws["gds_sha256"]:
            raise CheckError(f"{arguments.gds} is not the GDS that the runs drew from")
        if arguments.windows is None:
            names = [f"c{column:02d}r{row:02d}" for row in range(draws["rows"]) for column in range(draws["columns"])
                     if f"c{column:02d}r{row:02d}" not in draws["drawn"]]
        else:
            names = arguments.windows.split(",")
        boxes = {name: window_box(draws, name) for name in names}
        os.makedirs(arguments.out, exist_ok=True)
        print(f"drc_rest: {len(names)} windows, {len(draws['drawn'])} drawn by the sign-off runs")
        if boxes:
            write_clips(arguments.gds, boxes, arguments.out, arguments.halo)
    except (CheckError, OSError, ValueError) as error:
        print(f"drc_rest: FAIL, {error}")
        sys.exit(2)

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        errors = [error for error in pool.map(lambda name: run_deck(arguments.deck, arguments.out, name), names)
                  if error]
    if errors:
        for error in errors:
            print(f"drc_rest: {error}")
        print(f"drc_rest: FAIL, the deck did not finish on {len(errors)} of {len(names)} windows")
        sys.exit(2)

    counted = {}
    beyond = {}
    judged = []
    try:
        for name in names:
            markers = read_markers(os.path.join(arguments.out, f"{name}.lyrdb"), boxes[name])
            for rule, places in sorted(markers.items()):
                if rule in unjudged:
                    counted[rule] = counted.get(rule, 0) + len(places)
                elif REACH_UM.get(rule, 0) > arguments.halo:
                    beyond[rule] = beyond.get(rule, 0) + len(places)
                else:
                    judged.extend((name, rule, place) for place in places)
    except CheckError as error:
        print(f"drc_rest: FAIL, {error}")
        sys.exit(2)

    for rule, count in sorted(counted.items()):
        print(f"not judged: {rule} {count}")
    for rule, count in sorted(beyond.items()):
        print(f"beyond the halo, not judged: {rule} {count} (reach {REACH_UM[rule]:g} um, halo {arguments.halo:g} um)")
    for name, rule, place in judged:
        print(f"judged: {name} {rule} at ({place[0]:.3f}, {place[1]:.3f}) to ({place[2]:.3f}, {place[3]:.3f}) um")
    summary = (f"{len(names)} windows, {sum(counted.values())} markers in {len(counted)} rules that the sign-off "
               f"runs did not judge")
    if judged:
        rules = sorted({rule for _, rule, _ in judged})
        print(f"drc_rest: FAIL, {len(judged)} markers in {', '.join(rules)}; {summary}")
        sys.exit(1)
    print(f"drc_rest: PASS, {summary}, no other marker")


if __name__ == "__main__":
    main()
