#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

import klayout.db as kdb

VERDICTS = ("PASS", "OPEN", "PARTIAL", "FAIL")
SAMPLE_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
VERDICT_LINE = re.compile(r"^SIGNOFF ([A-Z]+) ")
WINDOW_FILE = re.compile(r"^window(\d+)\.gds$")
WINDOW_UM = 10.0
# via layers V1 to V8 of the kit's layer map
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)
# how far a clip's vias may reach past its window, shapes that touch it being kept whole
WINDOW_REACH_UM = 1.0


class RecordError(Exception):
    pass


def window_name(column, row):
    return f"c{column:02d}r{row:02d}"


def clip_place(path):
    # A clip holds every shape that touches its window, whole and in place, and the die's boundary. The
    # window is the grid cell that holds the middle of the clip's vias, which are small and lie everywhere.
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RecordError(f"{path}: {len(tops)} top cells")
    die = tops[0].dbbox()
    vias = kdb.Box()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in VIA_LAYERS and layout.get_info(index).datatype == 0:
            vias += kdb.Region(tops[0].begin_shapes_rec(index)).bbox()
    if vias.empty():
        raise RecordError(f"{path}: no via")
    vias = vias.to_dtype(layout.dbu)
    return [die.left, die.bottom, die.right, die.top], [vias.left, vias.bottom, vias.right, vias.top]


def die_grid(die, windows):
    columns = math.ceil((die[2] - die[0]) / WINDOW_UM - 1e-9)
    rows = math.ceil((die[3] - die[1]) / WINDOW_UM - 1e-9)
    if columns * rows != windows:
        raise RecordError(f"a die of {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um gives {columns} x {rows} "
                          f"windows of {WINDOW_UM:g} um, not the {windows} of the note")
    return columns, rows, (die[2] - die[0]) / columns, (die[3] - die[1]) / rows


def window_of(path, die, vias, grid):
    columns, rows, width, height = grid
    column = int(((vias[0] + vias[2]) / 2 - die[0]) // width)
    row = int(((vias[1] + vias[3]) / 2 - die[1]) // height)
    box = [die[0] + column * width, die[1] + row * height, die[0] + (column + 1) * width,
           die[1] + (row + 1) * height]
    if not (0 <= column < columns and 0 <= row < rows) or vias[0] < box[0] - WINDOW_REACH_UM or \
            vias[1] < box[1] - WINDOW_REACH_UM or vias[2] > box[2] + WINDOW_REACH_UM or \
            vias[3] > box[3] + WINDOW_REACH_UM:
        raise RecordError(f"{path}: vias over ({vias[0]:.3f}, {vias[1]:.3f}) to ({vias[2]:.3f}, {vias[3]:.3f}) um "
                          f"lie in no one window")
    return window_name(column, row)


def window_cells(def_path, grid, die):
    # standard cells of each window by their origin, from the layout's DEF
    columns, rows, width, height = grid
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nCOMPONENTS ")
    end = text.find("END COMPONENTS", start)
    if not units or start < 0 or end < 0:
        raise RecordError(f"{def_path}: no units or no components")
    cells = {}
    for master, x, y in re.findall(r"^\s*- \S+ (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                   text[start:end], re.M | re.S):
        if master.startswith(("TAPCELL", "FILLER", "DECAP")) or "fakeram" in master:
            continue
        column = int((int(x) / int(units.group(1)) - die[0]) // width)
        row = int((int(y) / int(units.group(1)) - die[1]) // height)
        name = window_name(min(column, columns - 1), min(row, rows - 1))
        cells[name] = cells.get(name, 0) + 1
    return cells


def clip_places(drc_folder, numbers, cache_path):
    # places are kept beside the run and taken again only while each clip keeps its size and date
    try:
        with open(cache_path) as handle:
            cache = json.load(handle)
    except (OSError, ValueError):
        cache = {}
    places = []
    fresh = {}
    for number in numbers:
        path = os.path.join(drc_folder, f"window{number}.gds")
        status = os.stat(path)
        stamp = [status.st_size, status.st_mtime_ns]
        kept = cache.get(str(number))
        if kept and kept[:2] == stamp and len(kept) == 4:
            fresh[str(number)] = kept
        else:
            fresh[str(number)] = stamp + list(clip_place(path))
        places.append((path, fresh[str(number)][2], fresh[str(number)][3]))
    if fresh != cache:
        with open(cache_path + ".next", "w") as handle:
            json.dump(fresh, handle)
        os.replace(cache_path + ".next", cache_path)
    return places


def read_run(folder, log):
    if not os.path.isfile(log):
        raise RecordError(f"{log}: no log")
    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    verdicts = [VERDICT_LINE.match(line) for line in lines]
    verdicts = [match.group(1) for match in verdicts if match]
    if not verdicts or verdicts[-1] not in VERDICTS:
        raise RecordError(f"{log}: the run ended in no verdict")

    report_path = os.path.join(folder, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise RecordError(f"{report_path}: {error}")
    if report.get("verdict") != verdicts[-1]:
        raise RecordError(f"{report_path}: verdict {report.get('verdict')} against {verdicts[-1]} in the log")
    drc = report.get("checks", {}).get("drc")
    if not isinstance(drc, dict) or drc.get("status") not in ("pass", "fail"):
        raise RecordError(f"{report_path}: the drc check did not end in pass or fail")

    samples = [SAMPLE_NOTE.search(note) for note in drc.get("notes", [])]
    samples = [match for match in samples if match]
    if len(samples) != 1:
        raise RecordError(f"{report_path}: no note of the windows drawn")
    drawn, die = int(samples[0].group(1)), int(samples[0].group(2))

    drc_folder = os.path.join(folder, "drc")
    numbers = sorted(int(WINDOW_FILE.match(name).group(1))
                     for name in os.listdir(drc_folder) if WINDOW_FILE.match(name))
    if numbers != list(range(drawn)):
        raise RecordError(f"{drc_folder}: {len(numbers)} window clips for {drawn} windows drawn")
    for number in numbers:
        if not os.path.isfile(os.path.join(drc_folder, f"window{number}.lyrdb")):
            raise RecordError(f"{drc_folder}: window {number} has no marker database")
    places = clip_places(drc_folder, numbers, folder + ".places")
    dies = {tuple(die) for _, die, _ in places}
    if len(dies) != 1:
        raise RecordError(f"{drc_folder}: the clips give {len(dies)} different dies")
    die_box = list(dies.pop())
    grid = die_grid(die_box, die)
    windows = [window_of(path, die_box, vias, grid) for path, _, vias in places]

    judged = {}
    failed = []
    for item in drc.get("items", []):
        if item.get("status") == "pass":
            continue
        if item.get("name", "").startswith("rule/"):
            judged[item["name"][5:]] = []
        else:
            failed.append(f"{item.get('name')}: {item.get('text')}")
    if drc["status"] == "fail" and not judged and not failed:
        raise RecordError(f"{report_path}: the drc check failed on no item")
    violations_figure = drc.get("figures", {}).get("drc_violations", {}).get("value")
    if not isinstance(violations_figure, int):
        raise RecordError(f"{report_path}: no drc_violations figure")
    if violations_figure and not judged:
        raise RecordError(f"{report_path}: {violations_figure} violations and no rule item")

    # every rule with markers that the check did not judge
    unjudged = set()
    violations = os.path.join(drc_folder, "violations.txt")
    try:
        with open(violations) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 5:
                    raise RecordError(f"{violations}: line {number} is not a rule and a box")
                if fields[0] in judged:
                    judged[fields[0]].append(tuple(float(value) for value in fields[1:5]))
                else:
                    unjudged.add(fields[0])
    except (OSError, ValueError) as error:
        raise RecordError(f"{violations}: {error}")
    for rule, boxes in judged.items():
        if not boxes:
            raise RecordError(f"{violations}: no place for the judged rule {rule}")

    gds = [value for name, value in report.get("inputs", {}).items() if name.endswith(".gds")]
    if len(gds) != 1:
        raise RecordError(f"{report_path}: no hash of the GDS among the inputs")
    return {"verdict": verdicts[-1], "status": drc["status"], "seconds": drc.get("seconds"), "drawn": drawn,
            "die": die, "die_box": die_box, "grid": grid, "windows": windows, "judged": judged,
            "unjudged": unjudged, "failed": failed, "gds": gds[0]}


def main():
    parser = argparse.ArgumentParser(description="windows of the die drawn by runs of the sign-off DRC check")
    parser.add_argument("folder", nargs="?", help="holds seed_N/ (the run's --out) and seed_N.log for each seed")
    parser.add_argument("--run", nargs=2, metavar=("FOLDER", "LOG"), help="one run, its --out and its log")
    parser.add_argument("--covered", action="store_true",
                        help="print nothing; exit 0 once every window is drawn, 3 before, 2 on a broken record")
    parser.add_argument("--drawn", metavar="JSON", help="write the windows drawn and the rules not judged")
    parser.add_argument("--rules", metavar="FILE", help="write the rules that the runs that passed did not judge")
    parser.add_argument("--def", dest="def_path", metavar="DEF",
                        help="the layout's DEF, to give the draws by the windows' standard cells")
    arguments = parser.parse_args()
    if (arguments.folder is None) == (arguments.run is None):
        parser.error("give either a folder of seeds or --run")

    runs = {}
    try:
        if arguments.run:
            labels = ["run"]
            locations = {"run": tuple(arguments.run)}
        else:
            labels = sorted((int(name[5:]) for name in os.listdir(arguments.folder)
                             if re.fullmatch(r"seed_\d+", name)
                             and os.path.isdir(os.path.join(arguments.folder, name))))
            locations = {seed: (os.path.join(arguments.folder, f"seed_{seed}"),
                                os.path.join(arguments.folder, f"seed_{seed}.log")) for seed in labels}
        if not labels:
            raise RecordError(f"{arguments.folder}: no run")
        for label in labels:
            runs[label] = read_run(*locations[label])
        if len({run["gds"] for run in runs.values()}) != 1:
            raise RecordError("the runs read different GDS files")
        if len({(run["die"], tuple(run["die_box"])) for run in runs.values()}) != 1:
            raise RecordError("the runs give different dies or window counts")
    except (RecordError, OSError) as error:
        if not arguments.covered:
            print(f"drc_windows: FAIL, {error}")
        sys.exit(2)

    first = runs[labels[0]]
    die = first["die"]
    columns, rows_count, width, height = first["grid"]
    seen = {}
    rows = []
    for label in labels:
        run = runs[label]
        new = set(run["windows"]) - set(seen)
        for window in run["windows"]:
            seen.setdefault(window, []).append(label)
        rows.append((label, run, len(set(run["windows"])), len(new), len(seen)))
    judged = sum(len(boxes) for run in runs.values() for boxes in run["judged"].values())
    if arguments.covered:
        sys.exit(0 if len(seen) >= die else 3)

    unjudged = set.union(*(run["unjudged"] for run in runs.values() if run["status"] == "pass"), set())
    if arguments.rules:
        with open(arguments.rules + ".next", "w") as handle:
            handle.write(f"# generated by scripts/drc_windows.py --rules from {len(labels)} sign-off runs of the drc "
                         f"check on GDS sha256 {first['gds'][:16]}; do not edit\n")
            handle.write("".join(f"{rule}\n" for rule in sorted(unjudged)))
        os.replace(arguments.rules + ".next", arguments.rules)
    if arguments.drawn:
        with open(arguments.drawn + ".next", "w") as handle:
            json.dump({"gds_sha256": first["gds"], "die": first["die_box"], "columns": columns, "rows": rows_count,
                       "drawn": {window: seen[window] for window in sorted(seen)},
                       "unjudged_rules": sorted(unjudged)}, handle, indent=1)
        os.replace(arguments.drawn + ".next", arguments.drawn)

    print(f"drc_windows: GDS sha256 {first['gds'][:16]}, {die} windows of {width:.3f} x {height:.3f} um "
          f"({columns} columns, {rows_count} rows)")
    print(f"{'seed':>5} {'drawn':>6} {'new':>5} {'union':>6} {'seconds':>8}  judged markers")
    for label, run, drawn, new, union in rows:
        markers = ", ".join(f"{rule} {len(boxes)}" for rule, boxes in sorted(run["judged"].items())) or "none"
        print(f"{label:>5} {drawn:>6} {new:>5} {union:>6} {run['seconds']:>8.0f}  {markers}")
        if drawn != run["drawn"]:
            print(f"      note: {run['drawn']} windows drawn, {drawn} of them distinct")
    for label, run, *_ in rows:
        for rule, boxes in sorted(run["judged"].items()):
            for box in boxes:
                print(f"seed {label}: {rule} at ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um")
    for label, run, *_ in rows:
        for item in run["failed"]:
            print(f"seed {label}: failed {item}")

    print("draws by window, row 0 at the south edge")
    for row in range(rows_count - 1, -1, -1):
        print(f"  r{row:02d} " + " ".join(f"{len(seen.get(window_name(column, row), [])):2d}"
                                          for column in range(columns)))
    never = [window_name(column, row) for row in range(rows_count) for column in range(columns)
             if window_name(column, row) not in seen]
    if never:
        print(f"never drawn: {' '.join(never)}")
    if arguments.def_path:
        try:
            cells = window_cells(arguments.def_path, first["grid"], first["die_box"])
        except (RecordError, OSError) as error:
            print(f"drc_windows: FAIL, {error}")
            sys.exit(2)
        print("draws by the window's standard cells")
        bands = ((0, 0), (1, 49), (50, 99), (100, 199), (200, 299), (300, 10 ** 6))
        for low, high in bands:
            names = [window_name(column, row) for row in range(rows_count) for column in range(columns)
                     if low <= cells.get(window_name(column, row), 0) <= high]
            if names:
                draws = [len(seen.get(name, [])) for name in names]
                label = f"{low}" if low == high else (f"{low} and more" if high >= 10 ** 6 else f"{low} to {high}")
                print(f"  {label:>12} cells: {len(names):3d} windows, {sum(draws) / len(names):5.2f} draws a window, "
                      f"{draws.count(0):3d} never drawn")

    count = f"{len(labels)} run{'s' if len(labels) != 1 else ''}"
    if judged or any(run["failed"] for run in runs.values()):
        print(f"drc_windows: FAIL, {judged} judged markers, {len(seen)} of {die} windows drawn in {count}")
        sys.exit(1)
    if len(seen) < die:
        print(f"drc_windows: FAIL, {len(seen)} of {die} windows drawn in {count}, {die - len(seen)} never")
        sys.exit(1)
    print(f"drc_windows: PASS, {len(seen)} of {die} windows drawn in {count}, no judged marker")


if __name__ == "__main__":
    main()
