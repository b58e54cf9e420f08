Supply check of fp-5
====================

The supply of flow run ``fp-5`` was judged on its final database
(``6_final.odb``, with its ``1_synth.v`` and ``6_final.gds``). The sign-off
command ran ``--only ir,power`` on a copy of ``signoff/coastline.toml`` whose
``[files]`` point at the run's build folder, and ``scripts/check_power.py``
then read its output folder and the database, with ``--pictures``. The
pictures ``drop-vdd-fp-5.png`` and ``drop-vss-fp-5.png`` are that run's
output and name it in their title.

Sign-off
--------

``power`` passed with 89.17 mW over the workload window of 663,560 ns
(1,681,940 to 2,345,500 ns of the bench's ``workload`` run), of which 12.30 mW
is in the macros and 20.53 mW in the pads. Its activity comes from a run
without cell delays, so glitch power is left out. ``ir`` passed with a worst
drop of 3.89 mV (0.32%) against 1.6%, fed at the six pin shapes of each rail
on TopMetal2 at the pads, with the pads' own current left out. IOVDD and IOVSS
were not analysed, because they feed no core cell.

Own check
---------

Lines of the report (``--report``), each a rail's part::

   currents and drops of the sign-off run are scaled by 1.250
   ok    VDD worst drop 4.86 mV (0.40%), 3.89 mV at the workload, at clkbuf_leaf_9_u_core.gclk_coef_regs/VDD (916.0800, 1788.4470) of 400122 pins
   ok    VSS worst drop 4.85 mV (0.40%), 3.88 mV at the workload, at FILLER_378_1200/VSS (939.3600, 1791.7200) of 400113 pins
   coastline: VDD static drop map, worst mV at 1.25 x peak in each 325 x 325 um tile, north at the top ('-' holds no pin)
     y \ x um       0     325     650     975    1300    1625    1950    2276
       1625      1.14    3.90    4.86    4.74    3.99    3.46    2.58    1.00
   ok    VDD Metal1     wire   0.3142 mA/um  limit   0.3500 ratio 0.898 at (885.69, 1787.94) grid; grid   0.3142 ratio 0.898
   ok    VDD Via1       via    0.0136 mA/cut limit   0.1400 ratio 0.097 at (873.18, 1787.94) grid; grid   0.0136 ratio 0.097
   ok    VDD Metal5     wire   0.1506 mA/um  limit   0.7000 ratio 0.215 at (415.49, 2227.43) grid; grid   0.1506 ratio 0.215
   ok    VDD TopVia2    via    2.1362 mA/cut limit   3.5000 ratio 0.610 at (804.21, 2278.76) pad ring; grid   0.1960 ratio 0.056
   ok    VDD TopMetal2  wire   0.6240 mA/um  limit   5.6000 ratio 0.111 at (344.07, 2007.18) grid; grid   0.6240 ratio 0.111
   ok    VDD ring: worst wire 0.051 (TopMetal2), worst via 0.335 (TopVia2)
   ok    VDD: 6 core supply pads (sg13g2_IOPadVdd) in the layout, 6 in the pinout
   FAIL  u_pad_vdd_e (VDD, east): no VDD wire of its own joins the pad to the ring
   FAIL  u_pad_vdd_w1 (VDD, west): no VDD wire of its own joins the pad to the ring
   ok    VDD: 0 of 490092 segments over their limit, worst ratio 0.898
   ok    VSS Metal1     wire   0.3398 mA/um  limit   0.3500 ratio 0.971 at (976.46, 1791.72) grid; grid   0.3398 ratio 0.971
   ok    VSS TopVia2    via    2.6600 mA/cut limit   3.5000 ratio 0.760 at (830.87, 2278.76) u_pad_vss_n; grid   0.1428 ratio 0.041
   ok    VSS ring: worst wire 0.044 (TopMetal1), worst via 0.187 (TopVia2)
   ok    u_pad_vss_e (VSS, east): worst ratio 0.044 (TopMetal2); wire 0.044 (TopMetal2, 3.309 mA), via 0.023 (TopVia2, 3.309 mA)
   ok    u_pad_vss_n (VSS, north): worst ratio 0.760 (TopVia2); wire 0.077 (TopMetal1, 2.429 mA), via 0.760 (TopVia2, 2.660 mA)
   FAIL  u_pad_vss_s0 (VSS, south): its VSS wires end 20.00 um short of the ring
   FAIL  u_pad_vss_s1 (VSS, south): its VSS wires end 20.00 um short of the ring
   ok    u_pad_vss_w0 (VSS, west): worst ratio 0.038 (TopMetal2); wire 0.038 (TopMetal2, 2.855 mA), via 0.019 (TopVia2, 2.856 mA)
   ok    u_pad_vss_w1 (VSS, west): worst ratio 0.067 (TopMetal2); wire 0.067 (TopMetal2, 4.993 mA), via 0.034 (TopVia2, 4.993 mA)
   ok    VSS: 0 of 479096 segments over their limit, worst ratio 0.971
   coastline: supply check FAILED, 8 item(s)

The drop and every supply layer pass on both rails. The worst segments are
Metal1 rails in the first rows above CF1 (its top edge is at y = 1784.26 um),
at 0.898 (VDD) and 0.971 (VSS) of the limit, where ``fp-3`` had three VDD
segments over it. The worst drop lies in the same place, and the maps fall
off towards the east and the south, away from the macro column on the west.

The check fails on eight pad connections. None of the six VDD pads has a
VDD wire of its own to the ring. The east one shows why: the pad spans
y = 1738 to 1818 um, while the VDD stub to the ring runs at y = 1858 to
1872 um over the supply bands of ``u_pad_spi_miso``. The VDD current
therefore enters the ring through the pad ring's own bands, whose worst via
is a single TopVia2 cut at 0.610. The TopMetal2 stubs of both south VSS pads
end 20 um short of the ring, and the power-grid stage of this run reports 86
north and south connections joined and 19 left.

============================== ======================= =======================
Figure at 1.25x peak           fp-3                    fp-5
============================== ======================= =======================
Drop VDD, VSS                  0.41%, 0.41%            0.40%, 0.40%
Worst Metal1 rail              1.18 (3 VDD over)       0.971 (VSS), none over
Ring, worst wire and via       0.05 and 0.34           0.051 and 0.335 (VDD)
Pad connections to the ring    all 12, at 0.34 or less 4 (VSS), worst 0.760
============================== ======================= =======================

The figures of ``fp-3`` are from the check before it printed a line per
layer and counted the pads. Note that the workload's power is an estimate
that leaves out the switching of the deep octaves' scales
(``doc/verification.rst``, Peak power), and that the pad cells' own metal
between the bond pad and the core side is not covered by the current table.
This record rests on that one sign-off run of ``fp-5`` alone.
