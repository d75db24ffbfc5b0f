# A copy of a routed database whose core clock root buffer is a hold buffer
# (openroad -python -exit tests/clock_regions/weak_root.py DATABASE.odb COPY.odb).
# The weak root drives the trunk late, so every core_clk sink leaves the
# insertion window and own-clock-regions must fail on the copy.

import sys

import odb

WEAK = "HB1xp67_ASAP7_75t_R"

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python -exit tests/clock_regions/weak_root.py DATABASE.odb COPY.odb")
db = odb.dbDatabase.create()
if odb.read_db(db, sys.argv[1]) is None or db.getChip() is None:
    sys.exit(f"weak_root: cannot read {sys.argv[1]}")
root = db.getChip().getBlock().findInst("clock_root")
if root is None:
    sys.exit("weak_root: no instance clock_root")
master = None
for lib in db.getLibs():
    master = master or lib.findMaster(WEAK)
if master is None or not root.swapMaster(master):
    sys.exit(f"weak_root: cannot make clock_root a {WEAK}")
odb.write_db(db, sys.argv[2])
print(f"weak_root: clock_root is now {WEAK} in {sys.argv[2]}")
