import sys

import klayout.db as db

top_path, shard_path, copies = sys.argv[1], sys.argv[2], int(sys.argv[3])
failed = []

top = db.Layout()
top.read(top_path)
shard = db.Layout()
shard.read(shard_path)
top_cells = [cell.name for cell in top.top_cells()]
shard_cells = [cell.name for cell in shard.top_cells()]
if top_cells != ["upp_top"]:
    failed.append(f"top cells of {top_path}: {top_cells}")
if shard_cells != ["upp_shard"]:
    failed.append(f"top cells of {shard_path}: {shard_cells}")

# instances of each cell that the top places directly
placed = {}
for instance in top.top_cells()[0].each_inst():
    name = top.cell(instance.cell_index).name
    placed[name] = placed.get(name, 0) + instance.size()
if placed.get("upp_shard", 0) != copies:
    failed.append(f"upp_top places {placed.get('upp_shard', 0)} upp_shard instances, not {copies}")

# the merged partition against its own GDS
merged = top.cell("upp_shard")
own = shard.cell("upp_shard")
if merged is None or own is None or merged.is_empty():
    failed.append("no upp_shard layout")
else:
    merged_box = merged.dbbox()
    own_box = own.dbbox()
    if merged_box != own_box:
        failed.append(f"upp_shard in the top spans {merged_box}, its own GDS {own_box}")
    print(f"upp_shard: {placed.get('upp_shard', 0)} copies in upp_top, {merged_box.width():.3f} x {merged_box.height():.3f} um,"
          f" the same outline as {shard_path}")

# cells without layout: the sensor at the top, the SRAMs in each partition
for layout, parent, name in ((top, "upp_top", "pvt_sensor"), (shard, "upp_shard", "fakeram_256x128")):
    cell = layout.cell(name)
    if cell is None:
        print(f"note: no cell {name}")
        continue
    count = sum(instance.size() for instance in layout.cell(parent).each_inst() if instance.cell_index == cell.cell_index())
    state = "an empty cell, with no layout" if cell.is_empty() else "with layout"
    print(f"note: {name} is {state}; {parent} places {count}")

for item in failed:
    print(f"FAIL gds: {item}")
if failed:
    sys.exit(1)
print(f"PASS gds: upp_top holds {copies} upp_shard instances")
