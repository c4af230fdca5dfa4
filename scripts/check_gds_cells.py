# Merged cells of a hand-off GDS

# Run as: klayout -b -r check_gds_cells.py -rd gds=FILE.gds -rd top=CELL
#         -rd expect="CELL:COUNT ..."
# The top cell must place each expected cell COUNT times, each expected cell
# must hold active area (Activ, 1/0) somewhere in its hierarchy, and every cell
# that the top places must hold geometry. An abstract has pins and blockages
# but never active area, so a partition or SRAM left as an abstract fails.
import sys

import pya


def fail(text):
    print(f"GDS cells: FAIL, {text}", flush=True)
    sys.exit(1)


try:
    wanted = {name: int(count) for name, count in (item.split(":") for item in expect.split())}
except ValueError:
    fail(f"cannot read the expected cells '{expect}'")
if not wanted:
    fail("no expected cells given")

# Read the layout
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"cannot read {gds}: {error}")
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {gds}")
tops = [cell.name for cell in layout.top_cells()]
print(f"GDS cells: {gds}, top cells {' '.join(tops)}, {layout.cells()} cells", flush=True)
if tops != [top]:
    fail(f"top cells {' '.join(tops)}, expected {top} alone")

# Count the shapes of each cell and its hierarchy
layers = list(layout.layer_indexes())
own_shapes = {}
for index in top_cell.called_cells() + [top_cell.cell_index()]:
    cell = layout.cell(index)
    own_shapes[index] = sum(cell.shapes(layer).size() for layer in layers)

holds_geometry = {}


def geometry(index):
    if index not in holds_geometry:
        cell = layout.cell(index)
        holds_geometry[index] = own_shapes[index] > 0 or any(
            geometry(child) for child in cell.each_child_cell())
    return holds_geometry[index]


# Some of the kit's SRAM leaf cells are empty, so only the top's own children are held to it
children = set(top_cell.each_child_cell())
empty = sorted(layout.cell(index).name for index in children if not geometry(index))
print(f"GDS cells: {len(own_shapes)} cells under {top}, {len(children)} placed by it, "
      f"{len(empty)} of those without geometry", flush=True)
active = layout.find_layer(1, 0)
if active is None:
    fail(f"no Activ layer (1/0) in {gds}")

# Count the placements of the expected cells in the top cell
placed = {}
for instance in top_cell.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + instance.size()
failures = []
for name, count in wanted.items():
    index = layout.cell(name).cell_index() if layout.cell(name) is not None else None
    if index is not None:
        cell = layout.cell(name)
        has_active = not cell.begin_shapes_rec(active).at_end()
        print(f"GDS cells: {name} placed {placed.get(name, 0)} times, {own_shapes.get(index, 0)} shapes "
              f"of its own, {len(list(cell.each_child_cell()))} child cells, "
              f"{'with' if has_active else 'without'} active area", flush=True)
        if not has_active:
            failures.append(f"{name} holds no active area")
    if placed.get(name, 0) != count:
        failures.append(f"{name} placed {placed.get(name, 0)} times, expected {count}")
if empty:
    failures.append(f"{len(empty)} cells without geometry: {' '.join(empty[:10])}")
if failures:
    fail("; ".join(failures))
print(f"GDS cells: PASS, {' '.join(f'{name} x{count}' for name, count in wanted.items())} merged in {top}",
      flush=True)
