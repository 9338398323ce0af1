# ============================================================================
# bump_sources.py  Supply feed points of the top's bump sites
# ============================================================================
# Run by openroad -python on the top's power-grid database. Writes the
# [power] sources table of signoff/xpm_tracker.toml between its markers.
#
# Each rail has a bump every 50 um in x and y, the two rails offset by half
# a pitch in both directions. A bump is a 16 um pad that touches every M9
# strap of its rail beneath it, so each such strap gets feed points at the
# pad's centre row and 6 um above and below it.
import os
import re
import sys

import odb

PITCH_UM = 50.0
PAD_UM = 16.0
ROW_OFFSETS_UM = (-6.0, 0.0, 6.0)
OFFSETS = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}
BEGIN = "# begin bump sources (written by scripts/bump_sources.py)"
END = "# end bump sources"

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["TRACKER_PDN_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.xMax() / dbu
height = die.yMax() / dbu

lines = [BEGIN]
for name, (x0, y0) in OFFSETS.items():
    straps = []
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            straps.append(((box.xMin() + box.xMax()) / 2 / dbu))
    if not straps:
        sys.exit(f"bump_sources: no M9 strap on {name}")
    points = []
    y = y0
    while y <= height - PAD_UM / 2:
        x = x0
        while x <= width - PAD_UM / 2:
            under = [s for s in straps if abs(s - x) <= PAD_UM / 2]
            if not under:
                sys.exit(f"bump_sources: the {name} bump at ({x}, {y}) covers no strap")
            for strap in under:
                for offset in ROW_OFFSETS_UM:
                    points.append(f'["M9", {strap:.3f}, {y + offset:.3f}]')
            x += PITCH_UM
        y += PITCH_UM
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
