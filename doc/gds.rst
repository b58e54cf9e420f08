GDS
===

The final layout is ``build/coastline/6_final.gds``, with the top cell
``coastline_chip``. You build it with ``make gds``, which runs
``flow/stages/gds.py`` on ``6_final.odb``. The stage writes a DEF of the
database, streams it with the ORFS script ``util/def2stream.py`` and the
kit's layouts of the standard cells, I/O cells, bond pad and SRAMs, adds the
kit's seal ring at the die size and fills every layer from Activ to
TopMetal2. Its work files (``6_final_stream.def``, ``6_final.lyt``, the seal
ring and the merged layout before fill) and their logs are written beside
the GDS. The stage can be pointed at another database and output with
``--odb`` and ``--gds``.

Streaming
---------

The klayout technology file names its LEF files relative to the folder of
the DEF. A DEF read from another folder loses the LEF vias and cells with
only a warning, so the stage writes the DEF and the technology file into one
folder and stops on either of the following.

* a warning of the DEF reader about a macro, a via or a LEF file
* a count of instances or vias in the GDS top cell that differs from the DEF

With the technology file made for the wrong folder, the stage stopped on the
``Macro not found in LEF file`` warnings. With one LEF via added to the DEF
and the warning check switched off, it stopped with "59783 of 59784 vias".

The SRAM layouts contain empty placeholder cells of the bit array
(``RM_IHPSG13_1P_BITKIT_16x2_*``). They are allowed to stay empty, as in the
platform's configuration.

Seal ring
---------

The seal ring is the kit's ``sealring.py`` at the die area of the database,
2,600.64 um square. Its metal lies from 32.2 to 36.4 um inside the die edge,
33.6 um outside the bond pads, and fill is placed only inside it.

Fill
----

The kit's ``filler.py`` is too slow for this die, so the stage fills with
klayout's ``fill_region``. Every fill shape is on datatype 22 of its layer
and keeps the spacing below from every shape of the layout.

============= ===================== =========== ============================
Layers        Shape (um)            Pitch (um)  Kept out of
============= ===================== =========== ============================
Activ         3.4 x 3.6             4.6 x 4.8   every cell outline, row and
                                                hard placement blockage,
                                                1.6 um around them
GatPoly       3.8 x 4.0, over the   4.6 x 4.8   as Activ
              Activ fill
Metal1-5      squares, then strips  see below   0.42 um from the layer, from
              1.0 um wide                       every outline with the layer,
                                                from the keep-out and from
                                                other fill
TopMetal1-2   6.0 square            10.0        3.0 um from the layer and
                                                every outline with the layer
============= ===================== =========== ============================

The GatPoly fill covers the Activ fill of its tile with 0.2 um to spare
(GFil.j), so that both layers reach their density from the few areas that
are free of cells.

Metal1 to Metal5 are filled in four passes, each in the area that the
passes before it left free. The first pass places squares, the others
place strips 1.0 um wide (the least fill width, MFil.a1) and 4.0, 2.0 and
1.0 um long, laid along the routing direction of the layer, so that they
fit between routed wires. The spacing is the rule value of 0.42 um to the
layer (MFil.c) and to other fill (MFil.b). Each pass aligns its pattern
with every free polygon on its own, because a single grid from the die
origin misses most of the gaps between wires. Two free polygons that come
closer than 0.42 um can then get fill shapes that are too close, so a pass
drops every shape that is closer than 0.42 um to another shape of the same
pass.

========= ================ =============== ====================
Layer     Routing          Squares (um)    Square pitch (um)
========= ================ =============== ====================
Metal1    horizontal       3.0             3.6
Metal2    vertical         3.6             4.2
Metal3    horizontal       3.0             3.6
Metal4    vertical         3.0             3.6
Metal5    horizontal       2.4             3.6
========= ================ =============== ====================

Metal2 gets the largest squares because its routing is sparse in the core,
while Metal5 crosses the SRAMs almost without wires and gets small squares
to keep its global density below the 60% limit (M5.k).

Keep-out
--------

The NE corner of the core, 468.72 um square, is reserved for the process
monitor and temperature diode. Their layout is inherited and is merged
into the keep-out later with its own wiring. The database marks the
keep-out with a hard placement blockage and obstructions on Metal1 to
Metal5.

The stage puts no Activ, GatPoly or Metal1 to Metal5 fill into the
keep-out, and keeps metal fill 0.42 um away from its edge. Fill is not
routing, but fill placed now would lie on or next to the shapes of the
monitor when its layout is merged, and would change the parasitics of the
structures that the monitor measures. Because the monitor brings its own
density, the keep-out is counted empty here, which is the worst case for
every density window that covers it. TopMetal1 and TopMetal2 fill may
cross it, like the grid straps.

With the keep-out empty, the 800 um windows over it are the lowest on
Metal2 (about 26% against 25%) in ``edge-8``. If a later floorplan takes
more Metal2 from those windows, you will see M2Fil.h there first.

Results
-------

The figures below are from the routed database of ``edge-8``
(``6_final.odb``, 397,185 instances and 765,206 vias), streamed on three
cores. The metal fill is written as plain boxes, about 1.2 million of them,
and the GDS grew from 171 MB to 248 MB. The earlier fill kept 1.0 um from every metal shape and used one
square on a single grid, so it found almost no room in the routed core.
The density deck of the ``edge-8`` sign-off run reported 38 markers, which
are gone with the fill of the four passes.

=============================== ===========
Step                            Time (min)
=============================== ===========
DEF                             0.11
Seal ring                       0.05
Merge with the kit's layouts    0.30
Instance and via check          0.09
Fill                            3.04
Writing the GDS                 0.03
Total                           3.6
=============================== ===========

================ ============= ============
Rule             Single grid   Four passes
================ ============= ============
M2.j             1             0
M2Fil.h          17            0
M3Fil.h          9             0
M4Fil.h          10            0
M5Fil.h          1             0
================ ============= ============

The global densities below are those of the kit's density deck
(``run_drc.py --density_only``). Fill is the share of the die covered by
the stage's fill, as the stage prints it.

=========== ============ ============ ============ ============ ============
Layer       Fill before  Fill (%)     Density      Density (%)  Limits (%)
            (%)                       before (%)
=========== ============ ============ ============ ============ ============
Activ       7.26         7.26         38.70        38.70        35 to 55
GatPoly     9.01         9.01         18.65        18.65        15 or more
Metal1      14.52        15.22        43.88        44.57        35 to 60
Metal2      15.85        25.50        31.83        41.49        35 to 60
Metal3      5.81         16.66        39.47        50.31        35 to 60
Metal4      7.04         20.39        39.89        53.24        35 to 60
Metal5      7.28         18.44        42.90        54.06        35 to 60
TopMetal1   10.92        10.92        44.10        44.10        25 to 70
TopMetal2   11.50        11.50        40.23        40.23        25 to 70
=========== ============ ============ ============ ============ ============

The kit's main and extra rules were run on five cut-outs of the filled
layout (the routed core, the keep-out corner, the west edge of the output
FIFO's SRAM, the NE corner of SM0 and one pad with its bond pad). They
found no fill marker away from the edges of the cut-outs. Over the whole
die, the deck's ``metalnfiller`` table (MFil.c and MFil.a2 on Metal1 to
Metal5) found no marker. The width and spacing rules of the fill (MFil.a1,
MFil.b) belong to the extra rules and were run on the cut-outs only.

On this die the density deck alone takes 15 to 20 minutes on three
threads, and signoff spends 13 minutes reading the layout before the
decks start.

Rule classes from the layout
----------------------------

Three classes of the kit's deck come from the layout and not from this
stage. Each cause below was found on run ``edge-8``'s GDS, and each fix was
tried on a copy only. None of them is in the flow yet.

========= ===================================== =====================================
Rule      Cause                                 Fix tried on a copy
========= ===================================== =====================================
TV1.b     The SRAM grid's Metal5 straps start   Offset the straps 5.67 um, so that
          from the macro edge, and where a      each lies midway between two rails
          TopMetal1 strap straddles a macro     (24 markers to none on the power
          edge their TopVia1 arrays stand       grid).
          0.38 um from the rails' stacks
          (24 markers at OF's west edge).
NW.b1     A macro's N-well reaches 0.225 um     Cut the rows 2.42 um round every
          past its pin edge, and the first      macro (2 markers to none on the
          flipped row above it starts 2.18 um   black-boxed copy that sign-off
          away; with the macro black-boxed,     reads).
          sign-off reads the two wells as
          different nets.
Pad.fR    The kit's pad cells break the         Move each bond pad 7 um outward and
          recommended 7 um metal exit inside    join it to its cell with a 70 x 7 um
          the cell (866 markers, one set at     lead on Metal2 to TopMetal2 (32
          every pad).                           markers to none on one pad).
========= ===================================== =====================================

Recommended rules
-----------------

The sign-off DRC runs the kit's deck with its recommended rules on. Among
them, TM2.bR asks 5 um of TopMetal2 space beside a line wider than 5 um over
a run of more than 50 um. The kit's rule compares TopMetal2 with its own
wide part in one two-layer separation, and that reports a narrow line beside
a wide one but not two wide lines side by side (the self-test cases
``tm2_space_narrow.gds`` and ``tm2_space_3um.gds``,
``tests/cases/own_checks/README.rst``). The two sides of the core ring on
the north and south edges are such a pair, 5 um apart (:doc:`floorplan`).

``make check-drc-recommended``, and the own check ``drc_recommended`` of
``make signoff``, run the kit's ``run_drc.py`` on its ``topmetal2`` table
with the recommended rules on, and ``scripts/tm2_wide_space.drc``, which
checks the space between the wide parts themselves as ``TM2.bR_wide``. They
fail on any marker. The power stage also stops on any two TopMetal2 supply
boxes closer than 5 um beside a wide line over such a run.

On the final GDS of run ``rel-6`` (``runs/fp.rst``, "rel-6") the check
passed: the kit's ``topmetal2`` table found no marker, and ``TM2.bR_wide``
none among 7,405 TopMetal2 polygons, 389 of them with a part wider than
5 um (1 min 34 s on four threads).

Sign-off does not count the kit's Pad.fR markers (the 7 um metal exit),
which lie inside the pad cells where a bond pad meets its I/O cell (the
table above). On ``rel-6`` its ``drc`` noted 866 of them, and the kit's
``pad`` table alone found the same 866 on the GDS of ``rel-6``'s first
final database, whose pads are those of the final one: 527 on Metal2, 60
on each of Metal3, Metal4, Metal5 and TopMetal1, and 99 on TopMetal2.
They stay a known miss of the layout.
