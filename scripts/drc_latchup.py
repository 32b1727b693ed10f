#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
import time

import numpy
import klayout.db as kdb
import klayout.rdb as rdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_windows import WINDOW_UM, window_name  # noqa: E402

RULE = "ACTIVE.LUP.1"
REACH_UM = 30.0
TIMEOUT_S = 3600
LAYERS = {"nwell": (1, 0), "gate": (7, 0), "active": (11, 0), "nselect": (12, 0), "pselect": (13, 0)}
DIE_LAYER = (235, 0)
WINDOW_NAME = re.compile(r"^c(\d{2})r(\d{2})$")
# The deck's form sizes by 1 um and merges before it sizes by the rest. Square sizing of rectilinear shapes
# adds up, so the union is the deck's own, and the merge no longer meets every device's 60 um square at once.
FIRST_STEP_UM = 1.0
# sides of the polygon that stands for the reach circle in --cross-check; its sides lie up to 9 nm inside it
CIRCLE_SIDES = 128
CHUNK = 4096
FORMS = ("deck", "distance")


class CheckError(Exception):
    pass


def die_grid(die):
    columns = math.ceil((die[2] - die[0]) / WINDOW_UM - 1e-9)
    rows = math.ceil((die[3] - die[1]) / WINDOW_UM - 1e-9)
    return columns, rows, (die[2] - die[0]) / columns, (die[3] - die[1]) / rows


def window_at(die, grid, x, y):
    columns, rows, width, height = grid
    column = min(max(int((x - die[0]) // width), 0), columns - 1)
    row = min(max(int((y - die[1]) // height), 0), rows - 1)
    return window_name(column, row)


def window_box(die, grid, name):
    match = WINDOW_NAME.match(name)
    if not match:
        raise CheckError(f"{name} is no window name")
    column, row = int(match.group(1)), int(match.group(2))
    columns, rows, width, height = grid
    if column >= columns or row >= rows:
        raise CheckError(f"{name} lies outside the die's {columns} x {rows} windows")
    return [die[0] + column * width, die[1] + row * height, die[0] + (column + 1) * width, die[1] + (row + 1) * height]


def read_layers(gds, window, halo):
    if not os.path.isfile(gds):
        raise CheckError(f"{gds}: no such file")
    layout = kdb.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{gds}: {len(tops)} top cells")
    top = tops[0]
    die_index = layout.find_layer(*DIE_LAYER)
    die = top.dbbox() if die_index is None else top.dbbox_per_layer(die_index)
    if die.empty():
        raise CheckError(f"{gds}: no die")
    die = [die.left, die.bottom, die.right, die.top]
    search = None
    if window:
        box = window_box(die, die_grid(die), window)
        search = kdb.DBox(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo).to_itype(layout.dbu)

    regions = {}
    for name, (number, datatype) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            raise CheckError(f"{gds}: no layer {number}/{datatype} ({name})")
        shapes = top.begin_shapes_rec(index) if search is None else top.begin_shapes_rec_touching(index, search)
        regions[name] = kdb.Region(shapes)
        if regions[name].is_empty():
            raise CheckError(f"{gds}: layer {number}/{datatype} ({name}) holds no shape")
    return layout, top, die, regions


def write_clip(layout, top, regions, path):
    # the rule's layers and the die's outline, so that the deck and this script read the same shapes
    clip = kdb.Layout()
    clip.dbu = layout.dbu
    cell = clip.create_cell(top.name)
    for name, (number, datatype) in LAYERS.items():
        cell.shapes(clip.layer(number, datatype)).insert(regions[name])
    die_index = layout.find_layer(*DIE_LAYER)
    if die_index is not None:
        cell.shapes(clip.layer(*DIE_LAYER)).insert(kdb.Region(top.begin_shapes_rec(die_index)))
    clip.write(path)


def derive(regions):
    device = regions["active"].interacting(regions["gate"])
    return {
        "nmos": device & regions["nselect"],
        "pmos": device & regions["pselect"],
        "ptap": regions["active"] & (regions["pselect"] - regions["nwell"]),
        "ntap": regions["active"] & regions["nselect"] & regions["nwell"],
    }


def deck_form(devices, taps, reach, first_step):
    for polygon in devices.each():
        if not polygon.is_rectilinear():
            raise CheckError(f"device active at {polygon.bbox()} is not rectilinear, and the staged sizing needs it")
    clusters = devices.sized(first_step)
    clusters.merge()
    clusters = clusters.sized(reach - first_step)
    clusters.merge()
    return clusters.not_interacting(taps).sized(-reach)


def boxes_of(region, group=None):
    # one row per box (owner, group, left, bottom, right, top), non-box polygons cut into trapezoids
    polygons = []
    rows = []
    for polygon in region.each():
        owner = len(polygons)
        polygons.append(polygon)
        if group is None:
            properties = polygon.properties()
            if "well" not in properties:
                raise CheckError(f"shape at {polygon.bbox()} has no well")
            label = properties["well"]
        else:
            label = group
        pieces = [polygon.bbox()] if polygon.is_box() else [piece.bbox() for piece in polygon.decompose_trapezoids()]
        rows.extend((owner, label, box.left, box.bottom, box.right, box.top) for box in pieces)
    return polygons, numpy.array(rows, dtype=numpy.int64).reshape(-1, 6)


def gaps(boxes, taps):
    gap_x = numpy.maximum(0, numpy.maximum(taps[None, :, 2] - boxes[:, None, 4], boxes[:, None, 2] - taps[None, :, 4]))
    gap_y = numpy.maximum(0, numpy.maximum(taps[None, :, 3] - boxes[:, None, 5], boxes[:, None, 3] - taps[None, :, 5]))
    return gap_x * gap_x + gap_y * gap_y


def nearest_in(boxes, rows, taps, candidates, best, nearest):
    for first in range(0, len(rows), CHUNK):
        chunk = rows[first:first + CHUNK]
        squared = gaps(boxes[chunk], taps[candidates])
        pick = numpy.argmin(squared, axis=1)
        best[chunk] = squared[numpy.arange(len(chunk)), pick]
        nearest[chunk] = candidates[pick]


def nearest_taps(devices, taps, count, reach):
    # Squared distance from each device to the nearest tap of its own group, and that tap's row. Taps are
    # looked up in buckets first, and the devices that they leave beyond the reach against every tap.
    unset = numpy.iinfo(numpy.int64).max
    best = numpy.full(len(devices), unset, dtype=numpy.int64)
    nearest = numpy.full(len(devices), -1, dtype=numpy.int64)
    if len(devices) and len(taps):
        span = max(int(numpy.max(devices[:, 4:6] - devices[:, 2:4])), int(numpy.max(taps[:, 4:6] - taps[:, 2:4])))
        bucket = reach + 2 * span

        def keys(boxes):
            return numpy.stack([boxes[:, 1], ((boxes[:, 2] + boxes[:, 4]) // 2) // bucket,
                                ((boxes[:, 3] + boxes[:, 5]) // 2) // bucket], axis=1)

        tap_buckets = {}
        for index, key in enumerate(map(tuple, keys(taps))):
            tap_buckets.setdefault(key, []).append(index)
        unique, inverse = numpy.unique(keys(devices), axis=0, return_inverse=True)
        inverse = inverse.ravel()
        order = numpy.argsort(inverse, kind="stable")
        starts = numpy.searchsorted(inverse[order], numpy.arange(len(unique) + 1))
        for number, (group, column, row) in enumerate(unique):
            candidates = [index for step_x in (-1, 0, 1) for step_y in (-1, 0, 1)
                          for index in tap_buckets.get((group, column + step_x, row + step_y), ())]
            if candidates:
                nearest_in(devices, order[starts[number]:starts[number + 1]], taps,
                           numpy.array(candidates, dtype=numpy.int64), best, nearest)

        for group in numpy.unique(devices[best > reach * reach, 1]):
            rows = numpy.nonzero((best > reach * reach) & (devices[:, 1] == group))[0]
            candidates = numpy.nonzero(taps[:, 1] == group)[0]
            if len(candidates):
                nearest_in(devices, rows, taps, candidates, best, nearest)

    owners = devices[:, 0]
    device_best = numpy.full(count, unset, dtype=numpy.int64)
    device_nearest = numpy.full(count, -1, dtype=numpy.int64)
    numpy.minimum.at(device_best, owners, best)
    winners = best == device_best[owners]
    device_nearest[owners[winners]] = nearest[winners]
    return device_best, device_nearest


def distance_form(derived, nwell, reach):
    # the substrate is one, every well its own
    wells = kdb.Region()
    wells.enable_properties()
    for number, polygon in enumerate(nwell.merged().each(), 1):
        wells.insert(kdb.PolygonWithProperties(polygon, {"well": number}))

    nmos, nmos_boxes = boxes_of(derived["nmos"], 0)
    _, ptap_boxes = boxes_of(derived["ptap"], 0)
    pmos, pmos_boxes = boxes_of(wells.and_(derived["pmos"], kdb.Region.NoPropertyConstraint))
    _, ntap_boxes = boxes_of(wells.and_(derived["ntap"], kdb.Region.NoPropertyConstraint))
    outside = derived["pmos"] - nwell

    results = []
    for kind, polygons, device_boxes, tap_boxes in (("nmos", nmos, nmos_boxes, ptap_boxes),
                                                    ("pmos", pmos, pmos_boxes, ntap_boxes)):
        squared, nearest = nearest_taps(device_boxes, tap_boxes, len(polygons), reach)
        results.append((kind, polygons, squared, nearest, tap_boxes))
    return results, outside, wells.count()


def circle_reach(taps, reach):
    points = [kdb.Point(round(reach * math.cos(2 * math.pi * step / CIRCLE_SIDES)),
                        round(reach * math.sin(2 * math.pi * step / CIRCLE_SIDES))) for step in range(CIRCLE_SIDES)]
    return taps.minkowski_sum(kdb.Polygon(points))


def cross_check(derived, nwell, reach, distance_results, dbu):
    # the distance form again, from taps summed with a polygon of the reach circle
    missed = {"nmos": derived["nmos"].not_interacting(circle_reach(derived["ptap"], reach))}
    wells_reach = kdb.Region()
    for polygon in nwell.merged().each():
        well = kdb.Region(polygon)
        taps = derived["ntap"].interacting(well)
        if not taps.is_empty():
            wells_reach += circle_reach(taps, reach) & well
    missed["pmos"] = (derived["pmos"] & nwell).not_interacting(wells_reach)

    inner = (reach * math.cos(math.pi / CIRCLE_SIDES)) ** 2
    differences = []
    for kind, polygons, squared, _, _ in distance_results:
        circle = {(box.left, box.bottom, box.right, box.top) for box in (p.bbox() for p in missed[kind].each())}
        for polygon, value in zip(polygons, squared):
            box = polygon.bbox()
            flagged = (box.left, box.bottom, box.right, box.top) in circle
            if flagged != (value > reach * reach) and not (flagged and inner < value <= reach * reach):
                differences.append(f"{kind} at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) um, "
                                   f"nearest tap {math.sqrt(value) * dbu:.3f} um")
    return differences, {kind: region.count() for kind, region in missed.items()}


def run(arguments):
    start = time.time()
    layout, top, die, regions = read_layers(arguments.gds, arguments.window, arguments.halo)
    dbu = layout.dbu
    if arguments.write_clip:
        write_clip(layout, top, regions, arguments.write_clip)
    reach = round(arguments.reach / dbu)
    grid = die_grid(die)

    derived = derive(regions)
    for name in ("nmos", "pmos"):
        if derived[name].is_empty():
            raise CheckError(f"{arguments.gds}: no {name} active")

    markers = []

    def add(form, kind, polygon, nearest):
        box = polygon.bbox().to_dtype(dbu)
        center = box.center()
        windows = sorted({window_at(die, grid, x, y) for x in (box.left, box.right) for y in (box.bottom, box.top)})
        markers.append({"form": form, "kind": kind, "window": window_at(die, grid, center.x, center.y),
                        "windows": windows, "box": [box.left, box.bottom, box.right, box.top],
                        "nearest_um": nearest, "polygon": str(polygon.to_dtype(dbu))})

    first_step = round(FIRST_STEP_UM / dbu)
    for kind, taps in (("nmos", "ptap"), ("pmos", "ntap")):
        for polygon in deck_form(derived[kind], derived[taps], reach, first_step).each():
            add("deck", kind, polygon, None)

    results, outside, wells = distance_form(derived, regions["nwell"], reach)
    farthest = {}
    for kind, polygons, squared, nearest, tap_boxes in results:
        distances = numpy.sqrt(squared.astype(numpy.float64)) * dbu
        for index in numpy.nonzero(squared > reach * reach)[0]:
            add("distance", kind, polygons[index], None if nearest[index] < 0 else round(float(distances[index]), 4))
        reached = numpy.nonzero(squared <= reach * reach)[0]
        if len(reached):
            worst = reached[numpy.argmax(squared[reached])]
            box = polygons[worst].bbox().to_dtype(dbu)
            tap = tap_boxes[nearest[worst]][2:6] * dbu
            farthest[kind] = {"distance_um": round(float(distances[worst]), 4),
                              "device": [box.left, box.bottom, box.right, box.top],
                              "tap": [float(value) for value in tap],
                              "window": window_at(die, grid, box.center().x, box.center().y)}
    for polygon in outside.each():
        add("distance", "pmos outside every well", polygon, None)

    result = {"gds": arguments.gds, "dbu": dbu, "die": die, "reach_um": arguments.reach, "wells": wells,
              "counts": {name: region.count() for name, region in derived.items()},
              "farthest": farthest, "markers": markers}
    if arguments.cross_check:
        differences, missed = cross_check(derived, regions["nwell"], reach, results, dbu)
        result["cross_check"] = {"differences": differences, "missed": missed}
    result["seconds"] = round(time.time() - start, 1)
    return result


def write_reports(result, out):
    database = rdb.ReportDatabase(RULE)
    database.top_cell_name = "top"
    cell = database.create_cell("top")
    categories = {}
    for form in FORMS:
        categories[form] = database.create_category(f"{RULE} {form}")
    for marker in result["markers"]:
        item = database.create_item(cell.rdb_id(), categories[marker["form"]].rdb_id())
        item.add_value(kdb.DPolygon.from_s(marker["polygon"]))
        item.add_value(f"{marker['kind']} in {marker['window']}")
    database.save(os.path.join(out, "latchup.lyrdb"))

    with open(os.path.join(out, "markers.txt"), "w") as handle:
        handle.write(f"# {RULE} on {result['gds']}, reach {result['reach_um']:g} um, written by scripts/drc_latchup.py\n")
        for marker in result["markers"]:
            nearest = "none" if marker["nearest_um"] is None else f"{marker['nearest_um']:.3f}"
            handle.write(f"{marker['form']} {marker['kind'].replace(' ', '_')} {marker['window']} "
                         + " ".join(f"{value:.4f}" for value in marker["box"]) + f" {nearest}\n")


def compare_deck(result, report):
    # markers as point sets, since the deck's hierarchy may cut one marker into pieces
    database = rdb.ReportDatabase("")
    database.load(report)
    categories = {category.rdb_id() for category in database.each_category() if category.name() == RULE}
    dbu = result["dbu"]
    theirs = kdb.Region()
    items = 0
    for item in database.each_item():
        if item.category_id() not in categories:
            continue
        items += 1
        polygons = [value.polygon() for value in item.each_value() if value.is_polygon()]
        if not polygons:
            raise CheckError(f"{report}: an {RULE} marker without a polygon")
        for polygon in polygons:
            theirs.insert(polygon.to_itype(dbu))
    ours = kdb.Region()
    for marker in result["markers"]:
        if marker["form"] == "deck":
            ours.insert(kdb.DPolygon.from_s(marker["polygon"]).to_itype(dbu))
    return items, theirs.area() * dbu * dbu, ours.area() * dbu * dbu, (ours ^ theirs).area() * dbu * dbu


def main():
    parser = argparse.ArgumentParser(description=f"{RULE} over the whole die")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reach", type=float, default=REACH_UM, help="um, 30 by default")
    parser.add_argument("--timeout", type=float, default=TIMEOUT_S, help="s, 3600 by default")
    parser.add_argument("--window", help="shapes that touch this window (c05r09) and its halo alone")
    parser.add_argument("--halo", type=float, default=0.0, help="um around --window")
    parser.add_argument("--write-clip", metavar="GDS", help="write the layers read, for the deck to run on")
    parser.add_argument("--deck-report", metavar="LYRDB",
                        help="the deck's marker database on the same GDS, to compare with the deck's form")
    parser.add_argument("--cross-check", action="store_true",
                        help="work out the distance form again with Region operations (some minutes)")
    parser.add_argument("--worker", action="store_true", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    result_path = os.path.join(arguments.out, "result.json")
    if arguments.worker:
        try:
            result = run(arguments)
        except (CheckError, OSError, RuntimeError) as error:
            print(error)
            sys.exit(2)
        with open(result_path + ".next", "w") as handle:
            json.dump(result, handle)
        os.replace(result_path + ".next", result_path)
        return

    # The work runs in a child process, so that a crash or a time-out inside KLayout ends in a verdict.
    start = time.time()
    try:
        os.makedirs(arguments.out, exist_ok=True)
        if not os.path.isfile(arguments.gds):
            raise CheckError(f"{arguments.gds}: no such file")
        if arguments.deck_report and not os.path.isfile(arguments.deck_report):
            raise CheckError(f"{arguments.deck_report}: no such file")
        if os.path.exists(result_path):
            os.remove(result_path)
        log_path = os.path.join(arguments.out, "worker.log")
        with open(log_path, "w") as log:
            try:
                status = subprocess.run([sys.executable, os.path.abspath(__file__), "--worker"] + sys.argv[1:],
                                        stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
            except subprocess.TimeoutExpired:
                raise CheckError(f"ran past {arguments.timeout:g} s")
        if status != 0:
            with open(log_path) as log:
                lines = [line.strip() for line in log if line.strip()]
            reason = lines[-1] if lines else "no message"
            raise CheckError(f"the check ended with {status} ({reason}), see {log_path}")
        if not os.path.isfile(result_path):
            raise CheckError(f"the check wrote no {result_path}")
        with open(result_path) as handle:
            result = json.load(handle)
        write_reports(result, arguments.out)
    except (CheckError, OSError, ValueError) as error:
        print(f"drc_latchup: FAIL, {error}, {time.time() - start:.0f} s")
        sys.exit(2)

    counts = result["counts"]
    print(f"drc_latchup: {arguments.gds}, die {result['die'][2] - result['die'][0]:.3f} x "
          f"{result['die'][3] - result['die'][1]:.3f} um, reach {result['reach_um']:g} um")
    print(f"devices: {counts['nmos']} nmos, {counts['pmos']} pmos; taps: {counts['ptap']} substrate, "
          f"{counts['ntap']} well, in {result['wells']} wells")
    for kind, worst in sorted(result["farthest"].items()):
        device = worst["device"]
        print(f"farthest {kind} from a tap of its {'substrate' if kind == 'nmos' else 'well'}: "
              f"{worst['distance_um']:.3f} um, at ({device[0]:.3f}, {device[1]:.3f}) um in {worst['window']}")
    windows = {}
    for marker in result["markers"]:
        key = (marker["form"], marker["window"])
        windows[key] = windows.get(key, 0) + 1
    for (form, window), count in sorted(windows.items()):
        print(f"markers: {form} form, {window}, {count}")
    for marker in result["markers"][:40]:
        box = marker["box"]
        nearest = "" if marker["nearest_um"] is None else f", nearest tap {marker['nearest_um']:.3f} um"
        print(f"marker: {marker['form']} form, {marker['kind']} in {marker['window']} at ({box[0]:.3f}, {box[1]:.3f}) "
              f"to ({box[2]:.3f}, {box[3]:.3f}) um{nearest}")
    if len(result["markers"]) > 40:
        print(f"marker: {len(result['markers']) - 40} more in {arguments.out}/markers.txt")

    failures = []
    if "cross_check" in result:
        check = result["cross_check"]
        print(f"cross-check: the circle's reach leaves {check['missed']['nmos']} nmos and {check['missed']['pmos']} pmos "
              f"untapped, {len(check['differences'])} differences")
        for line in check["differences"][:20]:
            print(f"cross-check: differs, {line}")
        if check["differences"]:
            failures.append(f"{len(check['differences'])} differences in the cross-check")
    if arguments.deck_report:
        try:
            items, theirs, ours, difference = compare_deck(result, arguments.deck_report)
        except (CheckError, RuntimeError) as error:
            print(f"drc_latchup: FAIL, {error}")
            sys.exit(2)
        own = sum(1 for marker in result["markers"] if marker["form"] == "deck")
        print(f"deck: {items} {RULE} markers over {theirs:.3f} um2 in {arguments.deck_report}, {own} in the deck's form "
              f"over {ours:.3f} um2, {difference:.6f} um2 in one and not the other")
        if difference > 0 or (items == 0) != (own == 0):
            failures.append("the deck's form differs from the deck")

    by_form = {form: sum(1 for marker in result["markers"] if marker["form"] == form) for form in FORMS}
    total = len(result["markers"])
    places = len({marker["window"] for marker in result["markers"]})
    summary = (f"{total} markers ({by_form['deck']} in the deck's form, {by_form['distance']} beyond {result['reach_um']:g} um "
               f"of a tap) in {places} windows, {result['seconds']:.0f} s for the check, {time.time() - start:.0f} s in all")
    if failures:
        print(f"drc_latchup: FAIL, {'; '.join(failures)}; {summary}")
        sys.exit(2)
    if total:
        print(f"drc_latchup: FAIL, {summary}")
        sys.exit(1)
    print(f"drc_latchup: PASS, {summary}")


if __name__ == "__main__":
    main()
