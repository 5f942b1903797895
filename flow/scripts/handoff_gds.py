# ============================================================================
# handoff_gds.py : partitions inside the assembled GDS
# ============================================================================

import sys

import klayout.db as db

PARTITIONS = 8

top_path, port_path = sys.argv[1:3]
top_layout = db.Layout()
top_layout.read(top_path)
port_layout = db.Layout()
port_layout.read(port_path)


def fail(message):
    print(f"handoff: {top_path}: {message}")
    sys.exit(1)


def own_shapes(layout, cell):
    counts = {}
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            counts[str(layout.get_info(layer))] = count
    return counts


# ----------------------------------------------------------------------------
# Placements of the partition
# ----------------------------------------------------------------------------
top = top_layout.cell("mtp_top")
if top is None:
    fail("no cell mtp_top")
port = top_layout.cell("mtp_port")
if port is None:
    fail("no cell mtp_port")
placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == port.cell_index())
if placed != PARTITIONS:
    fail(f"mtp_port is placed {placed} times in mtp_top, not {PARTITIONS}")

# ----------------------------------------------------------------------------
# Partition content against its own GDS
# ----------------------------------------------------------------------------
# An unmerged partition leaves an empty cell of the same name, so the cell
# must hold the partition's own wiring and subcells.
reference = port_layout.cell("mtp_port")
if reference is None:
    fail(f"no cell mtp_port in {port_path}")
if port.dbbox() != reference.dbbox():
    fail(f"mtp_port spans {port.dbbox()}, its own GDS {reference.dbbox()}")
if port.child_cells() != reference.child_cells():
    fail(f"mtp_port uses {port.child_cells()} cells, its own GDS {reference.child_cells()}")
ours = own_shapes(top_layout, port)
theirs = own_shapes(port_layout, reference)
if ours != theirs:
    fail(f"mtp_port holds {sum(ours.values())} shapes of its own, its own GDS {sum(theirs.values())}")

print(f"handoff: {top_path}: mtp_port placed {placed} times, {port.child_cells()} cells and "
      f"{sum(ours.values())} shapes as in {port_path}")
