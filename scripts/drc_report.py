# List the markers of KLayout DRC reports, rule by rule, for reading a run's findings
#
# klayout -b -r scripts/drc_report.py -rd reports="MAIN.lyrdb EXTRA.lyrdb"
#
# Prints each rule with markers and its first three places in um, each in the frame of the cell
# that the marker lies in, and the total. It judges nothing: it exits 1 only when a report is
# missing or can't be read.

import os
import sys
import pya

failed = False
total = 0
names = reports.split() if "reports" in globals() else []
if not names:
    print("FAIL no report named")
    sys.exit(1)
for name in names:
    if not os.path.isfile(name):
        print("FAIL %s: no report" % name)
        failed = True
        continue
    database = pya.ReportDatabase("")
    try:
        database.load(name)
    except Exception as error:
        print("FAIL %s: can't be read (%s)" % (name, error))
        failed = True
        continue
    count = 0
    for category in database.each_category():
        places = []
        found = 0
        for item in database.each_item_per_category(category.rdb_id()):
            found += 1
            if len(places) < 3:
                for value in item.each_value():
                    if value.is_box() or value.is_polygon() or value.is_edge_pair() or value.is_edge():
                        box = (value.box() if value.is_box() else
                               value.polygon().bbox() if value.is_polygon() else
                               value.edge_pair().bbox() if value.is_edge_pair() else value.edge().bbox())
                        cell = database.cell_by_id(item.cell_id())
                        places.append("(%.3f, %.3f) in %s" % (box.left, box.bottom, cell.name() if cell else "?"))
                        break
        if found:
            print("%s: %s: %d markers, at %s" % (os.path.basename(name), category.name(), found, "; ".join(places)))
        count += found
    print("%s: %d markers over %d rules" % (name, count, sum(1 for _ in database.each_category())))
    total += count

print("%d markers in all" % total)
if failed:
    sys.exit(1)
