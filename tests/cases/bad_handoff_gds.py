# $PYTHON_EXE tests/cases/bad_handoff_gds.py TOP SHARD: a top GDS that places seven partitions, and the
# partition's GDS, each cell a single box, which tools/handoff/check_gds.py must refuse
import sys

import klayout.db as db

top_path, shard_path = sys.argv[1], sys.argv[2]
for path, copies in ((top_path, 7), (shard_path, 0)):
    layout = db.Layout()
    layout.dbu = 0.00025
    shard = layout.create_cell("upp_shard")
    shard.shapes(layout.layer(1, 0)).insert(db.DBox(0, 0, 196.56, 140.40))
    if copies:
        top = layout.create_cell("upp_top")
        for index in range(copies):
            top.insert(db.DCellInstArray(shard.cell_index(), db.DTrans(index * 206.28, 0)))
    layout.write(path)
