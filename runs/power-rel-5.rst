Supply check of rel-5
=====================

The supply of run ``rel-5`` was judged on its final database by ``make
signoff`` at commit ``4ba5097`` (``scripts/signoff.sh``, ``runs/fp.rst``,
"rel-5"): the whole ``signoff run`` wrote the power and IR results
(``power`` 93.66 mW over the bench's workload window, ``ir`` passed), and
``scripts/check_power.py`` then read its output folder and
``6_final.odb``, with ``--pictures``. ``drop-vdd-rel-5.png`` and
``drop-vss-rel-5.png`` are that run's pictures.

Own check, lines of its log: each rail's drop, the core ring, each core
supply pad's connection and each rail's verdict::

   coastline: supply check at 1.25 x peak power
     workload power 93.66 mW over 663534 ns (report.json power_mw)
     currents and drops of the sign-off run are scaled by 1.250
   coastline: static IR drop, limit 2% of 1.2 V (24.0 mV)
     ok    VDD worst drop 3.74 mV (0.31%), 2.99 mV at the workload, at FILLER_304_1158/VDD (919.2000, 1515.7800) of 380743 pins
     ok    VSS worst drop 4.82 mV (0.40%), 3.85 mV at the workload, at FILLER_191_873/VSS (782.4000, 1088.6400) of 380734 pins
     sign-off's own figure ir_drop_mv 3.85 mV against 3.85 mV read here
     ring           VDD  TopMetal1     337.95   2000.49      3.5513    78.7500  0.045  15 um
     ring           VDD  TopVia2       469.25   2269.60      0.3557     3.5000  0.102  1 cuts
     ring           VDD  TopMetal2     721.24   2265.32      6.3637    84.0000  0.076  15 um
     u_pad_vdd_e    VDD  TopVia2      2267.64   1807.48      0.2300     3.5000  0.066  1 cuts
     u_pad_vdd_e    VDD  TopMetal2    2307.25   1798.12      2.9675    84.0000  0.035  15 um
     u_pad_vdd_n    VDD  TopVia2       721.98   2268.26      3.3635    73.5000  0.046  21 cuts
     u_pad_vdd_n    VDD  TopMetal2     712.88   2294.95      9.0913   165.2000  0.055  29.5 um
     u_pad_vdd_s0   VDD  TopVia2       419.58    332.38      2.1850    73.5000  0.030  21 cuts
     u_pad_vdd_s0   VDD  TopMetal2     410.75    291.50      6.6338    84.0000  0.079  15 um
     u_pad_vdd_s1   VDD  TopVia2      2233.98    332.38      1.6076    73.5000  0.022  21 cuts
     u_pad_vdd_s1   VDD  TopMetal2    2218.75    291.50      7.0712    84.0000  0.084  15 um
     u_pad_vdd_w0   VDD  TopVia2       331.76    629.88      0.5880     3.5000  0.168  1 cuts
     u_pad_vdd_w0   VDD  TopMetal2     292.75    632.10      2.8875    84.0000  0.034  15 um
     u_pad_vdd_w1   VDD  TopVia2       331.76   1991.84      0.4744     3.5000  0.136  1 cuts
     u_pad_vdd_w1   VDD  TopMetal2     292.75   1992.30      3.5513    84.0000  0.042  15 um
     u_pad_vdd_e    east      12.517  1 wires, 105 vias, 105 of them on the ring
     u_pad_vdd_n    north     21.554  1 wires, 1 vias, 1 of them on the ring
     u_pad_vdd_s0   south     10.891  1 wires, 1 vias, 1 of them on the ring
     u_pad_vdd_s1   south     13.654  1 wires, 1 vias, 1 of them on the ring
     u_pad_vdd_w0   west       7.617  1 wires, 56 vias, 56 of them on the ring
     u_pad_vdd_w1   west       9.851  1 wires, 63 vias, 63 of them on the ring
     ok    u_pad_vdd_e (VDD, east): worst ratio 0.066 (TopVia2); wire 0.035 (TopMetal2, 2.967 mA), via 0.066 (TopVia2, 0.230 mA)
     ok    u_pad_vdd_n (VDD, north): worst ratio 0.055 (TopMetal2); wire 0.055 (TopMetal2, 9.091 mA), via 0.046 (TopVia2, 3.363 mA)
     ok    u_pad_vdd_s0 (VDD, south): worst ratio 0.079 (TopMetal2); wire 0.079 (TopMetal2, 6.634 mA), via 0.030 (TopVia2, 2.185 mA)
     ok    u_pad_vdd_s1 (VDD, south): worst ratio 0.084 (TopMetal2); wire 0.084 (TopMetal2, 7.071 mA), via 0.022 (TopVia2, 1.608 mA)
     ok    u_pad_vdd_w0 (VDD, west): worst ratio 0.168 (TopVia2); wire 0.034 (TopMetal2, 2.887 mA), via 0.168 (TopVia2, 0.588 mA)
     ok    u_pad_vdd_w1 (VDD, west): worst ratio 0.136 (TopVia2); wire 0.042 (TopMetal2, 3.551 mA), via 0.136 (TopVia2, 0.474 mA)
     ok    VDD: 0 of 517118 segments over their limit, worst ratio 0.531
     ring           VSS  TopMetal1     356.26   1901.74      3.5825    78.7500  0.045  15 um
     ring           VSS  TopVia2       966.87   2249.64      0.6048     3.5000  0.173  1 cuts
     ring           VSS  TopMetal2     972.88   2250.26      3.1212    84.0000  0.037  15 um
     u_pad_vss_e    VSS  TopVia2      2250.26    393.65      3.2764   147.0000  0.022  42 cuts
     u_pad_vss_e    VSS  TopMetal2    2262.76    393.65      3.2763    74.6480  0.044  13.33 um
     u_pad_vss_n    VSS  Via1          835.38   1791.72      0.1245     1.9600  0.064  14 cuts
     u_pad_vss_n    VSS  Via2          835.38   1791.72      0.1245     1.9600  0.064  14 cuts
     u_pad_vss_n    VSS  Via3          835.38   1791.72      0.1245     1.9600  0.064  14 cuts
     u_pad_vss_n    VSS  Via4          835.38   1791.72      0.1245     1.9600  0.064  14 cuts
     u_pad_vss_n    VSS  TopVia1       835.38   2220.08      0.5396     5.8800  0.092  12 cuts
     u_pad_vss_n    VSS  TopMetal1     837.34   2251.24      2.5762    31.5000  0.082  6 um
     u_pad_vss_n    VSS  TopVia2       830.87   2278.76      2.6212     3.5000  0.749  1 cuts
     u_pad_vss_n    VSS  TopMetal2     830.65   2285.82      2.0987    74.6480  0.028  13.33 um
     u_pad_vss_s0   VSS  TopMetal1     512.87    333.66      1.6987    69.9825  0.024  13.33 um
     u_pad_vss_s0   VSS  TopVia2       512.87    321.48      0.8531     3.5000  0.244  1 cuts
     u_pad_vss_s0   VSS  TopMetal2     512.76    316.46      1.5050    74.6480  0.020  13.33 um
     u_pad_vss_s1   VSS  TopMetal1    2095.05    321.48      1.4663    65.8350  0.022  12.54 um
     u_pad_vss_s1   VSS  TopVia2      2094.87    321.48      0.7384     3.5000  0.211  1 cuts
     u_pad_vss_s1   VSS  TopMetal2    2094.76    316.46      1.2787    74.6480  0.017  13.33 um
     u_pad_vss_w0   VSS  TopVia2       350.38    456.65      3.0162   147.0000  0.021  42 cuts
     u_pad_vss_w0   VSS  TopMetal2     320.00    456.65      3.0163    74.6480  0.040  13.33 um
     u_pad_vss_w1   VSS  TopVia2       350.38   2156.66      4.8701   147.0000  0.033  42 cuts
     u_pad_vss_w1   VSS  TopMetal2     320.00   2156.66      4.8700    74.6480  0.065  13.33 um
     u_pad_vss_e    east      11.234  1 wires, 2 vias, 1 of them on the ring
     u_pad_vss_n    north     18.069  3 wires, 782 vias, 30 of them on the ring
     u_pad_vss_s0   south      8.680  2 wires, 49 vias, 42 of them on the ring
     u_pad_vss_s1   south      7.575  3 wires, 49 vias, 42 of them on the ring
     u_pad_vss_w0   west      12.119  1 wires, 2 vias, 1 of them on the ring
     u_pad_vss_w1   west      18.406  1 wires, 2 vias, 1 of them on the ring
     ok    VSS TopVia2    via    2.6212 mA/cut limit   3.5000 ratio 0.749 at (830.87, 2278.76) u_pad_vss_n; grid   0.1388 ratio 0.040
     ok    u_pad_vss_e (VSS, east): worst ratio 0.044 (TopMetal2); wire 0.044 (TopMetal2, 3.276 mA), via 0.022 (TopVia2, 3.276 mA)
     ok    u_pad_vss_n (VSS, north): worst ratio 0.749 (TopVia2); wire 0.082 (TopMetal1, 2.576 mA), via 0.749 (TopVia2, 2.621 mA)
     ok    u_pad_vss_s0 (VSS, south): worst ratio 0.244 (TopVia2); wire 0.024 (TopMetal1, 1.699 mA), via 0.244 (TopVia2, 0.853 mA)
     ok    u_pad_vss_s1 (VSS, south): worst ratio 0.211 (TopVia2); wire 0.022 (TopMetal1, 1.466 mA), via 0.211 (TopVia2, 0.738 mA)
     ok    u_pad_vss_w0 (VSS, west): worst ratio 0.040 (TopMetal2); wire 0.040 (TopMetal2, 3.016 mA), via 0.021 (TopVia2, 3.016 mA)
     ok    u_pad_vss_w1 (VSS, west): worst ratio 0.065 (TopMetal2); wire 0.065 (TopMetal2, 4.870 mA), via 0.033 (TopVia2, 4.870 mA)
     ok    VSS: 0 of 508405 segments over their limit, worst ratio 0.749
   coastline: supply check passed
