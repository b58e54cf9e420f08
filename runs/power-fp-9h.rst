Supply check of fp-9h
=====================

The supply of run ``fp-9h`` was judged on its final database by
``scripts/signoff.sh`` (what ``make signoff`` runs after the GDS), in a
worktree of commit ``ed2090b``: the whole ``signoff run`` wrote the power
and IR results, and ``scripts/check_power.py`` then read its output folder
and ``6_final.odb``, with ``--pictures``. The pictures
``drop-vdd-fp-9h.png`` and ``drop-vss-fp-9h.png`` are that run's output.

Sign-off: ``power`` passed with 93.265 mW over the bench's workload window
(10,375,900 to 11,039,500 ns of its ``workload`` run); ``ir`` passed, fed
at the six pin shapes of each rail on TopMetal2 at the pads, with the pads'
own current left out.

Own check, lines of the report (``--report``): the head, each rail's drop,
the core ring, each core supply pad's connection and each rail's verdict::

   coastline: supply check at 1.25 x peak power
     workload power 93.26 mW over 663534 ns (report.json power_mw)
     currents and drops of the sign-off run are scaled by 1.250
   coastline: static IR drop, limit 2% of 1.2 V (24.0 mV)
     ok    VDD worst drop 3.66 mV (0.31%), 2.93 mV at the workload, at FILLER_301_1262/VDD (969.1200, 1500.6600) of 383861 pins
     ok    VSS worst drop 4.12 mV (0.34%), 3.30 mV at the workload, at clkbuf_4_14__f_u_core.u_coef_store.u_sram_cf1.read_clk/VSS (785.2370, 1519.8620) of 383852 pins
     sign-off's own figure ir_drop_mv 3.30 mV against 3.30 mV read here
     ring           VDD  TopMetal1     337.95   2000.49      3.6000    78.7500  0.046  15 um
     ring           VDD  TopVia2       469.25   2269.60      0.3581     3.5000  0.102  1 cuts
     ring           VDD  TopMetal2     721.24   2265.32      6.4075    84.0000  0.076  15 um
     ok    u_pad_vdd_e (VDD, east): worst ratio 0.066 (TopVia2); wire 0.035 (TopMetal2, 2.972 mA), via 0.066 (TopVia2, 0.230 mA)
     ok    u_pad_vdd_n (VDD, north): worst ratio 0.055 (TopMetal2); wire 0.055 (TopMetal2, 9.150 mA), via 0.046 (TopVia2, 3.381 mA)
     ok    u_pad_vdd_s0 (VDD, south): worst ratio 0.077 (TopMetal2); wire 0.077 (TopMetal2, 6.457 mA), via 0.029 (TopVia2, 2.128 mA)
     ok    u_pad_vdd_s1 (VDD, south): worst ratio 0.083 (TopMetal2); wire 0.083 (TopMetal2, 6.978 mA), via 0.022 (TopVia2, 1.586 mA)
     ok    u_pad_vdd_w0 (VDD, west): worst ratio 0.165 (TopVia2); wire 0.034 (TopMetal2, 2.836 mA), via 0.165 (TopVia2, 0.578 mA)
     ok    u_pad_vdd_w1 (VDD, west): worst ratio 0.137 (TopVia2); wire 0.043 (TopMetal2, 3.600 mA), via 0.137 (TopVia2, 0.481 mA)
     ok    VDD: 0 of 510999 segments over their limit, worst ratio 0.636
     ring           VSS  TopMetal1     356.26   1901.74      3.6325    78.7500  0.046  15 um
     ring           VSS  TopVia2       966.87   2249.64      0.6072     3.5000  0.173  1 cuts
     ring           VSS  TopMetal2     972.88   2250.26      3.1088    84.0000  0.037  15 um
     ok    u_pad_vss_e (VSS, east): worst ratio 0.044 (TopMetal2); wire 0.044 (TopMetal2, 3.253 mA), via 0.022 (TopVia2, 3.253 mA)
     ok    u_pad_vss_n (VSS, north): worst ratio 0.753 (TopVia2); wire 0.082 (TopMetal1, 2.596 mA), via 0.753 (TopVia2, 2.635 mA)
     ok    u_pad_vss_s0 (VSS, south): worst ratio 0.238 (TopVia2); wire 0.024 (TopMetal1, 1.660 mA), via 0.238 (TopVia2, 0.834 mA)
     ok    u_pad_vss_s1 (VSS, south): worst ratio 0.208 (TopVia2); wire 0.022 (TopMetal1, 1.446 mA), via 0.208 (TopVia2, 0.728 mA)
     ok    u_pad_vss_w0 (VSS, west): worst ratio 0.040 (TopMetal2); wire 0.040 (TopMetal2, 2.959 mA), via 0.020 (TopVia2, 2.959 mA)
     ok    u_pad_vss_w1 (VSS, west): worst ratio 0.066 (TopMetal2); wire 0.066 (TopMetal2, 4.900 mA), via 0.033 (TopVia2, 4.900 mA)
     ok    VSS: 0 of 501346 segments over their limit, worst ratio 0.753
