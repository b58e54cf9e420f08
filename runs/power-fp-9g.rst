Supply check of fp-9g
=====================

The supply of run ``fp-9g`` was judged on its final database by
``scripts/signoff.sh`` (what ``make signoff`` runs after the GDS), in a
worktree of commit ``434e8d0``: the whole ``signoff run`` wrote the power
and IR results, and ``scripts/check_power.py`` then read its output folder
and ``6_final.odb``, with ``--pictures``. The pictures
``drop-vdd-fp-9g.png`` and ``drop-vss-fp-9g.png`` are that run's output.

Sign-off
--------

``power`` passed with 93.07 mW over the bench's workload window (10,376,000
to 11,039,000 ns of its ``workload`` run); ``ir`` passed (0.27%), fed at the
six pin shapes of each rail on TopMetal2 at the pads, with the pads' own
current left out.

Own check
---------

Lines of the report (``--report``), excerpts: the head, the drop maps, each
core supply pad's connection and each rail's verdict::

   coastline: supply check at 1.25 x peak power
     workload power 93.07 mW over 663534 ns (report.json power_mw)
     peak power is the workload's power: the testbench run 'workload' drives broadband
     full-rate input with every scale's smoothing window active and the delay lines
     preloaded, so that every scale's products switch, which is the peak case of the
     targets (doc/verification.rst, Peak power). Note that power_mw averages the whole
     run unless [power] from_ns and to_ns set a window.
     currents and drops of the sign-off run are scaled by 1.250
   coastline: static IR drop, limit 2% of 1.2 V (24.0 mV)
     ok    VDD worst drop 3.66 mV (0.30%), 2.93 mV at the workload, at FILLER_301_1262/VDD (969.1200, 1500.6600) of 386477 pins
     ok    VSS worst drop 4.11 mV (0.34%), 3.29 mV at the workload, at clkbuf_4_14__f_u_core.u_coef_store.u_sram_cf1.read_clk/VSS (785.2370, 1519.8620) of 386468 pins
     sign-off's own figure ir_drop_mv 3.29 mV against 3.29 mV read here
   coastline: VDD static drop map, worst mV at 1.25 x peak in each 325 x 325 um tile, north at the top ('-' holds no pin)
     y \ x um       0     325     650     975    1300    1625    1950    2276
       2276      0.35    0.35    0.96    1.52    1.73    1.72    1.52    1.15
       1950      0.35    2.48    2.64    2.75    2.74    3.54       -    1.14
       1625      0.81    3.17    3.59    3.62    3.20    3.33    2.14    0.74
       1300      1.01    3.21    3.66    3.66    3.17    2.69    2.33    1.18
        975      1.00    3.23    3.55    3.48    3.19    2.81    2.45    1.25
        650      0.69    2.76    3.08    3.15    2.93    2.55    2.24    1.18
        325      0.09    1.90    2.09    2.31    2.15    1.77    1.74    0.69
          0      0.05    0.54    0.99    1.10    1.09    0.95    0.52    0.21
   coastline: VSS static drop map, worst mV at 1.25 x peak in each 325 x 325 um tile, north at the top ('-' holds no pin)
     y \ x um       0     325     650     975    1300    1625    1950    2276
       2276      0.47    0.72    0.85    2.03    2.52    2.73    2.81    2.82
       1950      1.05    2.84    3.02    3.32    3.41    3.35       -    2.83
       1625      2.00    3.60    3.98    4.04    3.61    3.57    3.13    2.82
       1300      2.23    3.46    4.11    3.90    3.60    3.36    3.23    2.73
        975      2.23    3.19    4.04    3.78    3.59    3.39    3.07    2.46
        650      1.84    2.78    3.20    3.25    3.25    2.87    2.66    1.99
        325      0.86    2.18    2.36    2.49    2.38    2.02    1.88    0.99
          0      0.17    0.41    1.02    1.16    1.15    0.97    0.38    0.07
     u_pad_vdd_e    VDD  TopVia2      2267.64   1807.48      0.2299     3.5000  0.066  1 cuts
     u_pad_vdd_e    VDD  TopMetal2    2307.25   1798.12      2.9663    84.0000  0.035  15 um
     u_pad_vdd_n    VDD  TopVia2       721.98   2268.26      3.3749    73.5000  0.046  21 cuts
     u_pad_vdd_n    VDD  TopMetal2     712.88   2294.95      9.1312   165.2000  0.055  29.5 um
     u_pad_vdd_s0   VDD  TopVia2       419.58    332.38      2.1204    73.5000  0.029  21 cuts
     u_pad_vdd_s0   VDD  TopMetal2     410.75    291.50      6.4337    84.0000  0.077  15 um
     u_pad_vdd_s1   VDD  TopVia2      2233.98    332.38      1.5796    73.5000  0.021  21 cuts
     u_pad_vdd_s1   VDD  TopMetal2    2218.75    291.50      6.9525    84.0000  0.083  15 um
     u_pad_vdd_w0   VDD  TopVia2       331.76    629.88      0.5756     3.5000  0.164  1 cuts
     u_pad_vdd_w0   VDD  TopMetal2     292.75    632.10      2.8262    84.0000  0.034  15 um
     u_pad_vdd_w1   VDD  TopVia2       331.76   1991.84      0.4798     3.5000  0.137  1 cuts
     u_pad_vdd_w1   VDD  TopMetal2     292.75   1992.30      3.5913    84.0000  0.043  15 um
     u_pad_vdd_e    east      12.515  1 wires, 105 vias, 105 of them on the ring
     u_pad_vdd_n    north     21.633  1 wires, 1 vias, 1 of them on the ring
     u_pad_vdd_s0   south     10.555  1 wires, 1 vias, 1 of them on the ring
     u_pad_vdd_s1   south     13.434  1 wires, 1 vias, 1 of them on the ring
     u_pad_vdd_w0   west       7.454  1 wires, 56 vias, 56 of them on the ring
     u_pad_vdd_w1   west       9.872  1 wires, 63 vias, 63 of them on the ring
     ok    VDD ring: worst wire 0.076 (TopMetal2), worst via 0.102 (TopVia2)
     ok    VDD: 6 core supply pads (sg13g2_IOPadVdd) in the layout, 6 in the pinout
     ok    u_pad_vdd_e (VDD, east): worst ratio 0.066 (TopVia2); wire 0.035 (TopMetal2, 2.966 mA), via 0.066 (TopVia2, 0.230 mA)
     ok    u_pad_vdd_n (VDD, north): worst ratio 0.055 (TopMetal2); wire 0.055 (TopMetal2, 9.131 mA), via 0.046 (TopVia2, 3.375 mA)
     ok    u_pad_vdd_s0 (VDD, south): worst ratio 0.077 (TopMetal2); wire 0.077 (TopMetal2, 6.434 mA), via 0.029 (TopVia2, 2.120 mA)
     ok    u_pad_vdd_s1 (VDD, south): worst ratio 0.083 (TopMetal2); wire 0.083 (TopMetal2, 6.953 mA), via 0.021 (TopVia2, 1.580 mA)
     ok    u_pad_vdd_w0 (VDD, west): worst ratio 0.164 (TopVia2); wire 0.034 (TopMetal2, 2.826 mA), via 0.164 (TopVia2, 0.576 mA)
     ok    u_pad_vdd_w1 (VDD, west): worst ratio 0.137 (TopVia2); wire 0.043 (TopMetal2, 3.591 mA), via 0.137 (TopVia2, 0.480 mA)
     ok    VDD: 0 of 508273 segments over their limit, worst ratio 0.626
     u_pad_vss_e    VSS  TopVia2      2250.26    393.65      3.2419   147.0000  0.022  42 cuts
     u_pad_vss_e    VSS  TopMetal2    2262.76    393.65      3.2425    74.6480  0.043  13.33 um
     u_pad_vss_n    VSS  Via1          835.38   1799.28      0.1197     1.9600  0.061  14 cuts
     u_pad_vss_n    VSS  Via2          835.38   1799.28      0.1197     1.9600  0.061  14 cuts
     u_pad_vss_n    VSS  Via3          835.38   1799.28      0.1197     1.9600  0.061  14 cuts
     u_pad_vss_n    VSS  Via4          835.38   1799.28      0.1197     1.9600  0.061  14 cuts
     u_pad_vss_n    VSS  TopVia1       835.38   2220.08      0.5385     5.8800  0.092  12 cuts
     u_pad_vss_n    VSS  TopMetal1     837.34   2251.24      2.5913    31.5000  0.082  6 um
     u_pad_vss_n    VSS  TopVia2       830.87   2278.76      2.6300     3.5000  0.751  1 cuts
     u_pad_vss_n    VSS  TopMetal2     830.65   2285.82      2.1050    74.6480  0.028  13.33 um
     u_pad_vss_s0   VSS  TopMetal1     512.87    333.66      1.6537    69.9825  0.024  13.33 um
     u_pad_vss_s0   VSS  TopVia2       512.87    321.48      0.8307     3.5000  0.237  1 cuts
     u_pad_vss_s0   VSS  TopMetal2     512.76    316.46      1.4650    74.6480  0.020  13.33 um
     u_pad_vss_s1   VSS  TopMetal1    2095.05    321.48      1.4412    65.8350  0.022  12.54 um
     u_pad_vss_s1   VSS  TopVia2      2094.87    321.48      0.7258     3.5000  0.207  1 cuts
     u_pad_vss_s1   VSS  TopMetal2    2094.76    316.46      1.2575    74.6480  0.017  13.33 um
     u_pad_vss_w0   VSS  TopVia2       350.38    456.65      2.9495   147.0000  0.020  42 cuts
     u_pad_vss_w0   VSS  TopMetal2     320.00    456.65      2.9500    74.6480  0.040  13.33 um
     u_pad_vss_w1   VSS  TopVia2       350.38   2156.66      4.8895   147.0000  0.033  42 cuts
     u_pad_vss_w1   VSS  TopMetal2     320.00   2156.66      4.8900    74.6480  0.066  13.33 um
     u_pad_vss_e    east      11.188  1 wires, 2 vias, 1 of them on the ring
     u_pad_vss_n    north     18.100  3 wires, 782 vias, 30 of them on the ring
     u_pad_vss_s0   south      8.437  2 wires, 49 vias, 42 of them on the ring
     u_pad_vss_s1   south      7.415  3 wires, 49 vias, 42 of them on the ring
     u_pad_vss_w0   west      11.868  1 wires, 2 vias, 1 of them on the ring
     u_pad_vss_w1   west      18.456  1 wires, 2 vias, 1 of them on the ring
     ok    VSS Via1       via    0.0086 mA/cut limit   0.1400 ratio 0.061 at (835.38, 1799.28) u_pad_vss_n; grid   0.0083 ratio 0.059
     ok    VSS TopVia2    via    2.6300 mA/cut limit   3.5000 ratio 0.751 at (830.87, 2278.76) u_pad_vss_n; grid   0.1465 ratio 0.042
     ok    VSS ring: worst wire 0.046 (TopMetal1), worst via 0.173 (TopVia2)
     ok    VSS: 6 core supply pads (sg13g2_IOPadVss) in the layout, 6 in the pinout
     ok    u_pad_vss_e (VSS, east): worst ratio 0.043 (TopMetal2); wire 0.043 (TopMetal2, 3.242 mA), via 0.022 (TopVia2, 3.242 mA)
     ok    u_pad_vss_n (VSS, north): worst ratio 0.751 (TopVia2); wire 0.082 (TopMetal1, 2.591 mA), via 0.751 (TopVia2, 2.630 mA)
     ok    u_pad_vss_s0 (VSS, south): worst ratio 0.237 (TopVia2); wire 0.024 (TopMetal1, 1.654 mA), via 0.237 (TopVia2, 0.831 mA)
     ok    u_pad_vss_s1 (VSS, south): worst ratio 0.207 (TopVia2); wire 0.022 (TopMetal1, 1.441 mA), via 0.207 (TopVia2, 0.726 mA)
     ok    u_pad_vss_w0 (VSS, west): worst ratio 0.040 (TopMetal2); wire 0.040 (TopMetal2, 2.950 mA), via 0.020 (TopVia2, 2.950 mA)
     ok    u_pad_vss_w1 (VSS, west): worst ratio 0.066 (TopMetal2); wire 0.066 (TopMetal2, 4.890 mA), via 0.033 (TopVia2, 4.889 mA)
     ok    VSS: 0 of 498226 segments over their limit, worst ratio 0.751
