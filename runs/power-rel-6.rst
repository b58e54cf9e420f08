Supply check of rel-6
=====================

The supply of run ``rel-6`` was judged on its final database by ``make
signoff`` at commit ``a711bd3`` (``scripts/signoff.sh``, ``runs/fp.rst``,
"rel-6"): the whole ``signoff run`` wrote the power and IR results
(``power`` 93.74 mW over the bench's workload window, ``ir`` passed), and
``scripts/check_power.py`` then read its output folder and
``6_final.odb``, with ``--pictures``. ``drop-vdd-rel-6.png`` and
``drop-vss-rel-6.png`` are that run's pictures. The core rings are 14 um
wide with a 5 um gap since this run (15 um and 3 um before).

Own check, lines of its log: each rail's drop, the core ring, each core
supply pad's connection and each rail's verdict::

   coastline: supply check at 1.25 x peak power
     workload power 93.74 mW over 663534 ns (report.json power_mw)
     currents and drops of the sign-off run are scaled by 1.250
   coastline: static IR drop, limit 2% of 1.2 V (24.0 mV)
     ok    VDD worst drop 3.76 mV (0.31%), 3.01 mV at the workload, at FILLER_304_1158/VDD (919.2000, 1515.7800) of 381457 pins
     ok    VSS worst drop 4.84 mV (0.40%), 3.87 mV at the workload, at FILLER_191_873/VSS (782.4000, 1088.6400) of 381448 pins
     sign-off's own figure ir_drop_mv 3.87 mV against 3.87 mV read here
     ring           VDD  TopMetal1     337.70   2000.49      3.5325    73.5000  0.048  14 um
     ring           VDD  TopVia2       469.25   2270.60      0.3659     3.5000  0.105  1 cuts
     ring           VDD  TopMetal2     721.24   2265.82      5.9750    78.4000  0.076  14 um
     u_pad_vdd_e    VDD  TopVia2      2268.64   1807.48      0.2257     3.5000  0.064  1 cuts
     u_pad_vdd_e    VDD  TopMetal2    2307.25   1798.12      2.8638    84.0000  0.034  15 um
     u_pad_vdd_n    VDD  TopVia2       721.98   2268.76      3.3349    73.5000  0.045  21 cuts
     u_pad_vdd_n    VDD  TopMetal2     698.38   2308.88     14.3500    84.0000  0.171  15 um
     u_pad_vdd_s0   VDD  TopVia2       419.58    331.88      2.2226    73.5000  0.030  21 cuts
     u_pad_vdd_s0   VDD  TopMetal2     410.75    291.50      6.5488    84.0000  0.078  15 um
     u_pad_vdd_s1   VDD  TopVia2      2233.98    331.88      1.6385    73.5000  0.022  21 cuts
     u_pad_vdd_s1   VDD  TopMetal2    2218.75    291.50      6.9975    84.0000  0.083  15 um
     u_pad_vdd_w0   VDD  TopVia2       331.76    629.88      0.5838     3.5000  0.167  1 cuts
     u_pad_vdd_w0   VDD  TopMetal2     292.75    632.10      2.8725    84.0000  0.034  15 um
     u_pad_vdd_w1   VDD  TopVia2       331.76   1991.84      0.4706     3.5000  0.134  1 cuts
     u_pad_vdd_w1   VDD  TopMetal2     292.75   1992.30      3.5325    84.0000  0.042  15 um
     u_pad_vdd_e    east      12.543  1 wires, 105 vias, 105 of them on the ring
     u_pad_vdd_n    north     21.483  1 wires, 1 vias, 1 of them on the ring
     u_pad_vdd_s0   south     10.881  1 wires, 1 vias, 1 of them on the ring
     u_pad_vdd_s1   south     13.688  1 wires, 1 vias, 1 of them on the ring
     u_pad_vdd_w0   west       7.653  1 wires, 56 vias, 56 of them on the ring
     u_pad_vdd_w1   west       9.914  1 wires, 63 vias, 63 of them on the ring
     ok    VDD Metal1     wire   0.1878 mA/um  limit   0.3500 ratio 0.537 at (1029.01, 1326.78) grid; grid   0.1878 ratio 0.537
     ok    VDD TopMetal2  wire   0.9567 mA/um  limit   5.6000 ratio 0.171 at (698.38, 2308.88) u_pad_vdd_n; grid   0.5725 ratio 0.102
     ok    VDD: 6 core supply pads (sg13g2_IOPadVdd) in the layout, 6 in the pinout
     ok    u_pad_vdd_e (VDD, east): worst ratio 0.064 (TopVia2); wire 0.034 (TopMetal2, 2.864 mA), via 0.064 (TopVia2, 0.226 mA)
     ok    u_pad_vdd_n (VDD, north): worst ratio 0.171 (TopMetal2); wire 0.171 (TopMetal2, 14.350 mA), via 0.045 (TopVia2, 3.335 mA)
     ok    u_pad_vdd_s0 (VDD, south): worst ratio 0.078 (TopMetal2); wire 0.078 (TopMetal2, 6.549 mA), via 0.030 (TopVia2, 2.223 mA)
     ok    u_pad_vdd_s1 (VDD, south): worst ratio 0.083 (TopMetal2); wire 0.083 (TopMetal2, 6.997 mA), via 0.022 (TopVia2, 1.638 mA)
     ok    u_pad_vdd_w0 (VDD, west): worst ratio 0.167 (TopVia2); wire 0.034 (TopMetal2, 2.873 mA), via 0.167 (TopVia2, 0.584 mA)
     ok    u_pad_vdd_w1 (VDD, west): worst ratio 0.134 (TopVia2); wire 0.042 (TopMetal2, 3.533 mA), via 0.134 (TopVia2, 0.471 mA)
     ok    VDD: 0 of 516472 segments over their limit, worst ratio 0.537
     ring           VSS  TopMetal1     356.76   1901.74      3.4813    73.5000  0.047  14 um
     ring           VSS  TopVia2       968.83   2249.64      0.3743     3.5000  0.107  1 cuts
     ring           VSS  TopMetal2     973.88   2249.76      3.0463    78.4000  0.039  14 um
     u_pad_vss_e    VSS  TopVia2      2249.76    393.65      3.2131   147.0000  0.022  42 cuts
     u_pad_vss_e    VSS  TopMetal2    2262.76    393.65      3.2138    74.6480  0.043  13.33 um
     u_pad_vss_n    VSS  Via1          835.38   1791.72      0.1266     1.9600  0.065  14 cuts
     u_pad_vss_n    VSS  Via2          835.38   1791.72      0.1266     1.9600  0.065  14 cuts
     u_pad_vss_n    VSS  Via3          835.38   1791.72      0.1266     1.9600  0.065  14 cuts
     u_pad_vss_n    VSS  Via4          835.38   1791.72      0.1266     1.9600  0.065  14 cuts
     u_pad_vss_n    VSS  TopVia1       835.38   2220.08      0.5468     5.8800  0.093  12 cuts
     u_pad_vss_n    VSS  TopMetal1     837.34   2250.74      2.6063    31.5000  0.083  6 um
     u_pad_vss_n    VSS  TopVia2       830.87   2278.76      2.6313     3.5000  0.752  1 cuts
     u_pad_vss_n    VSS  TopMetal2     830.65   2285.82      2.1063    74.6480  0.028  13.33 um
     u_pad_vss_s0   VSS  TopMetal1     512.87    333.18      1.6925    69.9825  0.024  13.33 um
     u_pad_vss_s0   VSS  TopVia2       512.87    321.48      0.8498     3.5000  0.243  1 cuts
     u_pad_vss_s0   VSS  TopMetal2     512.76    316.46      1.4988    74.6480  0.020  13.33 um
     u_pad_vss_s1   VSS  TopMetal1    2095.05    321.48      1.4663    65.8350  0.022  12.54 um
     u_pad_vss_s1   VSS  TopVia2      2094.87    321.48      0.7385     3.5000  0.211  1 cuts
     u_pad_vss_s1   VSS  TopMetal2    2094.76    316.46      1.2787    74.6480  0.017  13.33 um
     u_pad_vss_w0   VSS  TopVia2       350.88    456.65      2.9580   147.0000  0.020  42 cuts
     u_pad_vss_w0   VSS  TopMetal2     320.00    456.65      2.9575    74.6480  0.040  13.33 um
     u_pad_vss_w1   VSS  TopVia2       350.88   2156.66      4.8078   147.0000  0.033  42 cuts
     u_pad_vss_w1   VSS  TopMetal2     320.00   2156.66      4.8075    74.6480  0.064  13.33 um
     u_pad_vss_e    east      11.201  1 wires, 2 vias, 1 of them on the ring
     u_pad_vss_n    north     18.176  3 wires, 782 vias, 30 of them on the ring
     u_pad_vss_s0   south      8.723  2 wires, 49 vias, 42 of them on the ring
     u_pad_vss_s1   south      7.603  3 wires, 49 vias, 42 of them on the ring
     u_pad_vss_w0   west      12.095  1 wires, 2 vias, 1 of them on the ring
     u_pad_vss_w1   west      18.374  1 wires, 2 vias, 1 of them on the ring
     ok    VSS Metal1     wire   0.2022 mA/um  limit   0.3500 ratio 0.578 at (980.76, 1799.43) grid; grid   0.2022 ratio 0.578
     ok    VSS TopVia2    via    2.6313 mA/cut limit   3.5000 ratio 0.752 at (830.87, 2278.76) u_pad_vss_n; grid   0.1400 ratio 0.040
     ok    VSS: 6 core supply pads (sg13g2_IOPadVss) in the layout, 6 in the pinout
     ok    u_pad_vss_e (VSS, east): worst ratio 0.043 (TopMetal2); wire 0.043 (TopMetal2, 3.214 mA), via 0.022 (TopVia2, 3.213 mA)
     ok    u_pad_vss_n (VSS, north): worst ratio 0.752 (TopVia2); wire 0.083 (TopMetal1, 2.606 mA), via 0.752 (TopVia2, 2.631 mA)
     ok    u_pad_vss_s0 (VSS, south): worst ratio 0.243 (TopVia2); wire 0.024 (TopMetal1, 1.692 mA), via 0.243 (TopVia2, 0.850 mA)
     ok    u_pad_vss_s1 (VSS, south): worst ratio 0.211 (TopVia2); wire 0.022 (TopMetal1, 1.466 mA), via 0.211 (TopVia2, 0.739 mA)
     ok    u_pad_vss_w0 (VSS, west): worst ratio 0.040 (TopMetal2); wire 0.040 (TopMetal2, 2.958 mA), via 0.020 (TopVia2, 2.958 mA)
     ok    u_pad_vss_w1 (VSS, west): worst ratio 0.064 (TopMetal2); wire 0.064 (TopMetal2, 4.808 mA), via 0.033 (TopVia2, 4.808 mA)
     ok    VSS: 0 of 507633 segments over their limit, worst ratio 0.752
   coastline: supply check passed
