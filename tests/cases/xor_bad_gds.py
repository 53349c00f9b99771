# =============================================================================
# xor_bad_gds.py : GDS copies that the layer XOR must reject
# =============================================================================

import sys

import klayout.db as db

MASTER = "NAND2x1_ASAP7_75t_R"
LISD   = (17, 0)
SLVT   = (97, 0)
SHIFT  = 0.054

# moved: one LISD shape of one NAND2 moves one gate pitch east.
# dropped: SLVT is removed from every cell, for a copy XORed with itself.
case, source_file, output_file = sys.argv[1:]

layout = db.Layout()
layout.read(source_file)
top = layout.top_cell()

# -----------------------------------------------------------------------------
# Moved shape
# -----------------------------------------------------------------------------

# The lowest-left instance of the master is flattened into the top cell first,
# which by itself leaves every mask as it was.
if case == "moved":
    master = layout.cell(MASTER)
    if master is None:
        sys.exit(f"no {MASTER} in {source_file}")
    instances = sorted((inst for inst in top.each_inst() if inst.cell_index == master.cell_index()),
                       key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x))
    if not instances:
        sys.exit(f"no {MASTER} placed in {top.name}")
    origin = instances[0].dtrans.disp
    instances[0].flatten()

    shape = next(iter(top.shapes(layout.layer(*LISD)).each()))
    before = shape.dbbox()
    shape.transform(db.DTrans(SHIFT, 0))
    print(f"{MASTER} at ({origin.x:.3f}, {origin.y:.3f}) flattened, "
          f"LISD {LISD[0]}/{LISD[1]} shape {before} moved {SHIFT * 1000:.0f} nm east")

# -----------------------------------------------------------------------------
# Dropped layer
# -----------------------------------------------------------------------------

elif case == "dropped":
    index = layout.find_layer(*SLVT)
    if index is None:
        sys.exit(f"no SLVT {SLVT[0]}/{SLVT[1]} in {source_file}")
    layout.clear_layer(index)
    print(f"SLVT {SLVT[0]}/{SLVT[1]} cleared in every cell")

else:
    sys.exit(f"unknown case {case}, expected moved or dropped")

layout.write(output_file)
print(f"Wrote {output_file}")
