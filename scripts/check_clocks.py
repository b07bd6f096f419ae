#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_clocks.py : clock skew and insertion delay per corner
# ----------------------------------------------------------------------------

import argparse
import sys

CORNERS = ("SS", "TT", "FF")
CLOCKS = ("core_clk", "fab_clk")
SRAM_COUNT = {"core_clk": 6, "fab_clk": 0}

# Bars, in ps
CORE_SKEW_MAX = 89.0        # a tenth of the 889 ps core_clk period, at SS
CORE_INSERTION_MAX = 600.0  # at SS the 5% derate on 600 ps of unshared tree already costs 30 ps per path
FAB_SKEW_MAX = 100.0        # 4% of the 2.5 ns fab_clk period, at every corner


class ReportError(Exception):
    pass


def read_clocks(path):
    """Sinks of each clock in a report written by report_clocks.tcl"""
    report = {"sinks": {}, "unreached": {}, "period": {}}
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
                if key in ("corner", "database") and len(fields) == 2:
                    report[key] = fields[1]
                elif key == "parasitics" and len(fields) >= 2:
                    report["parasitics"] = " ".join(fields[1:])
                elif key == "clock" and len(fields) == 4 and fields[2] == "period":
                    report["period"][fields[1]] = float(fields[3])
                elif key == "sinks" and len(fields) == 4 and int(fields[3]) == 0:
                    report["sinks"][(fields[1], fields[2])] = None
                elif key == "sinks" and len(fields) == 14 and fields[4:12:2] == ["min", "mean", "max", "earliest"] \
                        and fields[12] == "latest":
                    report["sinks"][(fields[1], fields[2])] = {
                        "count": int(fields[3]), "min": float(fields[5]), "mean": float(fields[7]),
                        "max": float(fields[9]), "earliest": fields[11], "latest": fields[13]}
                elif key == "unannotated_clock_nets" and len(fields) >= 2:
                    report["unannotated"] = int(fields[1])
                elif key == "unreached" and len(fields) >= 3:
                    report["unreached"][fields[1]] = int(fields[2])
                elif key == "end" and len(fields) == 1:
                    ended = True
                else:
                    raise ReportError(f"{path}:{number}: not understood: {raw.strip()}")
            except ValueError:
                raise ReportError(f"{path}:{number}: not understood: {raw.strip()}")
    if not ended:
        raise ReportError(f"{path}: no end line, so the report was cut short")
    for key in ("corner", "database", "parasitics", "unannotated"):
        if key not in report:
            raise ReportError(f"{path}: no {key} line")
    if report["corner"] not in CORNERS:
        raise ReportError(f"{path}: unknown corner {report['corner']}")
    for clock in CLOCKS:
        for group in ("registers", "srams"):
            if (clock, group) not in report["sinks"]:
                raise ReportError(f"{path}: no {group} line for {clock}")
        if clock not in report["unreached"] or clock not in report["period"]:
            raise ReportError(f"{path}: no period or unreached line for {clock}")
    return report


def figures(report, clock):
    registers = report["sinks"][(clock, "registers")]
    srams = report["sinks"][(clock, "srams")]
    result = {"registers": registers, "srams": srams, "skew": registers["max"] - registers["min"],
              "insertion": registers["max"], "sram_skew": None}
    if srams:
        result["sram_skew"] = max(srams["max"] - registers["min"], registers["max"] - srams["min"])
        result["insertion"] = max(registers["max"], srams["max"])
    return result


def main():
    parser = argparse.ArgumentParser(description="clock skew and insertion delay per corner")
    parser.add_argument("reports", nargs="+", help="one report of report_clocks.tcl per corner")
    parser.add_argument("--allow-estimate", action="store_true",
                        help="accept parasitics estimated from global routes, for development")
    args = parser.parse_args()

    try:
        reports = {}
        for path in args.reports:
            report = read_clocks(path)
            if report["corner"] in reports:
                raise ReportError(f"corner {report['corner']} given twice")
            reports[report["corner"]] = report
        missing = [corner for corner in CORNERS if corner not in reports]
        if missing:
            raise ReportError(f"no report for {', '.join(missing)}")
        databases = {report["database"] for report in reports.values()}
        if len(databases) != 1:
            raise ReportError(f"reports of different databases: {', '.join(sorted(databases))}")
        for corner, report in reports.items():
            if report["parasitics"].startswith("estimated") and not args.allow_estimate:
                raise ReportError(f"{corner} was timed on {report['parasitics']} parasitics, not extracted ones")
            if report["unannotated"]:
                raise ReportError(f"{report['unannotated']} clock nets without parasitics at {corner}")
            for clock in CLOCKS:
                if report["unreached"][clock]:
                    raise ReportError(f"{report['unreached'][clock]} {clock} clock pins without arrival at {corner}")
                if report["sinks"][(clock, "registers")] is None:
                    raise ReportError(f"no {clock} registers at {corner}")
                srams = report["sinks"][(clock, "srams")]
                count = srams["count"] if srams else 0
                if count != SRAM_COUNT[clock]:
                    raise ReportError(f"{count} SRAM clock pins on {clock} at {corner}, expected {SRAM_COUNT[clock]}")
        for clock in CLOCKS:
            counts = {corner: reports[corner]["sinks"][(clock, "registers")]["count"] for corner in CORNERS}
            if len(set(counts.values())) != 1:
                raise ReportError(f"{clock} register count differs between corners: {counts}")
    except (OSError, ReportError) as error:
        print(f"CLOCK SKEW FAIL report: {error}")
        return 1

    print(f"database     {databases.pop()}")
    for corner in CORNERS:
        print(f"parasitics   {corner} {reports[corner]['parasitics']}")
    print(f"{'clock':<9} {'corner':<6} {'registers':>9} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}"
          f" {'srams':>5} {'min':>7} {'max':>7} {'sram skew':>9}  ps")
    for clock in CLOCKS:
        for corner in CORNERS:
            result = figures(reports[corner], clock)
            registers, srams = result["registers"], result["srams"]
            line = (f"{clock:<9} {corner:<6} {registers['count']:>9} {registers['min']:>7.1f} {registers['mean']:>7.1f}"
                    f" {registers['max']:>7.1f} {result['skew']:>7.1f}")
            if srams:
                line += f" {srams['count']:>5} {srams['min']:>7.1f} {srams['max']:>7.1f} {result['sram_skew']:>9.1f}"
            print(line)

    problems = []
    core = figures(reports["SS"], "core_clk")
    if core["skew"] > CORE_SKEW_MAX:
        problems.append(f"core_clk register skew {core['skew']:.1f} ps at SS above {CORE_SKEW_MAX:.0f} ps")
    if core["insertion"] > CORE_INSERTION_MAX:
        problems.append(f"core_clk insertion delay {core['insertion']:.1f} ps at SS above {CORE_INSERTION_MAX:.0f} ps")
    for corner in CORNERS:
        fab = figures(reports[corner], "fab_clk")
        if fab["skew"] > FAB_SKEW_MAX:
            problems.append(f"fab_clk register skew {fab['skew']:.1f} ps at {corner} above {FAB_SKEW_MAX:.0f} ps")

    estimated = any(report["parasitics"].startswith("estimated") for report in reports.values())
    note = " (on estimated parasitics)" if estimated else ""
    if problems:
        print("CLOCK SKEW FAIL " + "; ".join(problems) + note)
        return 1
    fab_worst = max(figures(reports[corner], "fab_clk")["skew"] for corner in CORNERS)
    print(f"CLOCK SKEW PASS core_clk skew {core['skew']:.1f} ps and insertion delay {core['insertion']:.1f} ps "
          f"at SS, fab_clk skew {fab_worst:.1f} ps{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
