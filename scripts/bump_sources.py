# ============================================================================
# bump_sources.py  Supply feed points of the top's bump sites
# ============================================================================
# Run by openroad -python on the top's power-grid database. Writes the
# [power] sources table of signoff/xpm_tracker.toml between its markers.
#
# The bump sites form one array, centred on the die, with a column every
# 25 um and a row every 50 um. Columns alternate between VDD and VSS, so
# each rail has a bump every 50 um in x and in y, and no edge of the die is
# more than half a pitch from a bump of either rail. A bump is a 16 um pad
# that touches every M9 strap of its rail beneath it, so each such strap gets
# feed points at the pad's centre row and 6 um above and below it.
import os
import re
import sys

import odb

COLUMN_UM = 25.0
ROW_UM = 50.0
PAD_UM = 16.0
ROW_OFFSETS_UM = (-6.0, 0.0, 6.0)
RAILS = ("VDD", "VSS")
BEGIN = "# begin bump sources (written by scripts/bump_sources.py)"
END = "# end bump sources"

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["TRACKER_PDN_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.xMax() / dbu
height = die.yMax() / dbu

def centred(length, pitch):
    count = int((length - PAD_UM) // pitch) + 1
    first = (length - (count - 1) * pitch) / 2
    return [first + index * pitch for index in range(count)]


columns = centred(width, COLUMN_UM)
rows = centred(height, ROW_UM)
print(f"bump_sources: {len(columns)} columns from {columns[0]:.2f} um, {len(rows)} rows from {rows[0]:.2f} um")

lines = [BEGIN]
for rail_index, name in enumerate(RAILS):
    straps = []
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            straps.append(((box.xMin() + box.xMax()) / 2 / dbu))
    if not straps:
        sys.exit(f"bump_sources: no M9 strap on {name}")
    points = []
    for y in rows:
        for x in columns[rail_index::2]:
            under = [s for s in straps if abs(s - x) <= PAD_UM / 2]
            if not under:
                sys.exit(f"bump_sources: the {name} bump at ({x:.2f}, {y:.2f}) covers no strap")
            for strap in under:
                for offset in ROW_OFFSETS_UM:
                    points.append(f'["M9", {strap:.3f}, {y + offset:.3f}]')
    lines.append(f"sources.{name} = [")
    for index in range(0, len(points), 4):
        lines.append("  " + ", ".join(points[index:index + 4]) + ",")
    lines.append("]")
    print(f"bump_sources: {name} {len(points)} feed points")
lines.append(END)

path = os.environ.get("TOML", "signoff/xpm_tracker.toml")
text = open(path).read()
pattern = re.compile(re.escape(BEGIN) + ".*?" + re.escape(END), re.S)
if not pattern.search(text):
    sys.exit(f"bump_sources: no markers in {path}")
open(path, "w").write(pattern.sub(lambda match: "\n".join(lines), text))
