# =============================================================================
# xor.py : front-end layer XOR of two GDS files
# =============================================================================

import os
import sys
import time

import klayout.db as db

# ASAP7 layer map numbers, drawing purpose
LAYERS = [
    ("well",       1, 0),
    ("fin",        2, 0),
    ("Gate",       7, 0),
    ("GCut",      10, 0),
    ("Active",    11, 0),
    ("Nselect",   12, 0),
    ("Pselect",   13, 0),
    ("LIG",       16, 0),
    ("LISD",      17, 0),
    ("V0",        18, 0),
    ("SDT",       88, 0),
    ("SLVT",      97, 0),
    ("LVT",       98, 0),
    ("BOUNDARY", 100, 0),
]
LISTED_DIFFERENCES = 10

if len(sys.argv) != 4:
    print("usage: xor.py A0_GDS B0_GDS REPORT")
    sys.exit(2)
a0_file, b0_file, report_file = sys.argv[1:]

# A run that stops early must leave no report of an earlier run behind.
if os.path.exists(report_file):
    os.remove(report_file)
lines = []

def say(text=""):
    print(text)
    lines.append(text)

def finish(failures):
    if failures:
        say(f"B0 XOR FAIL: {', '.join(failures)}")
    else:
        say(f"B0 XOR PASS: {len(LAYERS)} layers clean")
    with open(report_file, "w") as report:
        report.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)

# -----------------------------------------------------------------------------
# Layouts
# -----------------------------------------------------------------------------

def load(label, path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        return None, f"{label} unreadable ({path}: {error})"
    tops = layout.top_cells()
    if len(tops) != 1:
        return None, f"{label} has {len(tops)} top cells ({path})"
    return layout, None

start = time.time()
say("Layer XOR of B0 against A0, whole flattened top cell")

layouts = {}
failures = []
for label, path in (("A0", a0_file), ("B0", b0_file)):
    layouts[label], error = load(label, path)
    if error:
        failures.append(error)
    else:
        layout = layouts[label]
        say(f"{label}  {path}  top cell {layout.top_cell().name}, dbu {layout.dbu:g} um")
if failures:
    finish(failures)

a0 = layouts["A0"]
b0 = layouts["B0"]

# B0 is compared on the A0 grid, so a different database unit is scaled.
scale = {"A0": db.ICplxTrans(), "B0": db.ICplxTrans(b0.dbu / a0.dbu)}
area_um2 = a0.dbu * a0.dbu

def flat_region(label, number, datatype):
    layout = layouts[label]
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index), scale[label])

# -----------------------------------------------------------------------------
# XOR by layer
# -----------------------------------------------------------------------------

say()
say(f"{'layer':<9} {'gds':>6} {'A0 shapes':>10} {'B0 shapes':>10} {'XOR polygons':>13} {'XOR area um2':>13}  result")

differences = []
for name, number, datatype in LAYERS:
    a0_region = flat_region("A0", number, datatype)
    b0_region = flat_region("B0", number, datatype)
    a0_count = a0_region.count()
    b0_count = b0_region.count()

    if a0_count == 0 and b0_count == 0:
        result = "EMPTY in both"
        failures.append(f"{name} ({number}/{datatype}) empty in both")
        xor_count, xor_area = 0, 0.0
    else:
        xor = a0_region ^ b0_region
        xor_count = xor.count()
        xor_area = xor.area() * area_um2
        if xor_count:
            result = "DIFFERS"
            failures.append(f"{name} ({number}/{datatype}) differs")
            differences.append((name, xor))
        # An instance stacked exactly on a twin adds shapes but no XOR area.
        elif a0_count != b0_count:
            result = "COUNT differs"
            failures.append(f"{name} ({number}/{datatype}) shape count differs")
        else:
            result = "clean"

    say(f"{name:<9} {f'{number}/{datatype}':>6} {a0_count:>10} {b0_count:>10} {xor_count:>13} "
        f"{xor_area:>13.6f}  {result}")

# -----------------------------------------------------------------------------
# First differences
# -----------------------------------------------------------------------------

for name, xor in differences:
    say()
    say(f"{name}: first XOR polygons, box in um")
    for polygon in list(xor.each())[:LISTED_DIFFERENCES]:
        box = polygon.bbox().to_dtype(a0.dbu)
        say(f"  ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})")

say()
say(f"Run time {time.time() - start:.0f} s")
finish(failures)
