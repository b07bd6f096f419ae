#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_utilization.py : starting utilization and outline of the block
# ----------------------------------------------------------------------------

import sys

from check_slvt import ReportError, read_cells

TARGET_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 0.5
OUTLINE_RATIO = 1.5
RATIO_TOLERANCE = 0.001
SAME_EDGE = 0.0005


def areas(report, fill):
    """Standard-cell and macro area in um2, with or without fill cells"""
    # Fill is every CORE_SPACER master. The decaps are of that class and are
    # placed with the fillers, so they count as fill too.
    cells = 0.0
    macros = 0.0
    for master in report["masters"].values():
        area = master["count"] * master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macros += area
        elif fill or master["class"] != "CORE_SPACER":
            cells += area
    return cells, macros


def scan_growth(report):
    """Extra area of the DFFHQN flops once each is swapped for its SDFH twin"""
    return sum(master["count"] * (master["twin_width"] - master["width"]) * master["height"]
               for master in report["masters"].values() if "twin_width" in master)


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def free_core(report):
    """Core area less every macro with its halo, clipped to the core"""
    core = report["core"]
    blocked = 0.0
    for macro in report["macros"]:
        halo = macro["halo"] or [0.0, 0.0, 0.0, 0.0]
        x0 = max(macro["box"][0] - halo[0], core[0])
        y0 = max(macro["box"][1] - halo[1], core[1])
        x1 = min(macro["box"][2] + halo[2], core[2])
        y1 = min(macro["box"][3] + halo[3], core[3])
        blocked += max(0.0, x1 - x0) * max(0.0, y1 - y0)
    free = box_area(core) - blocked
    if free <= 0:
        raise ReportError("macros and halos cover the whole core")
    return free


def main():
    if len(sys.argv) != 3:
        print("usage: check_utilization.py FLOORPLAN_CELLS_REPORT FINAL_CELLS_REPORT")
        return 2
    try:
        floorplan = read_cells(sys.argv[1])
        final = read_cells(sys.argv[2])
        core_area = box_area(floorplan["core"])
        if core_area <= 0:
            raise ReportError(f"{sys.argv[1]}: empty core")
        if not floorplan["macros"] or not final["macros"]:
            raise ReportError("no macros in a report")
        free_start = free_core(floorplan)
        free_final = free_core(final)
    except (OSError, ReportError) as error:
        print(f"UTILIZATION FAIL report: {error}")
        return 1

    # Starting utilization, as the floorplan sizes the core: every cell of
    # the floorplan with its scan twin's width, taps and macros over the core
    start_cells, start_macros = areas(floorplan, fill=True)
    start_cells += scan_growth(floorplan)
    start = 100.0 * (start_cells + start_macros) / core_area

    # Final utilization, on the same terms, without fill
    final_cells, final_macros = areas(final, fill=False)
    final_core = box_area(final["core"])
    final_share = 100.0 * (final_cells + final_macros) / final_core

    problems = []
    if abs(start - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        problems.append(f"start utilization {start:.2f}% outside {TARGET_UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE}")

    # Outline
    die = final["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if height <= 0 or abs(width / height - OUTLINE_RATIO) > RATIO_TOLERANCE:
        problems.append(f"die {width:.3f} x {height:.3f} um is not 3:2 with the long edges north and south")
    for key in ("die", "core"):
        moved = max(abs(a - b) for a, b in zip(floorplan[key], final[key]))
        if moved > SAME_EDGE:
            problems.append(f"{key} box differs from the floorplan by {moved:.3f} um")
    if floorplan["design"] != final["design"]:
        problems.append(f"design {final['design']} differs from the floorplan's {floorplan['design']}")

    print(f"floorplan    {floorplan['database']}")
    print(f"final        {final['database']}")
    print(f"start        {start_cells:10,.1f} um2 cells (scan twins, taps) + {start_macros:,.1f} um2 macros "
          f"over {core_area:,.1f} um2 core = {start:.2f}%")
    print(f"final        {final_cells:10,.1f} um2 cells (tree, buffers, taps, no fill) + {final_macros:,.1f} um2 "
          f"macros over {final_core:,.1f} um2 core = {final_share:.2f}%")
    print(f"free core    cells over the core less macros and halos: start "
          f"{100.0 * start_cells / free_start:.2f}%, final {100.0 * final_cells / free_final:.2f}%")
    print(f"outline      die {width:.2f} x {height:.2f} um, ratio {width / height:.4f}")

    if problems:
        print("UTILIZATION FAIL " + "; ".join(problems))
        return 1
    print(f"UTILIZATION PASS start {start:.2f}% ({TARGET_UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE}), "
          f"final {final_share:.1f}%, die {width:.2f} x {height:.2f} um 3:2 as in the floorplan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
