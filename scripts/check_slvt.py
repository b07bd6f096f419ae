#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_slvt.py : SLVT share of the final logic cells
# ----------------------------------------------------------------------------

import re
import sys

SLVT_SHARE_MAX = 35.0

# Taps, fillers, decaps and antenna diodes carry no logic, and their number
# follows the core area and the router rather than the design, so they are
# left out of the count. The final netlist leaves them out as well. Tie
# cells drive nets and are counted.
LOGIC_CLASSES = ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")
PHYSICAL_CLASSES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")


class ReportError(Exception):
    pass


def read_cells(path):
    """Outline, macros and masters of a report written by report_cells.tcl"""
    report = {"macros": [], "masters": {}}
    ended = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            fields = raw.split()
            if not fields:
                continue
            if ended:
                raise ReportError(f"{path}:{number}: line after end")
            key = fields[0]
            try:
                if key in ("design", "database") and len(fields) == 2:
                    report[key] = fields[1]
                elif key in ("die", "core") and len(fields) == 5:
                    report[key] = [float(field) for field in fields[1:]]
                elif key == "macro" and len(fields) == 12 and fields[7] == "halo":
                    report["macros"].append({
                        "name": fields[1], "master": fields[2],
                        "box": [float(field) for field in fields[3:7]],
                        "halo": [float(field) for field in fields[8:12]]})
                elif key == "macro" and len(fields) == 9 and fields[7:] == ["halo", "none"]:
                    report["macros"].append({
                        "name": fields[1], "master": fields[2],
                        "box": [float(field) for field in fields[3:7]], "halo": None})
                elif key == "master" and len(fields) in (6, 9) and (len(fields) == 6 or fields[6] == "twin"):
                    master = {"class": fields[2], "count": int(fields[3]),
                              "width": float(fields[4]), "height": float(fields[5])}
                    if len(fields) == 9:
                        master["twin_width"] = float(fields[8])
                    if fields[1] in report["masters"]:
                        raise ReportError(f"{path}:{number}: master {fields[1]} listed twice")
                    report["masters"][fields[1]] = master
                elif key == "end" and len(fields) == 1:
                    ended = True
                else:
                    raise ReportError(f"{path}:{number}: not understood: {raw.strip()}")
            except ValueError:
                raise ReportError(f"{path}:{number}: not understood: {raw.strip()}")
    if not ended:
        raise ReportError(f"{path}: no end line, so the report was cut short")
    for key in ("design", "database", "die", "core"):
        if key not in report:
            raise ReportError(f"{path}: no {key} line")
    if not report["masters"]:
        raise ReportError(f"{path}: no masters")
    for name, master in report["masters"].items():
        if master["class"] not in LOGIC_CLASSES + PHYSICAL_CLASSES + ("BLOCK",):
            raise ReportError(f"{path}: master {name} of unknown class {master['class']}")
    return report


def count_cells(report):
    counts = {"L": 0, "SL": 0, "other": 0, "physical": {}}
    for name, master in report["masters"].items():
        if master["class"] == "BLOCK":
            continue
        if master["class"] in PHYSICAL_CLASSES:
            counts["physical"][name] = master["count"]
            continue
        match = FLAVOUR.search(name)
        if not match:
            raise ReportError(f"standard cell {name} has no known threshold flavour")
        flavour = match.group(1) if match.group(1) in ("L", "SL") else "other"
        counts[flavour] += master["count"]
    return counts


def main():
    if len(sys.argv) != 2:
        print("usage: check_slvt.py CELLS_REPORT")
        return 2
    try:
        report = read_cells(sys.argv[1])
        counts = count_cells(report)
    except (OSError, ReportError) as error:
        print(f"SLVT SHARE FAIL report: {error}")
        return 1

    logic = counts["L"] + counts["SL"] + counts["other"]
    if logic == 0:
        print(f"SLVT SHARE FAIL report: no logic cells in {sys.argv[1]}")
        return 1
    share = 100.0 * counts["SL"] / logic

    left_out = sum(counts["physical"].values())
    kinds = ", ".join(f"{name} {count:,}" for name, count in sorted(counts["physical"].items())) or "none"
    print(f"database     {report['database']}")
    print(f"logic cells  {logic:,} (LVT {counts['L']:,}, SLVT {counts['SL']:,}, other {counts['other']:,})")
    print(f"left out     {left_out:,} physical-only cells ({kinds})")

    passed = share <= SLVT_SHARE_MAX
    verdict = "PASS" if passed else "FAIL"
    limit = "" if passed else f", above {SLVT_SHARE_MAX:.0f}%"
    print(f"SLVT SHARE {verdict} {share:.1f}% ({counts['SL']:,} of {logic:,} cells{limit})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
