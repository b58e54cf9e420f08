Supply check of rel-1 (release 1.0)
===================================

The supply of run ``rel-1`` was judged on its final database by ``make
signoff`` in a fresh clone of commit ``f00f29a`` (``scripts/signoff.sh``):
the whole ``signoff run`` wrote the power and IR results, and
``scripts/check_power.py`` then read its output folder and
``6_final.odb``, with ``--pictures``. The pictures ``drop-vdd-rel-1.png``
and ``drop-vss-rel-1.png`` are that run's output.

Sign-off: ``power`` passed with 93.27 mW over the bench's workload window
(10,375,900 to 11,039,500 ns of its ``workload`` run); ``ir`` passed, fed
at the six pin shapes of each rail on TopMetal2 at the pads, with the pads'
own current left out.

Own check, lines of the report (``--report``): the head, each rail's drop,
the core ring, each core supply pad's connection and each rail's verdict::

   coastline: supply check at 1.25 x peak power
     workload power 93.27 mW over 663534 ns (report.json power_mw)
     currents and drops of the sign-off run are scaled by 1.250
   coastline: static IR drop, limit 2% of 1.2 V (24.0 mV)
     ok    VDD worst drop 3.83 mV (0.32%), 3.06 mV at the workload, at clkbuf_3_0_0_u_core.gen_lane\[4\].gclk_lane_regs/VDD (771.1200, 1515.2720) of 382224 pins
     ok    VSS worst drop 4.39 mV (0.37%), 3.51 mV at the workload, at FILLER_305_876/VSS (783.8400, 1519.5600) of 382215 pins
     sign-off's own figure ir_drop_mv 3.51 mV against 3.51 mV read here
     ring           VDD  TopMetal1     337.95   2000.49      3.5875    78.7500  0.046  15 um
     ring           VDD  TopVia2       469.25   2269.60      0.3585     3.5000  0.102  1 cuts
     ring           VDD  TopMetal2     721.24   2265.32      6.3975    84.0000  0.076  15 um
     ok    u_pad_vdd_e (VDD, east): worst ratio 0.065 (TopVia2); wire 0.035 (TopMetal2, 2.954 mA), via 0.065 (TopVia2, 0.229 mA)
     ok    u_pad_vdd_n (VDD, north): worst ratio 0.055 (TopMetal2); wire 0.055 (TopMetal2, 9.144 mA), via 0.046 (TopVia2, 3.387 mA)
     ok    u_pad_vdd_s0 (VDD, south): worst ratio 0.077 (TopMetal2); wire 0.077 (TopMetal2, 6.500 mA), via 0.029 (TopVia2, 2.144 mA)
     ok    u_pad_vdd_s1 (VDD, south): worst ratio 0.083 (TopMetal2); wire 0.083 (TopMetal2, 6.941 mA), via 0.021 (TopVia2, 1.577 mA)
     ok    u_pad_vdd_w0 (VDD, west): worst ratio 0.167 (TopVia2); wire 0.034 (TopMetal2, 2.868 mA), via 0.167 (TopVia2, 0.584 mA)
     ok    u_pad_vdd_w1 (VDD, west): worst ratio 0.137 (TopVia2); wire 0.043 (TopMetal2, 3.588 mA), via 0.137 (TopVia2, 0.479 mA)
     ok    VDD: 0 of 512663 segments over their limit, worst ratio 0.768
     ring           VSS  TopMetal1     356.26   1901.74      3.6100    78.7500  0.046  15 um
     ring           VSS  TopVia2       966.87   2249.64      0.6089     3.5000  0.174  1 cuts
     ring           VSS  TopMetal2     972.88   2250.26      3.0825    84.0000  0.037  15 um
     ok    u_pad_vss_e (VSS, east): worst ratio 0.043 (TopMetal2); wire 0.043 (TopMetal2, 3.234 mA), via 0.022 (TopVia2, 3.233 mA)
     ok    u_pad_vss_n (VSS, north): worst ratio 0.754 (TopVia2); wire 0.083 (TopMetal1, 2.608 mA), via 0.754 (TopVia2, 2.639 mA)
     ok    u_pad_vss_s0 (VSS, south): worst ratio 0.240 (TopVia2); wire 0.024 (TopMetal1, 1.670 mA), via 0.240 (TopVia2, 0.839 mA)
     ok    u_pad_vss_s1 (VSS, south): worst ratio 0.207 (TopVia2); wire 0.022 (TopMetal1, 1.440 mA), via 0.207 (TopVia2, 0.725 mA)
     ok    u_pad_vss_w0 (VSS, west): worst ratio 0.040 (TopMetal2); wire 0.040 (TopMetal2, 2.982 mA), via 0.020 (TopVia2, 2.983 mA)
     ok    u_pad_vss_w1 (VSS, west): worst ratio 0.066 (TopMetal2); wire 0.066 (TopMetal2, 4.896 mA), via 0.033 (TopVia2, 4.897 mA)
     ok    VSS: 0 of 503686 segments over their limit, worst ratio 0.833

