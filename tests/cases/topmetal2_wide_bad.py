"""Write a small GDS of TopMetal2 lines for the wide-line space check.

Two places break the rule and three keep to it, so the check must report
exactly two markers, centred at (134.59, 102.44) and (480.00, 102.50):
  x 100..   lines 8.33 um wide, 4.21 um apart over a run of 69.18 um (breaks)
  x 300..   lines 8.33 um wide, 5.00 um apart over a run of 69.18 um
  x 450..   a line 5.01 um wide beside one 2 um wide, 4.99 um apart over 60 um (breaks)
  x 600..   lines 8.33 um wide, 4.21 um apart over a run of exactly 50 um
  x 800..   lines 5.00 um wide, 2.00 um apart over a run of 2000 um

Usage: klayout -b -r tests/cases/topmetal2_wide_bad.py -rd output=OUT.gds
"""

import pya as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("wide_bad")
topmetal2 = layout.layer(134, 0)


def line(x0, y0, x1, y1):
    top.shapes(topmetal2).insert(db.DBox(x0, y0, x1, y1))


# the pair of the layout of the pad connections, as drawn
line(100.00, 92.00, 189.18, 100.33)
line(93.00, 104.54, 169.18, 112.87)
# the same at 5 um
line(300.00, 92.00, 389.18, 100.33)
line(293.00, 105.33, 369.18, 113.66)
# just wider than 5 um beside a narrow line
line(450.00, 95.00, 510.00, 100.01)
line(450.00, 105.00, 510.00, 107.00)
# a run of exactly 50 um
line(600.00, 92.00, 650.00, 100.33)
line(600.00, 104.54, 650.00, 112.87)
# two ring sides 5 um wide
line(800.00, 93.00, 2800.00, 98.00)
line(800.00, 100.00, 2800.00, 105.00)

layout.write(output)  # noqa: F821, given by klayout's -rd
