# =============================================================================
# check_gds.py - partition layout merged into the top's GDS
# =============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--partition", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--partition-cell", default="scu_link")
parser.add_argument("--top-cell", default="scu")
parser.add_argument("--instances", type=int, default=4)
parser.add_argument("--empty", nargs="*", default=[])
parser.add_argument("--report")
arguments = parser.parse_args()

problems = []

# -----------------------------------------------------------------------------
# Layouts
# -----------------------------------------------------------------------------

partition = db.Layout()
partition.read(arguments.partition)
top = db.Layout()
top.read(arguments.top)

top_names = [cell.name for cell in top.top_cells()]
if top_names != [arguments.top_cell]:
    problems.append(f"top cells of {arguments.top} are {top_names}, not {arguments.top_cell}")
if [cell.name for cell in partition.top_cells()] != [arguments.partition_cell]:
    problems.append(f"{arguments.partition} has no single top cell {arguments.partition_cell}")

top_cell = top.cell(arguments.top_cell)
placed = top.cell(arguments.partition_cell)
if top_cell is None or placed is None:
    print(f"FAIL {arguments.top} holds no {arguments.top_cell} with {arguments.partition_cell} in it")
    sys.exit(1)

# -----------------------------------------------------------------------------
# Partition instances
# -----------------------------------------------------------------------------

instances = [inst for inst in top_cell.each_inst() if inst.cell.name == arguments.partition_cell]
origins = sorted((inst.trans.disp.x * top.dbu, inst.trans.disp.y * top.dbu) for inst in instances)
if len(instances) != arguments.instances:
    problems.append(f"{len(instances)} instances of {arguments.partition_cell}, expected {arguments.instances}")

# -----------------------------------------------------------------------------
# Cells of the partition against their copies in the top
# -----------------------------------------------------------------------------

# Shapes are compared as merged geometry and labels per layer, so a cell
# whose every shape was read twice still matches. Such cells are counted,
# because the duplicates add to the file but not to the masks.
def layer_map(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}

def labels(cell, index):
    found = set()
    for shape in cell.shapes(index).each(db.Shapes.STexts):
        found.add((shape.text.string, shape.text.trans.disp.x, shape.text.trans.disp.y))
    return found

partition_layers = layer_map(partition)
top_layers = layer_map(top)
source = partition.cell(arguments.partition_cell)
names = [partition.cell(index).name for index in source.called_cells()] + [source.name]

matched = 0
doubled = []
for name in names:
    mine = partition.cell(name)
    theirs = top.cell(name)
    if theirs is None:
        problems.append(f"cell {name} is missing from the top")
        continue
    duplicated = False
    differs = False
    for key in sorted(set(partition_layers) | set(top_layers)):
        own = mine.shapes(partition_layers[key]) if key in partition_layers else None
        other = theirs.shapes(top_layers[key]) if key in top_layers else None
        own_count = own.size() if own is not None else 0
        other_count = other.size() if other is not None else 0
        if own_count == 0 and other_count == 0:
            continue
        own_region = db.Region(own) if own is not None else db.Region()
        other_region = db.Region(other) if other is not None else db.Region()
        if not (own_region ^ other_region).is_empty():
            problems.append(f"cell {name} differs on layer {key[0]}/{key[1]}")
            differs = True
            break
        own_labels = labels(mine, partition_layers[key]) if own is not None else set()
        other_labels = labels(theirs, top_layers[key]) if other is not None else set()
        if own_labels != other_labels:
            problems.append(f"cell {name} has other labels on layer {key[0]}/{key[1]}")
            differs = True
            break
        if other_count > own_count:
            duplicated = True
    if not differs:
        matched += 1
    if duplicated:
        doubled.append(name)

empty = sorted(cell.name for cell in top.each_cell() if cell.is_empty())
unexpected = [name for name in empty if not any(re.fullmatch(pattern, name) for pattern in arguments.empty)]
if unexpected:
    problems.append(f"cells without layout: {' '.join(unexpected)}")

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

lines = [
    f"instances {len(instances)} of {arguments.partition_cell} at "
    + ", ".join(f"({x:.3f}, {y:.3f})" for x, y in origins),
    f"cells {matched} of {len(names)} under {arguments.partition_cell} match the partition's GDS",
    f"cells {len(doubled)} hold shapes twice, with the same geometry",
    f"cells {len(empty)} without layout, each allowed" if not unexpected
    else f"cells {len(unexpected)} without layout that no pattern allows",
]
lines.extend(f"FAIL {problem}" for problem in problems)
print("\n".join(lines))
if arguments.report:
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
sys.exit(1 if problems else 0)
