# Hand-off GDS of the top, with and without the partitions' layout

import sys

import klayout.db as db

# Read the arguments, each NAME=VALUE
settings = dict(argument.split("=", 1) for argument in sys.argv[1:])
merged_file = settings["merged"]
partition_file = settings["partition"]
own_file = settings.get("own")
design = settings.get("design", "rtt_top")
block = settings.get("block", "rtt_partition")
failures = []


def describe(cell):
    box = cell.dbbox()
    shapes = sum(cell.shapes(layer).size() for layer in cell.layout().layer_indexes())
    return f"{sum(1 for _ in cell.each_inst())} instances, {shapes} shapes, {box.width():.3f} x {box.height():.3f} um"


# Read the partition's own layout
partition = db.Layout()
partition.read(partition_file)
own_partition = partition.cell(block)
if own_partition is None:
    sys.exit(f"FAIL: no cell {block} in {partition_file}")
print(f"{partition_file}: {block} has {describe(own_partition)}")

# Find the partition cell in the merged top and compare it with the partition's own layout
layout = db.Layout()
layout.read(merged_file)
top = layout.cell(design)
inside = layout.cell(block)
if top is None or inside is None:
    sys.exit(f"FAIL: {merged_file} lacks cell {design if top is None else block}")
placed = sum(inst.size() for inst in top.each_inst() if inst.cell_index == inside.cell_index())
print(f"{merged_file}: {design} places {block} {placed} times, and {block} has {describe(inside)}")
if placed != 4:
    failures.append(f"{design} places {block} {placed} times, not 4")
if inside.is_empty():
    failures.append(f"{block} in {merged_file} is empty, so the partitions' layout was not merged")
elif describe(inside) != describe(own_partition):
    failures.append(f"{block} in {merged_file} differs from {partition_file}")
if failures:
    for failure in failures:
        print(f"FAIL: {failure}")
    sys.exit(1)

# Write the top alone, with the partition cell left empty for the partition's own GDS
if own_file:
    inside.clear()
    layout.cleanup([top.cell_index()])
    layout.write(own_file)
    print(f"wrote {own_file} with {block} empty")
