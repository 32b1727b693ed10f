#!/usr/bin/env python3
import csv
import sys

# a copy of an RC table with every capacitance scaled, so that every layer misses the check


def main():
    source, target, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(source) as handle:
        lines = handle.readlines()
    comments = [line for line in lines if line.startswith("#")]
    rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
    if not rows:
        sys.exit(f"rc_table_scaled: no rows in {source}")
    for row in rows:
        if row["capacitance_ff_per_um"]:
            row["capacitance_ff_per_um"] = f"{float(row['capacitance_ff_per_um']) * scale:.4f}"
    with open(target, "w", newline="") as handle:
        handle.writelines(comments)
        handle.write(f"# every capacitance scaled by {scale} by tests/cases/rc_table_scaled.py\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


if __name__ == "__main__":
    main()
