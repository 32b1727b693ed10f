#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

VERDICTS = ("PASS", "OPEN", "PARTIAL", "FAIL")
SAMPLE_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
VERDICT_LINE = re.compile(r"^SIGNOFF ([A-Z]+) ")
WINDOW_FILE = re.compile(r"^window(\d+)\.gds$")
# stream records that carry the date of writing
DATED_RECORDS = (0x01, 0x05)


class RecordError(Exception):
    pass


def window_print(path):
    # Stream dates differ from run to run, so they are blanked before the clip is hashed. The same
    # window of the same layout then gives the same print in every run.
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    offset = 0
    end = len(data)
    while offset + 4 <= end:
        length = data[offset] << 8 | data[offset + 1]
        kind = data[offset + 2]
        if length < 4 or offset + length > end:
            raise RecordError(f"{path}: bad record of {length} bytes at byte {offset}")
        if kind in DATED_RECORDS:
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
        if kind == 0x04:
            return hashlib.sha256(data[:offset]).hexdigest()
    raise RecordError(f"{path}: no end of library")


def window_prints(drc_folder, numbers, cache_path):
    # prints are kept beside the run and taken again only while each clip keeps its size and date
    try:
        with open(cache_path) as handle:
            cache = json.load(handle)
    except (OSError, ValueError):
        cache = {}
    prints = []
    fresh = {}
    for number in numbers:
        path = os.path.join(drc_folder, f"window{number}.gds")
        status = os.stat(path)
        stamp = [status.st_size, status.st_mtime_ns]
        kept = cache.get(str(number))
        if kept and kept[:2] == stamp:
            fresh[str(number)] = kept
        else:
            fresh[str(number)] = stamp + [window_print(path)]
        prints.append(fresh[str(number)][2])
    if fresh != cache:
        with open(cache_path + ".next", "w") as handle:
            json.dump(fresh, handle)
        os.replace(cache_path + ".next", cache_path)
    return prints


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
    prints = window_prints(drc_folder, numbers, folder + ".prints")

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
    if judged:
        violations = os.path.join(drc_folder, "violations.txt")
        try:
            with open(violations) as handle:
                for line in handle:
                    fields = line.split()
                    if fields and fields[0] in judged:
                        judged[fields[0]].append(tuple(float(value) for value in fields[1:5]))
        except (OSError, ValueError) as error:
            raise RecordError(f"{violations}: {error}")
        for rule, boxes in judged.items():
            if not boxes:
                raise RecordError(f"{violations}: no place for the judged rule {rule}")

    gds = [value for name, value in report.get("inputs", {}).items() if name.endswith(".gds")]
    if len(gds) != 1:
        raise RecordError(f"{report_path}: no hash of the GDS among the inputs")
    return {"verdict": verdicts[-1], "status": drc["status"], "seconds": drc.get("seconds"),
            "drawn": drawn, "die": die, "prints": prints, "judged": judged, "failed": failed, "gds": gds[0]}


def main():
    parser = argparse.ArgumentParser(description="windows of the die drawn by the sign-off DRC runs of each seed")
    parser.add_argument("folder", help="holds seed_N/ (the run's --out) and seed_N.log for each seed")
    parser.add_argument("--covered", action="store_true",
                        help="print nothing; exit 0 once every window is drawn, 3 before, 2 on a broken record")
    arguments = parser.parse_args()

    seeds = sorted(int(name[5:]) for name in os.listdir(arguments.folder)
                   if re.fullmatch(r"seed_\d+", name) and os.path.isdir(os.path.join(arguments.folder, name)))
    runs = {}
    try:
        if not seeds:
            raise RecordError(f"{arguments.folder}: no run")
        for seed in seeds:
            runs[seed] = read_run(os.path.join(arguments.folder, f"seed_{seed}"),
                                  os.path.join(arguments.folder, f"seed_{seed}.log"))
        if len({run["gds"] for run in runs.values()}) != 1:
            raise RecordError("the runs read different GDS files")
        if len({run["die"] for run in runs.values()}) != 1:
            raise RecordError("the runs give different window counts for the die")
    except (RecordError, OSError) as error:
        if not arguments.covered:
            print(f"drc_windows: FAIL, {error}")
        sys.exit(2)

    die = runs[seeds[0]]["die"]
    seen = set()
    rows = []
    for seed in seeds:
        run = runs[seed]
        new = set(run["prints"]) - seen
        seen |= new
        rows.append((seed, run, len(set(run["prints"])), len(new), len(seen)))
    judged = sum(len(boxes) for run in runs.values() for boxes in run["judged"].values())
    if arguments.covered:
        sys.exit(0 if len(seen) >= die else 3)

    print(f"drc_windows: GDS sha256 {runs[seeds[0]]['gds'][:16]}, {die} windows on the die")
    print(f"{'seed':>5} {'drawn':>6} {'new':>5} {'union':>6} {'seconds':>8}  judged markers")
    for seed, run, drawn, new, union in rows:
        markers = ", ".join(f"{rule} {len(boxes)}" for rule, boxes in sorted(run["judged"].items())) or "none"
        print(f"{seed:>5} {drawn:>6} {new:>5} {union:>6} {run['seconds']:>8.0f}  {markers}")
        if drawn != run["drawn"]:
            print(f"      note: {run['drawn']} windows drawn, {drawn} of them distinct")
    for seed, run, *_ in rows:
        for rule, boxes in sorted(run["judged"].items()):
            for box in boxes:
                print(f"seed {seed}: {rule} at ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um")

    for seed, run, *_ in rows:
        for item in run["failed"]:
            print(f"seed {seed}: failed {item}")

    seed_count = f"{len(seeds)} seed{'s' if len(seeds) != 1 else ''}"
    if judged or any(run["failed"] for run in runs.values()):
        print(f"drc_windows: FAIL, {judged} judged markers, {len(seen)} of {die} windows drawn in {seed_count}")
        sys.exit(1)
    if len(seen) < die:
        print(f"drc_windows: FAIL, {len(seen)} of {die} windows drawn in {seed_count}, {die - len(seen)} never")
        sys.exit(1)
    print(f"drc_windows: PASS, {len(seen)} of {die} windows drawn in {seed_count}, no judged marker")


if __name__ == "__main__":
    main()
