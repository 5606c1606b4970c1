"""Writes the layouts that make tm2-space-test runs the TopMetal2 wide-line
space deck (scripts/tm2_wide_space.drc) on, one GDS a case, each with its
expected count of TM2.bR markers in tm2_space_cases.txt.

Usage: klayout -b -r tests/cases/tm2_space_cases.py -rd out=OUT_DIR
"""
from pathlib import Path

import pya as db

TOPMETAL2 = (134, 0)
IND = (27, 0)

# name: (boxes on TopMetal2 in um, boxes on IND, markers expected, what it is)
CASES = {
    "wide_pair_2um": ([(0, 0, 100, 10), (0, 12, 100, 22)], [], 1,
                      "two 10 um lines 2 um apart over 100 um, as the core ring had"),
    "wide_pair_4p9um": ([(0, 0, 100, 10), (0, 14.9, 100, 24.9)], [], 1, "two 10 um lines 4.9 um apart"),
    "wide_pair_5um": ([(0, 0, 100, 10), (0, 15, 100, 25)], [], 0, "two 10 um lines 5.0 um apart"),
    "wide_narrow_2um": ([(0, 0, 100, 10), (0, 12, 100, 14.2)], [], 1,
                        "a 10 um line beside a 2.2 um stripe, 2 um apart over 100 um"),
    "offset_pair_2um": ([(-12, 0, 112, 10), (0, 12, 100, 22)], [], 1,
                        "two 10 um lines of unequal length, 2 um apart over 100 um"),
    "short_run_2um": ([(0, 0, 100, 10), (60, 12, 110, 22)], [], 0,
                      "two 10 um lines 2 um apart over 40 um, too short a run"),
    "short_wide_2um": ([(0, 0, 30, 10), (30, 7.8, 100, 10), (0, 12, 100, 14.2)], [], 0,
                       "a line wide over 30 um and 2.2 um over 70 um, 2 um from a stripe over 100 um"),
    "narrow_pair_2um": ([(0, 0, 100, 4.9), (0, 6.9, 100, 11.8)], [], 0, "two 4.9 um lines 2 um apart"),
    "wide_pair_in_ind": ([(0, 0, 100, 10), (0, 12, 100, 22)], [(-5, -5, 105, 27)], 0,
                         "two 10 um lines 2 um apart inside IND"),
}


def main(out):
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    rows = []
    for name, (metal, ind, expected, text) in CASES.items():
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("tm2_case")
        for layer, boxes in ((TOPMETAL2, metal), (IND, ind)):
            index = layout.layer(*layer)
            for box in boxes:
                top.shapes(index).insert(db.DBox(*box))
        layout.write(str(out / f"{name}.gds"))
        rows.append(f"{name} {expected} {text}")
    (out / "tm2_space_cases.txt").write_text("\n".join(rows) + "\n")


main(out)  # noqa: F821 (given by klayout -rd out=OUT_DIR)
