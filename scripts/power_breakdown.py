#!/usr/bin/env python3
"""usage: power_breakdown.py INSTANCES_TSV LEF_LIST"""
import re
import sys

GROUPS = [
    "register files",
    "registers",
    "clock gates",
    "clock tree buffers",
    "hold buffers",
    "port buffers",
    "repair buffers",
    "tie cells",
    "combinational logic",
]


def group_of(name, cell):
    if cell.startswith("fakeregfile"):
        return "register files"
    if cell.startswith(("SDF", "DFF", "DLL")):
        return "registers"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(clkbuf|clk_macro|clk_reg_delay|clk_port)", name):
        return "clock tree buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"(input|output|scan_out_buffer)\d*", name) and cell.startswith(("BUF", "HB")):
        return "port buffers"
    if cell.startswith("TIE"):
        return "tie cells"
    if re.match(r"(rebuffer|load|split|wire|max_length|gain)\d+", name):
        return "repair buffers"
    return "combinational logic"


def threshold_of(cell):
    for suffix, vt in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith("_ASAP7_75t" + suffix):
            return vt
    return "macro"


def read_areas(lef_list):
    areas = {}
    with open(lef_list) as handle:
        files = [line.strip() for line in handle if line.strip()]
    for path in files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    if not areas:
        sys.exit(f"power_breakdown: no cell sizes in the LEF files of {lef_list}")
    return areas


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    areas = read_areas(sys.argv[2])
    fields = ("count", "internal", "switching", "leakage", "area")
    by_group = {group: dict.fromkeys(fields, 0.0) for group in GROUPS}
    by_vt = {}
    with open(sys.argv[1]) as handle:
        head = handle.readline().rstrip("\n").split("\t")
        if head[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: {sys.argv[1]} does not start with the power check's header")
        for number, line in enumerate(handle, start=2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                sys.exit(f"power_breakdown: {sys.argv[1]}:{number}: {len(words)} fields, 6 expected")
            name, cell = words[0], words[1]
            try:
                internal, switching, leakage = (float(value) * 1e3 for value in words[2:5])
            except ValueError:
                sys.exit(f"power_breakdown: {sys.argv[1]}:{number}: a power figure is not a number")
            if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            if cell not in areas:
                sys.exit(f"power_breakdown: {sys.argv[1]}:{number}: no LEF size for {cell}")
            for table, key in ((by_group, group_of(name, cell)), (by_vt, threshold_of(cell))):
                row = table.setdefault(key, dict.fromkeys(fields, 0.0))
                row["count"] += 1
                row["internal"] += internal
                row["switching"] += switching
                row["leakage"] += leakage
                row["area"] += areas[cell]
    total = dict.fromkeys(fields, 0.0)
    for row in by_group.values():
        for field in fields:
            total[field] += row[field]
    if total["count"] == 0:
        sys.exit(f"power_breakdown: {sys.argv[1]} lists no placed cell")

    header = f"{'group':<22}{'cells':>9}{'area um2':>11}{'internal mW':>13}{'switching mW':>14}{'leakage mW':>12}{'total mW':>10}"
    for title, table, order in (("group", by_group, GROUPS), ("threshold", by_vt, ["LVT", "RVT", "SLVT", "macro"])):
        print(header.replace("group", f"{title:<5}", 1))
        for key in order:
            if key not in table:
                continue
            row = table[key]
            print(f"{key:<22}{row['count']:>9.0f}{row['area']:>11.1f}{row['internal']:>13.3f}{row['switching']:>14.3f}"
                  f"{row['leakage']:>12.4f}{row['internal'] + row['switching'] + row['leakage']:>10.3f}")
        print(f"{'all':<22}{total['count']:>9.0f}{total['area']:>11.1f}{total['internal']:>13.3f}{total['switching']:>14.3f}"
              f"{total['leakage']:>12.4f}{total['internal'] + total['switching'] + total['leakage']:>10.3f}")
        print()
    standard = total["count"] - by_group["register files"]["count"]
    print(f"placed standard cells {standard:.0f}, their area {total['area'] - by_group['register files']['area']:.1f} um2")


if __name__ == "__main__":
    main()
