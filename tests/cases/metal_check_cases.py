"""Layouts for scripts/metal_check.py: one clean, the rest each with one fault."""

import os
import subprocess
import sys

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LEF = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/asap7_tech_1x_201209.lef")
WORK = os.environ.get("METAL_CASES_BUILD", os.path.join(ROOT, "build/checks_scratch/metal_check"))
NUMBERS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}


# Rectangles in um as (layer, x1, y1, x2, y2), with pin shapes on datatype
# 251 and a net name as property 1, as the flow's stream writes it
def write(name, shapes, tops=("case_top",)):
    layout = db.Layout()
    layout.dbu = 0.00025
    cells = [layout.create_cell(top) for top in tops]
    for layer, x1, y1, x2, y2, *marks in shapes:
        index = layout.layer(NUMBERS[layer], 251 if "pin" in marks else 0)
        nets = [mark[4:] for mark in marks if mark.startswith("net:")]
        properties = layout.properties_id([[1, nets[0]]]) if nets else 0
        cells[0].shapes(index).insert(db.DBox(x1, y1, x2, y2), properties)
    path = os.path.join(WORK, name + ".gds")
    layout.write(path)
    return path


# Horizontal M2 and M4, vertical M3 and M5, each at its pitch and width,
# with a via-sized landing in line with its wire
CLEAN = [
    ("M2", 0.0, 0.000, 2.0, 0.018),
    ("M2", 0.0, 0.036, 2.0, 0.054),
    ("M2", 1.0, 0.072, 2.0, 0.090),
    ("M3", 0.0, 0.2, 0.018, 2.0),
    ("M3", 0.036, 0.2, 0.054, 2.0),
    ("M4", 0.0, 3.000, 2.0, 3.024),
    ("M4", 0.0, 3.048, 2.0, 3.072),
    ("M4", 0.0, 3.120, 0.1, 3.192, "pin"),
    ("M4", 0.05, 3.120, 2.0, 3.192),
    ("M5", 3.0, 0.0, 3.024, 2.0),
    ("M5", 3.0, 1.9, 3.024, 2.1),
]

CASES = [
    ("clean", CLEAN, 0, "metal check: 0 markers"),
    # Line end of 18 nm 12 nm from a wire's side, which the edge length
    # exclusion of a deck misses
    ("short_edge_gap", CLEAN + [("M2", 2.012, 0.0, 2.5, 0.018), ("M2", 2.0, 0.1, 2.018, 0.3)], 1, "M2 gap 12.0 nm"),
    ("end_to_side", CLEAN + [("M3", 0.3, 0.1, 0.318, 0.5), ("M3", 0.2, 0.51, 0.5, 0.528)], 1, "M3 gap 10.0 nm"),
    ("corner_to_corner", CLEAN + [("M3", 1.0, 0.1, 1.018, 0.5), ("M3", 1.026, 0.508, 1.044, 0.9)], 1, "M3 gap 11.2 nm"),
    ("notch", CLEAN + [("M5", 4.0, 0.0, 4.1, 0.024), ("M5", 4.0, 0.0, 4.024, 0.5), ("M5", 4.036, 0.0, 4.1, 0.5)], 1,
     "M5 gap 12.0 nm"),
    # A wide wire out of a narrow pin
    ("pin_bend", CLEAN + [("M4", 0.0, 4.036, 0.1, 4.060, "pin"), ("M4", 0.06, 4.012, 2.0, 4.084)], 1, "M4 bend at (0.060, 4.036)"),
    ("jog", CLEAN + [("M5", 5.0, 0.0, 5.024, 1.0), ("M5", 5.0, 1.0, 5.2, 1.024), ("M5", 5.176, 1.0, 5.2, 2.0)], 1, "M5 bend"),
    ("pin_to_wire_gap", CLEAN + [("M4", 3.0, 3.0, 3.1, 3.024, "pin"), ("M4", 3.11, 3.0, 4.0, 3.024)], 1, "M4 gap 10.0 nm"),
    # L-shaped wires on the top's upper metals
    ("bend_m6", CLEAN + [("M6", 0.0, 0.0, 2.0, 0.064), ("M6", 1.936, 0.0, 2.0, 1.0)], 1, "M6 bend at (1.936, 0.064)"),
    ("bend_m7", CLEAN + [("M7", 0.0, 0.0, 2.0, 0.064), ("M7", 1.936, 0.0, 2.0, 1.0)], 1, "M7 bend at (1.936, 0.064)"),
    # A supply stack's M6 pad named by its net, and the pads of the via
    # arrays above and below it, one wider and one taller, without a name
    ("named_pad", CLEAN + [("M6", 7.875, 10.225, 8.085, 10.825, "net:VSS"), ("M6", 7.879, 10.225, 8.081, 10.825),
                           ("M6", 7.875, 10.236, 8.085, 10.814)], 0, "metal check: 0 markers"),
    ("gap_between_nets", CLEAN + [("M2", 3.0, 0.0, 3.5, 0.018, "net:a"), ("M2", 3.51, 0.0, 4.0, 0.018, "net:b")], 1,
     "M2 gap 10.0 nm"),
]


def run(arguments):
    command = [sys.executable, os.path.join(ROOT, "scripts/metal_check.py")] + arguments
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    os.makedirs(WORK, exist_ok=True)
    failures = 0

    def judge(name, code, output, wanted, line):
        nonlocal failures
        with open(os.path.join(WORK, name + ".log"), "w") as handle:
            handle.write(output)
        if code != wanted:
            print(f"FAIL case {name}: exit {code}, expected {wanted}")
            failures += 1
        elif line not in output:
            print(f"FAIL case {name}: no line '{line}'")
            failures += 1
        else:
            print(f"PASS case {name}")

    for name, shapes, wanted, line in CASES:
        code, output = run([write(name, shapes), LEF])
        judge(name, code, output, wanted, line)

    # Inputs that cannot be read
    clean = os.path.join(WORK, "clean.gds")
    code, output = run([os.path.join(WORK, "missing.gds"), LEF])
    judge("missing_layout", code, output, 2, "metal check: unreadable input")
    code, output = run([clean, os.path.join(WORK, "missing.lef")])
    judge("missing_lef", code, output, 2, "metal check: unreadable input")
    code, output = run([clean, LEF, "--layers", "M2,M8"])
    judge("unknown_layer", code, output, 2, "no GDS layer for M8")
    code, output = run([clean, LEF, "--layers", "M2,M3", "--bend-layers", "M4"])
    judge("bend_layer_unread", code, output, 2, "bend layers M4 are not among the layers read")
    code, output = run([write("no_metal", []), LEF])
    judge("no_metal", code, output, 2, "no shapes on M2, M3, M4, M5, M6, M7")
    code, output = run([write("two_tops", CLEAN, ("first", "second")), LEF])
    judge("two_tops", code, output, 2, "2 top cells")
    code, output = run([clean, LEF, "--top", "other"])
    judge("no_such_top", code, output, 2, "no cell other")

    print(f"metal check cases: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
