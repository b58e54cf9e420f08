Supply check of rel-4
=====================

The supply of run ``rel-4`` was judged on its final database by ``make
signoff`` at commit ``b744c98`` (``scripts/signoff.sh``, ``runs/fp.rst``,
"rel-4"): the whole ``signoff run`` wrote the power and IR results
(``power`` 93.86 mW over the bench's workload window, ``ir`` passed), and
``scripts/check_power.py`` then read its output folder and
``6_final.odb``, with ``--pictures``. ``drop-vdd-rel-4.png`` and
``drop-vss-rel-4.png`` are that run's pictures.

Own check, lines of its log: each rail's drop, the core ring, each core
supply pad's connection and each rail's verdict::

   coastline: supply check at 1.25 x peak power
     workload power 93.86 mW over 663534 ns (report.json power_mw)
     currents and drops of the sign-off run are scaled by 1.250
   coastline: static IR drop, limit 2% of 1.2 V (24.0 mV)
     ok    VDD worst drop 3.87 mV (0.32%), 3.10 mV at the workload, at FILLER_305_1134/VDD (907.6800, 1515.7800) of 382067 pins
     ok    VSS worst drop 4.30 mV (0.36%), 3.44 mV at the workload, at FILLER_303_1222/VSS (949.6800, 1512.0000) of 382058 pins
     sign-off's own figure ir_drop_mv 3.44 mV against 3.44 mV read here
     ring           VDD  TopVia2       469.25   2269.60      0.3553     3.5000  0.102  1 cuts
     ok    u_pad_vdd_e (VDD, east): worst ratio 0.066 (TopVia2); wire 0.036 (TopMetal2, 3.000 mA), via 0.066 (TopVia2, 0.232 mA)
     ok    u_pad_vdd_n (VDD, north): worst ratio 0.055 (TopMetal2); wire 0.055 (TopMetal2, 9.111 mA), via 0.046 (TopVia2, 3.356 mA)
     ok    u_pad_vdd_s0 (VDD, south): worst ratio 0.079 (TopMetal2); wire 0.079 (TopMetal2, 6.625 mA), via 0.030 (TopVia2, 2.186 mA)
     ok    u_pad_vdd_s1 (VDD, south): worst ratio 0.084 (TopMetal2); wire 0.084 (TopMetal2, 7.067 mA), via 0.022 (TopVia2, 1.605 mA)
     ok    u_pad_vdd_w0 (VDD, west): worst ratio 0.168 (TopVia2); wire 0.034 (TopMetal2, 2.894 mA), via 0.168 (TopVia2, 0.589 mA)
     ok    u_pad_vdd_w1 (VDD, west): worst ratio 0.136 (TopVia2); wire 0.042 (TopMetal2, 3.565 mA), via 0.136 (TopVia2, 0.476 mA)
     ok    VDD: 0 of 515984 segments over their limit, worst ratio 0.611
     ring           VSS  TopVia2       966.87   2249.64      0.6072     3.5000  0.173  1 cuts
     ok    u_pad_vss_e (VSS, east): worst ratio 0.044 (TopMetal2); wire 0.044 (TopMetal2, 3.286 mA), via 0.022 (TopVia2, 3.287 mA)
     ok    u_pad_vss_n (VSS, north): worst ratio 0.752 (TopVia2); wire 0.082 (TopMetal1, 2.589 mA), via 0.752 (TopVia2, 2.632 mA)
     ok    u_pad_vss_s0 (VSS, south): worst ratio 0.243 (TopVia2); wire 0.024 (TopMetal1, 1.695 mA), via 0.243 (TopVia2, 0.852 mA)
     ok    u_pad_vss_s1 (VSS, south): worst ratio 0.211 (TopVia2); wire 0.022 (TopMetal1, 1.465 mA), via 0.211 (TopVia2, 0.738 mA)
     ok    u_pad_vss_w0 (VSS, west): worst ratio 0.040 (TopMetal2); wire 0.040 (TopMetal2, 3.021 mA), via 0.021 (TopVia2, 3.022 mA)
     ok    u_pad_vss_w1 (VSS, west): worst ratio 0.065 (TopMetal2); wire 0.065 (TopMetal2, 4.884 mA), via 0.033 (TopVia2, 4.884 mA)
     ok    VSS: 0 of 507816 segments over their limit, worst ratio 0.752
   coastline: supply check passed
