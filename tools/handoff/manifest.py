import datetime
import fnmatch
import hashlib
import os
import subprocess
import sys

folder, manifest_name = sys.argv[1], sys.argv[2]
header = [line.strip() for line in sys.argv[3].split("|")]
sources = sys.argv[4].split()
expected = sys.argv[5].split()


# how each view is made; the first pattern that matches
ORIGINS = [
    ("gds/upp_top.gds", "copy of the top's layout GDS, with the partition's GDS merged into its eight instances"),
    ("gds/upp_shard.gds", "copy of the partition's layout GDS"),
    ("lef/upp_top.lef", "write_abstract_lef on the top's layout, each supply's bumps as the ports of one pin"),
    ("lef/upp_shard.lef", "copy of the partition's abstract LEF that sign-off reads (build/upp_shard/abstract)"),
    ("lib/upp_top_*.lib", "write_timing_model on the top's layout and SPEF, this corner alone, flow mode, no driving cells"),
    ("lib/upp_shard_*.lib", "copy of the partition's sign-off view (build/upp_shard/abstract_signoff)"),
    ("netlist/*_pg.v", "write_verilog -include_pwr_gnd on the layout, every cell, for LVS"),
    ("netlist/*.v", "write_verilog on the layout, without tap, filler and decap cells"),
    ("spef/*.spef", "extract_parasitics on the layout with the kit's rules, for every corner"),
    ("sdc/upp_shard_budgets_*.sdc", "the input and output delays of the partition's SDC of this mode"),
    ("sdc/*.sdc", "write_sdc after the level's SDC in this mode, three corners loaded"),
    ("sensor/pvt_sensor.sv", "copy of rtl/top/pvt_sensor.sv, the sensor's stub"),
    ("sensor/*", "copy of the sensor's committed view in views/"),
    ("flat_timing.txt", "verdicts, figures and worst paths at the shard pins of the own flat timing check, four sessions"),
    ("logs/flat/*", "input or log of a flat timing session"),
    ("logs/bad/*", "a bad input that a check refused, or its log"),
    ("logs/*", "log of a session or check"),
]


def origin(path):
    return next(text for pattern, text in ORIGINS if fnmatch.fnmatch(path, pattern))


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def walk():
    found = []
    for root, _, names in os.walk(folder):
        for name in names:
            path = os.path.relpath(os.path.join(root, name), folder)
            if path != manifest_name:
                found.append(path)
    return sorted(found)


failed = []
for path in expected:
    full = os.path.join(folder, path)
    if not os.path.isfile(full) or os.path.getsize(full) == 0:
        failed.append(f"{path} is missing or empty")
files = walk()
for path in files:
    if path not in expected and not path.startswith("logs/"):
        failed.append(f"{path} is no hand-off view")
for item in failed:
    print(f"FAIL manifest: {item}")
if failed:
    sys.exit(1)

commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout.splitlines()
rows = [f"# commit\t{commit}",
        f"# working tree\t{'dirty, ' + str(len(changes)) + ' changed or untracked paths' if changes else 'clean'}",
        f"# written\t{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M UTC}"]
rows += [f"# {line}" for line in header]
rows.append("# kind\tpath\tbytes\tsha256\tmade by")
for path in sources:
    rows.append(f"source\t{path}\t{os.path.getsize(path)}\t{digest(path)}\tread by make handoff")
for path in files:
    full = os.path.join(folder, path)
    kind = "log" if path.startswith("logs/") else "view"
    rows.append(f"{kind}\t{path}\t{os.path.getsize(full)}\t{digest(full)}\t{origin(path)}")
with open(os.path.join(folder, manifest_name), "w") as file:
    file.write("\n".join(rows) + "\n")

# read back: every file in the folder stands in the manifest with its size
listed = {row.split("\t")[1]: int(row.split("\t")[2]) for row in rows if row.split("\t")[0] in ("view", "log")}
missing = [path for path in walk() if listed.get(path) != os.path.getsize(os.path.join(folder, path))]
if missing:
    print(f"FAIL manifest: not listed as they are: {missing}")
    sys.exit(1)
views = sum(1 for row in rows if row.startswith("view\t"))
print(f"PASS manifest: {views} views and {len(listed) - views} logs listed, {len(sources)} sources, commit {commit[:12]}")
