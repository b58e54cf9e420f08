Supply check of fp-9e
=====================

The supply of run ``fp-9e`` was judged on its final database by ``make
signoff`` (``scripts/signoff.sh``): the whole ``signoff run`` wrote the
power and IR results, and ``scripts/check_power.py`` then read its output
folder and ``6_final.odb``, with ``--pictures``. The pictures
``drop-vdd-fp-9e.png`` and ``drop-vss-fp-9e.png`` are that run's output.

Sign-off
--------

``power`` passed with 92.56 mW over the bench's workload window (10,376,000
to 11,039,000 ns of its ``workload`` run); ``ir`` passed, fed at the six pin
shapes of each rail on TopMetal2 at the pads, with the pads' own current left
out.

Own check
---------

Lines of the report (``--report``), excerpts::

   coastline: supply check at 1.25 x peak power
     workload power 92.56 mW over 663534 ns (report.json power_mw)
     peak power is the workload's power: the testbench run 'workload' drives broadband
     full-rate input with every scale's smoothing window active and the delay lines
     preloaded, so that every scale's products switch, which is the peak case of the
     targets (doc/verification.rst, Peak power). Note that power_mw averages the whole
     run unless [power] from_ns and to_ns set a window.
     currents and drops of the sign-off run are scaled by 1.250
   coastline: static IR drop, limit 2% of 1.2 V (24.0 mV)
     ok    VDD worst drop 3.64 mV (0.30%), 2.91 mV at the workload, at FILLER_304_991/VDD (838.8000, 1515.7800) of 395107 pins
     ok    VSS worst drop 4.09 mV (0.34%), 3.27 mV at the workload, at clkbuf_4_14__f_u_core.u_coef_store.u_sram_cf1.read_clk/VSS (785.2370, 1519.8620) of 395098 pins
     sign-off's own figure ir_drop_mv 3.27 mV against 3.27 mV read here
   coastline: VDD static drop map, worst mV at 1.25 x peak in each 325 x 325 um tile, north at the top ('-' holds no pin)
     y \ x um       0     325     650     975    1300    1625    1950    2276
       2276      0.35    0.35    0.95    1.51    1.71    1.71    1.51    1.14
       1950      0.34    2.45    2.62    2.72    2.71    2.50       -    1.13
       1625      0.81    3.14    3.57    3.61    3.18    3.31    2.12    0.74
       1300      1.00    3.20    3.64    3.63    3.17    2.68    2.32    1.18
        975      0.99    3.21    3.54    3.47    3.17    2.79    2.44    1.24
        650      0.69    2.75    3.06    3.13    2.92    2.53    2.23    1.17
        325      0.09    1.84    2.08    2.30    2.15    1.76    1.73    0.69
          0      0.05    0.54    0.98    1.09    1.08    0.94    0.52    0.21
   coastline: VSS static drop map, worst mV at 1.25 x peak in each 325 x 325 um tile, north at the top ('-' holds no pin)
     y \ x um       0     325     650     975    1300    1625    1950    2276
       2276      0.46    0.71    0.84    2.01    2.50    2.70    2.79    2.79
       1950      1.05    2.82    3.00    3.29    3.38    3.32       -    2.81
       1625      1.99    3.58    3.96    4.02    3.59    3.54    3.11    2.80
       1300      2.22    3.42    4.09    3.88    3.58    3.34    3.21    2.71
        975      2.21    3.18    4.03    3.76    3.54    3.37    3.05    2.45
        650      1.83    2.76    3.18    3.23    3.23    2.85    2.65    1.98
        325      0.86    2.14    2.34    2.48    2.37    2.02    1.87    0.99
          0      0.16    0.41    1.01    1.15    1.14    0.96    0.37    0.07
     u_pad_vdd_e    VDD  TopVia2      2267.64   1807.48      0.2281     3.5000  0.065  1 cuts
     u_pad_vdd_e    VDD  TopMetal2    2307.25   1798.12      2.9437    84.0000  0.035  15 um
     u_pad_vdd_n    VDD  TopVia2       721.98   2268.26      3.3478    73.5000  0.046  21 cuts
     u_pad_vdd_n    VDD  TopMetal2     712.88   2294.95      9.0600   165.2000  0.055  29.5 um
     u_pad_vdd_s0   VDD  TopVia2       419.58    332.38      2.1052    73.5000  0.029  21 cuts
     u_pad_vdd_s0   VDD  TopMetal2     410.75    291.50      6.3887    84.0000  0.076  15 um
     u_pad_vdd_s1   VDD  TopVia2      2233.98    332.38      1.5711    73.5000  0.021  21 cuts
     u_pad_vdd_s1   VDD  TopMetal2    2218.75    291.50      6.9150    84.0000  0.082  15 um
     u_pad_vdd_w0   VDD  TopVia2       331.76    629.88      0.5708     3.5000  0.163  1 cuts
     u_pad_vdd_w0   VDD  TopMetal2     292.75    632.10      2.8038    84.0000  0.033  15 um
     u_pad_vdd_w1   VDD  TopVia2       331.76   1991.84      0.4761     3.5000  0.136  1 cuts
     u_pad_vdd_w1   VDD  TopMetal2     292.75   1992.30      3.5650    84.0000  0.042  15 um
     u_pad_vdd_e    east      12.427  1 wires, 105 vias, 105 of them on the ring
     u_pad_vdd_n    north     21.465  1 wires, 1 vias, 1 of them on the ring
     u_pad_vdd_s0   south     10.482  1 wires, 1 vias, 1 of them on the ring
     u_pad_vdd_s1   south     13.362  1 wires, 1 vias, 1 of them on the ring
     u_pad_vdd_w0   west       7.397  1 wires, 56 vias, 56 of them on the ring
     u_pad_vdd_w1   west       9.799  1 wires, 63 vias, 63 of them on the ring
     ok    VDD ring: worst wire 0.076 (TopMetal2), worst via 0.101 (TopVia2)
     ok    VDD: 6 core supply pads (sg13g2_IOPadVdd) in the layout, 6 in the pinout
     ok    u_pad_vdd_e (VDD, east): worst ratio 0.065 (TopVia2); wire 0.035 (TopMetal2, 2.944 mA), via 0.065 (TopVia2, 0.228 mA)
     ok    u_pad_vdd_n (VDD, north): worst ratio 0.055 (TopMetal2); wire 0.055 (TopMetal2, 9.060 mA), via 0.046 (TopVia2, 3.348 mA)
     ok    u_pad_vdd_s0 (VDD, south): worst ratio 0.076 (TopMetal2); wire 0.076 (TopMetal2, 6.389 mA), via 0.029 (TopVia2, 2.105 mA)
     ok    u_pad_vdd_s1 (VDD, south): worst ratio 0.082 (TopMetal2); wire 0.082 (TopMetal2, 6.915 mA), via 0.021 (TopVia2, 1.571 mA)
     ok    u_pad_vdd_w0 (VDD, west): worst ratio 0.163 (TopVia2); wire 0.033 (TopMetal2, 2.804 mA), via 0.163 (TopVia2, 0.571 mA)
     ok    u_pad_vdd_w1 (VDD, west): worst ratio 0.136 (TopVia2); wire 0.042 (TopMetal2, 3.565 mA), via 0.136 (TopVia2, 0.476 mA)
     ok    VDD: 0 of 498546 segments over their limit, worst ratio 0.630
     u_pad_vss_e    VSS  TopVia2      2250.26    393.65      3.2226   147.0000  0.022  42 cuts
     u_pad_vss_e    VSS  TopMetal2    2262.76    393.65      3.2225    74.6480  0.043  13.33 um
     u_pad_vss_n    VSS  Via1          835.38   1799.28      0.1194     1.9600  0.061  14 cuts
     u_pad_vss_n    VSS  Via2          835.38   1799.28      0.1194     1.9600  0.061  14 cuts
     u_pad_vss_n    VSS  Via3          835.38   1799.28      0.1194     1.9600  0.061  14 cuts
     u_pad_vss_n    VSS  Via4          835.38   1799.28      0.1194     1.9600  0.061  14 cuts
     u_pad_vss_n    VSS  TopVia1       835.38   2220.08      0.5350     5.8800  0.091  12 cuts
     u_pad_vss_n    VSS  TopMetal1     837.34   2251.24      2.5725    31.5000  0.082  6 um
     u_pad_vss_n    VSS  TopVia2       830.87   2278.76      2.6100     3.5000  0.746  1 cuts
     u_pad_vss_n    VSS  TopMetal2     830.65   2285.82      2.0888    74.6480  0.028  13.33 um
     u_pad_vss_s0   VSS  TopMetal1     512.87    333.66      1.6425    69.9825  0.023  13.33 um
     u_pad_vss_s0   VSS  TopVia2       512.87    321.48      0.8249     3.5000  0.236  1 cuts
     u_pad_vss_s0   VSS  TopMetal2     512.76    316.46      1.4550    74.6480  0.019  13.33 um
     u_pad_vss_s1   VSS  TopMetal1    2095.05    321.48      1.4325    65.8350  0.022  12.54 um
     u_pad_vss_s1   VSS  TopVia2      2094.87    321.48      0.7215     3.5000  0.206  1 cuts
     u_pad_vss_s1   VSS  TopMetal2    2094.76    316.46      1.2497    74.6480  0.017  13.33 um
     u_pad_vss_w0   VSS  TopVia2       350.38    456.65      2.9278   147.0000  0.020  42 cuts
     u_pad_vss_w0   VSS  TopMetal2     320.00    456.65      2.9275    74.6480  0.039  13.33 um
     u_pad_vss_w1   VSS  TopVia2       350.38   2156.66      4.8534   147.0000  0.033  42 cuts
     u_pad_vss_w1   VSS  TopMetal2     320.00   2156.66      4.8538    74.6480  0.065  13.33 um
     u_pad_vss_e    east      11.120  1 wires, 2 vias, 1 of them on the ring
     u_pad_vss_n    north     17.961  3 wires, 782 vias, 30 of them on the ring
     u_pad_vss_s0   south      8.379  2 wires, 49 vias, 42 of them on the ring
     u_pad_vss_s1   south      7.371  3 wires, 49 vias, 42 of them on the ring
     u_pad_vss_w0   west      11.779  1 wires, 2 vias, 1 of them on the ring
     u_pad_vss_w1   west      18.325  1 wires, 2 vias, 1 of them on the ring
     ok    VSS Via1       via    0.0085 mA/cut limit   0.1400 ratio 0.061 at (835.38, 1799.28) u_pad_vss_n; grid   0.0083 ratio 0.059
     ok    VSS TopVia2    via    2.6100 mA/cut limit   3.5000 ratio 0.746 at (830.87, 2278.76) u_pad_vss_n; grid   0.1456 ratio 0.042
     ok    VSS ring: worst wire 0.046 (TopMetal1), worst via 0.172 (TopVia2)
     ok    VSS: 6 core supply pads (sg13g2_IOPadVss) in the layout, 6 in the pinout
     ok    u_pad_vss_e (VSS, east): worst ratio 0.043 (TopMetal2); wire 0.043 (TopMetal2, 3.223 mA), via 0.022 (TopVia2, 3.223 mA)
     ok    u_pad_vss_n (VSS, north): worst ratio 0.746 (TopVia2); wire 0.082 (TopMetal1, 2.573 mA), via 0.746 (TopVia2, 2.610 mA)
     ok    u_pad_vss_s0 (VSS, south): worst ratio 0.236 (TopVia2); wire 0.023 (TopMetal1, 1.643 mA), via 0.236 (TopVia2, 0.825 mA)
     ok    u_pad_vss_s1 (VSS, south): worst ratio 0.206 (TopVia2); wire 0.022 (TopMetal1, 1.433 mA), via 0.206 (TopVia2, 0.722 mA)
     ok    u_pad_vss_w0 (VSS, west): worst ratio 0.039 (TopMetal2); wire 0.039 (TopMetal2, 2.927 mA), via 0.020 (TopVia2, 2.928 mA)
     ok    u_pad_vss_w1 (VSS, west): worst ratio 0.065 (TopMetal2); wire 0.065 (TopMetal2, 4.854 mA), via 0.033 (TopVia2, 4.853 mA)
     ok    VSS: 0 of 487480 segments over their limit, worst ratio 0.746

