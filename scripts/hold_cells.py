#!/usr/bin/env python3
"""Hold cells of a layout

Counts the instances that hold repair inserted (named hold*) in a DEF and
sums their area from the cells' LEF.
"""

import re
import sys
from collections import Counter


def fail(message):
    print("hold cells: FAIL, " + message)
    sys.exit(1)


def main():
    if len(sys.argv) < 3:
        fail("usage: hold_cells.py DEF LEF...")
    sizes = {}
    for lef in sys.argv[2:]:
        master = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = float(words[1]) * float(words[3])

    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail(str(error))
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail("no COMPONENTS section in " + sys.argv[1])
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        fail("read %d components, the DEF declares %s" % (len(components), section.group(1)))

    masters = Counter(master for name, master in components if name.startswith("hold"))
    missing = [master for master in masters if master not in sizes]
    if missing:
        fail("no LEF size for " + " ".join(missing))
    for master, count in sorted(masters.items()):
        print("  %5d  %s" % (count, master))
    area = sum(sizes[master] * count for master, count in masters.items())
    print("hold cells: %d of %d instances, %.0f um2" % (sum(masters.values()), len(components), area))


if __name__ == "__main__":
    main()
