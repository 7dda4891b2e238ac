Current density of the grid at 1.25 times the composed virus
============================================================

The records "Composed power virus and its IR maps" and "Grid over the
switch band and its IR maps" checked the static drop of the core grid at
1.25 times the composed power virus. This record checks the current of
every grid wire and via at the same load against the DC current limits of
the kit. Every segment and via of the special wiring is within its limit
on both rails. The worst is a Metal1 rail of VSS at 38% of its limit.

Method
------

``make em-virus`` runs the grid step of ``scripts/ir_maps.tcl`` as ``make
ir-virus`` does, with the same loads, sources and scaling, and with
``IR_EM=1``. The solver then writes the current of each of its resistors
(``-enable_em -em_outfile``). It reproduces the drop of the IR record
(7.82 mV VDD, 7.26 mV VSS), so the loads are the same. The solver's file
gives two nodes (layer, x, y) and a current for each wire segment and via,
but no width and no cut count. The grid step therefore also writes each
rail's special wires and the shapes of its special vias from the layout.
``scripts/em_check.py`` then judges each segment and via:

- A wire segment is judged if both its ends and its whole length lie on
  the rail's special wires or via metal. Its width is the narrowest
  cross-section of that metal along the segment, perpendicular to the
  current. The limit is the layer's value times that width.
- A via of the solver is given to the layout via whose cuts lie nearest
  to its two nodes. The current of each layout via is divided evenly over
  its cuts, and each cut is judged against the cut layer's value.
- Segments that lie in pin shapes of cells, SRAMs, PHYs and pads, outside
  the special wires, are counted and listed with their largest current,
  but not judged.

The check fails if a segment or via is over its limit, if a layer that
carries current has no limit, if a solver via has no cut of the layout
within 10 um, or if the current file is missing, empty or has a line that
the judge can't read. ``make em-virus-bad`` runs the judge on two small
cases in tests/cases, a Metal5 strap over its limit and a current file
with a cut line, and passes only if each fails for its own reason:

.. code-block:: text

   em: FAIL, 1 segments and vias are over their DC limit
   em: FAIL, tests/cases/em_unparsed.csv line 3: unparsed line: Metal5,50.0000,10.0000,Metal5,90.0000
   em-virus-bad: both bad cases fail as they must

Limits
------

The limits are read from the DCCURRENTDENSITY AVERAGE values of the kit's
standard-cell technology LEF (``sg13g2_tech.lef`` of ``sg13g2_stdcell``).

=========================  ===================
layer                      DC limit
=========================  ===================
Metal1                     1 mA/um of width
Metal2 to Metal5           2 mA/um of width
TopMetal1                  15 mA/um of width
TopMetal2                  16 mA/um of width
Via1 to Via4               0.4 mA per cut
TopVia1                    1.4 mA per cut
TopVia2                    10 mA per cut
=========================  ===================

The LEF standard reads a cut layer's value as mA per um2 of cut area. The
kit's process specification (SG13G2 Process Specification, Maximum
Current Densities) gives the same figures in mA per via, so the check
applies them per cut. The specification states them for less than 0.01%
failures in 11 years at 105 °C. The check uses them at that temperature
as they stand. No temperature derating is applied. The specification's
fixed currents for narrow lines (0.36 mA on Metal1 up to 0.36 um, 0.6 mA
on Metal2 to Metal5 up to 0.3 um) are not in the LEF and are not used.
The width rule gives a lower limit on the narrow via-stack metal of Metal2
to Metal4, and the Metal1 rails are 0.44 um wide.

Results
-------

The layout is the signed-off layout of the third whole sign-off (commit
``7ada331``): its ``8_finish.def`` and the composed virus of that run
(``virus/virus_power.tsv``, 133.32 mW on the core grid, 166.65 mW or
138.9 mA per rail at 1.25 times). The figures come from ``make em-virus``
in the tree of this change, with ``build/flow/8_finish.def`` and
``build/virus/virus_power.tsv`` linked to that run's files and the composed
table kept as it was (``-o build/virus/virus_power.tsv``).

.. code-block:: text

   ir: VDD 7.82 mV (0.652%), VSS 7.26 mV (0.605%), limit 24.0 mV (2% of 1.2 V) at 1.25 times 133.32 mW
   em:   Metal1      275897    0.1675     0.44 um    0.4400   38.07%     0  (1470.17, 415.80) to (1470.43, 415.80)
   em: passed, every segment and via of the special wiring is within its DC limit

The worst segment or via of each layer. "Judged" counts wire segments of
the solver, or vias of the layout. Places are in um.

VDD:

==========  =======  ==========  ===========  ========  ======  ====  ===========================================
layer       judged   worst       width, cuts  limit     ratio   over  place
==========  =======  ==========  ===========  ========  ======  ====  ===========================================
Metal1      283,353  0.093 mA    0.44 um      0.44 mA   21.2%   0     rail, (1416.52 to 1416.78, 412.02)
Via1        13,812   0.0074 mA   12 cuts      0.4 mA    1.9%    0     (366.16, 1561.14)
Metal2      276      0.0037 mA   0.29 um      0.58 mA   0.6%    0     (363.90 to 366.37, 1561.14)
Via2        13,812   0.0074 mA   12 cuts      0.4 mA    1.9%    0     (366.16, 1561.14)
Metal3      552      0.0003 mA   0.20 um      0.40 mA   0.1%    0     (363.90 to 366.16, 1561.14)
Via3        13,812   0.0074 mA   12 cuts      0.4 mA    1.9%    0     (366.16, 1561.14)
Metal4      276      0.0003 mA   0.29 um      0.58 mA   0.1%    0     (2380.07 to 2382.53, 1009.26)
Via4        16,212   0.0074 mA   12 cuts      0.4 mA    1.9%    0     (366.16, 1561.14)
Metal5      5,604    0.250 mA    2.00 um      4.0 mA    6.2%    0     (1939.15, 2326.80) to (1943.56, 2327.52)
TopVia1     15,060   0.171 mA    2 cuts       1.4 mA    12.2%   0     (2038.06, 2327.52)
TopMetal1   15,983   1.99 mA     2.20 um      33 mA     6.0%    0     (2038.06, 2362.50 to 2380.28)
TopVia2     2,884    0.99 mA     2 cuts       10 mA     9.9%    0     (2038.06, 2380.28)
TopMetal2   8,117    9.71 mA     5.00 um      80 mA     12.1%   0     (1287.50 to 1298.50, 364.00)
==========  =======  ==========  ===========  ========  ======  ====  ===========================================

VSS:

==========  =======  ==========  ===========  ========  ======  ====  ===========================================
layer       judged   worst       width, cuts  limit     ratio   over  place
==========  =======  ==========  ===========  ========  ======  ====  ===========================================
Metal1      275,897  0.168 mA    0.44 um      0.44 mA   38.1%   0     rail, (1470.17 to 1470.43, 415.80)
Via1        14,178   0.0207 mA   5 cuts       0.4 mA    5.2%    0     (2132.56, 2366.28)
Metal2      277      0.0031 mA   0.29 um      0.58 mA   0.5%    0     (370.90 to 373.37, 1020.60)
Via2        14,178   0.0207 mA   5 cuts       0.4 mA    5.2%    0     (2132.56, 2366.28)
Metal3      554      0.0003 mA   0.20 um      0.40 mA   0.1%    0     (2373.07 to 2375.32, 2109.24)
Via3        14,178   0.0207 mA   5 cuts       0.4 mA    5.2%    0     (2132.56, 2366.28)
Metal4      277      0.0003 mA   0.29 um      0.58 mA   0.1%    0     (2373.07 to 2375.53, 2109.24)
Via4        16,978   0.0207 mA   5 cuts       0.4 mA    5.2%    0     (2132.56, 2366.28)
Metal5      6,574    0.572 mA    2.00 um      4.0 mA    14.3%   0     (2151.46, 2337.52) to (2154.36, 2336.80)
TopVia1     15,662   0.335 mA    2 cuts       1.4 mA    23.9%   0     (2132.56, 2337.52)
TopMetal1   16,584   4.27 mA     2.20 um      33 mA     12.9%   0     (2132.56, 2357.20 to 2370.78)
TopVia2     3,039    1.04 mA     2 cuts       10 mA     10.4%   0     (1423.81, 371.00)
TopMetal2   8,153    6.04 mA     5.00 um      80 mA     7.6%    0     (1452.16 to 1461.61, 371.00)
==========  =======  ==========  ===========  ========  ======  ====  ===========================================

The via currents are per cut. Nothing is over its limit. The Metal1 rails
come nearest to it, because each 0.44 um rail carries its cells' current
to the next via stack. The worst VSS vias from Via1 to TopVia1 stand in
one strap stack at x = 2,132.56 um, y = 2,337 to 2,366 um, in front of
``u_pad_vss_2``.

Middle VSS pads
---------------

``u_pad_vss_1`` (north) and ``u_pad_vss_4`` (south) reach the core ring
through seven pad strap vias with 24 TopVia2 cuts in all, where the
outer VSS pads have 44 (west) and 52 (east). Summed from ``VSS.vias.tsv`` of the
run:

=============  ====  ========  ================  ==========================
pad            cuts  current   mean per cut      most loaded via, per cut
=============  ====  ========  ================  ==========================
u_pad_vss_1    24    6.44 mA   0.27 mA (2.7%)    0.57 mA (5.7% of 10 mA)
u_pad_vss_4    24    6.68 mA   0.28 mA (2.8%)    0.58 mA (5.8% of 10 mA)
=============  ====  ========  ================  ==========================

The outer pads' strap vias carry 7.1 to 8.6 mA, 0.16 to 0.17 mA per cut.
Even if all of a sixth of the rail's 138.9 mA passed through the 24 cuts,
each would carry 0.96 mA, under a tenth of its limit. The halved cut count
is therefore no current-density problem at this load.

Not checked
-----------

- The cut limits are applied per cut, as the process specification gives
  them. Read as the LEF standard defines them (mA per um2 of cut area,
  ``--cut-limit per-area``), Via1 to Via4 would allow 0.0144 mA and
  TopVia1 0.247 mA per cut. VDD would then stand at 51.5% and 69.3%, but
  on VSS four vias of each layer from Via1 to Via4 and three TopVia1 vias,
  in the strap stack at x = 2,132.56 um, would be over (143% and 135%).
- No temperature derating. The limits hold at 105 °C as the kit states
  them, and no other junction temperature was assumed.
- DC (average) current alone. Peak and RMS current, and the current of
  the switching events, were not computed. The load is the static 1.25
  times virus of the IR records, with every SRAM charged a write and a
  read in each cycle.
- Pin shapes were not judged. This covers the cells' Metal1 pins (at most
  0.13 mA), the SRAM and PHY pins, and the pad cells' and bond pads'
  metal, including the rails of the pad ring, which carry core current
  between pads. The largest there is 20.1 mA in the bond pad of
  ``u_pad_vdd_5`` on TopMetal2 (70 um wide), 10.1 mA in the TopMetal1
  ring port of ``u_pad_vss_2`` (18 um wide) and 1.1 to 1.7 mA on Metal2 to
  Metal5 in bond pads and ring ports. By the pads' LEF widths these are
  far inside the layers' limits, but the check does not read the pins'
  geometry, so they were not judged.
- Widths are those of the special wires and via metal alone, which can
  only be narrower than the metal the solver uses. Where the solver merges
  close vias into one node, the check charges the whole current to one
  layout via, so that via's figure can be higher and its neighbour's lower
  than on silicon. The pad strap vias above share nodes with the grid's
  own TopVia2 vias beside them. In front of each middle VSS pad, four of
  the 13 TopVia2 vias (two of them pad strap vias) carry no current in the
  table, so the sums per pad are the firmer figures.
- The solver's node pitch limits the resolution. Current that crowds at a
  strap end or around a via inside one solver segment is not seen.
