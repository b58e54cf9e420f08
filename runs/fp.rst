Smoothing stores on the south edge
==================================

Runs ``fp-1`` and ``fp-2`` took the floorplan of :doc:`../doc/floorplan`
from the macro stage to global routing, on the frozen RTL's netlist, with
8 threads on CPUs 0 to 7. Both put SM0 and SM1 side by side on the south
edge with their pins up and CF1 and CF0 around the lane band in the
north-west, so that no unit's logic has to straddle a macro. ``edge-8``, the
last run of the earlier floorplan, is the baseline.

========= ====================================================== ========== =============
Run       Change                                                 Overflow   Setup at global
                                                                            route (ns)
========= ====================================================== ========== =============
edge-8    SM0 and SM1 paired in the north-west, 150 um channel   463        -5.55
fp-1      SM0 and SM1 on the south edge, OF above the smoothing  89         -13.14
          band on the east edge, 70 um delay-line channels
fp-2      as ``fp-1`` with 100 um delay-line channels and OF     1          -3.84
          under the keep-out, pins down
========= ====================================================== ========== =============

Setup is read right after global routing, with global-route parasitics and
before any repair at that stage.

fp-1
----

Global routing ended with 89 gcells of overflow, almost all of it at the
east mouths of the two delay-line channels (die x 700 to 800 um, y 900 to
1,000 and 1,400 to 1,500) and a few at OF's west end::

   Metal2          342929        156077           45.51%             0 /  1 /  1
   Metal3          630205        280297           44.48%             4 /  0 / 27
   Metal4          840185        236239           28.12%             1 /  3 /  7
   Metal5          958073        209626           21.88%             7 /  0 / 54
   Total          2771392        882239           31.83%            12 /  4 / 89

The worst setup path at global route was inside the eigen engine's divider::

     2    0.51    3.21    2.10    6.84 ^ u_core.u_eigen.u_engine.u_divsqrt.divisor[15]$_DFFE_PN0P_/Q
     2    0.58    7.51    5.08   13.32 ^ _205905_/Y (sg13g2_a21oi_1)
     2    0.49    6.75    4.85   22.35 v _235460_/Y (sg13g2_nand3_1)
                                -13.14   slack (VIOLATED)

Those nets span under 420 um of pins but carry about 0.5 pF. Their pins lie
north and south of OF, which stood on the east edge above the smoothing
band, so the engine was split by the macro and its nets went round it. OF
moved to the east edge right under the keep-out, where nothing lies beyond
it, and the delay-line channels were widened from 70 to 100 um.

The same run showed two flow faults that are fixed in the committed flow.
Setup repair after placement had strung seven single-load ``rebuffer``
cells in front of the eigen scale step (0.7 ns); removing every rebuffer
whose only load is another one (48 cells) took placed WNS from -0.43 to
+0.03 ns. A probe of the clock tree per gate group (``doc/clock_tree.rst``)
led to the new tree settings and the two-cell balancing, 640 delay cells
instead of 1,020.

fp-2
----

Global routing ended with one gcell of overflow, on Metal5 at die (756,
1,447), at DL3's east end::

   Metal2          342915        149261           43.53%             0 /  0 /  0
   Metal3          630365        255778           40.58%             0 /  0 /  0
   Metal4          841016        218498           25.98%             0 /  0 /  0
   Metal5          957821        153363           16.01%             1 /  0 /  1
   Total          2772117        776900           28.03%             1 /  0 /  1

Setup before repair at global route was -3.84 ns, on nets of lane 5 with
0.2 to 0.3 pF on single-drive gates, which repair at global route buffers.
The first attempt at that repair ran ``repair_design`` inside the
incremental mode, where it changed nothing, and the incremental reroute then
stopped on the one gcell of overflow (GRT-0232). The stage now repairs
between two incremental routes and lets those keep a few gcells.

fp-3
----

``fp-3`` is the committed flow from an empty folder on the floorplan of
``fp-2``, with the supply fixes that the own supply check found in
``edge-8`` (pads joined to their rings, a 1 um macro halo, 15 um rings, a
30.24 um strap pitch over the stores other than CF), the monitor pads left
without a driving cell or load, and repair at global route. It used 8
threads on CPUs 0 to 7. Global routing ended with no overflow::

   Metal2          342811        156960           45.79%             0 /  0 /  0
   Metal3          630365        251116           39.84%             0 /  0 /  0
   Metal4          841608        212324           25.23%             0 /  0 /  0
   Metal5          957575        150149           15.68%             0 /  0 /  0
   Total          2772359        770549           27.79%             0 /  0 /  0

============================== ============== ============== ==============
Point                          Setup WNS (ns) Setup TNS (ns) Hold WNS (ns)
============================== ============== ============== ==============
Placed, repaired               +0.06          0              --
Clock tree, repaired           -1.19          -4.85          +0.02
Global route, before repair    -2.53          -96.94         -2.09
Global route, after repair     -0.96          -11.48         -2.10
============================== ============== ============== ==============

Setup and hold at global route are read with global-route parasitics at the
slow corner. The remaining setup miss is in the decimator's multiply
(``partial_high[38]``), 5% of the period. The hold misses are scan paths
between clock groups (worst ``gen_lane[5].u_lane.result_valid`` at its
``SCD`` input), which the flow's hold repair, made on placement parasitics,
does not see; 699 endpoints read under zero with global-route parasitics.

Detailed routing of ``fp-3`` started from 28,709 violations and ended with
none after five iterations. Antenna repair then took three rounds (232, 25
and 1 nets), each followed by detailed routing to no violation, and left one
net (``net28411``, cumulative ratio 352 against 200 on Metal2). Wire length
is 5,624,525 um with 680,791 vias, against 8,372,952 um of global-route
length in ``fp-1``. ``routed.png`` is this database.

Whole sign-off run of fp-3
--------------------------

``scripts/signoff.sh`` ran the whole ``signoff run`` on ``fp-3``'s final
database and GDS with ``SIGNOFF_JOBS=10``, then the own checks. The run's
figures are in ``signoff.csv``. Routing, LVS (for the first time), IR drop,
grid, power, placement, macros, crossings, the bench, coverage and mutants
passed.

Five checks failed on one fault. Timing-driven global placement had
upsized 12 scan flops of the coefficient store's window request to
``sg13g2_sdfrbpq_2``, and the stitch stage took only ``sdfrbpq_1``, so
those flops kept their ``SCD`` and ``SCE`` pins open::

   FAIL  structure    undriven: 24 undriven nets and pins ...
         u_core.u_coef_store.u_sram_cf0.win_req[10]$_DFF_PN0_.SCD, ...SCE
   FAIL  equiv        registers: 12 of 11248 registers' next states differ
   FAIL  gatesim      final/test=workload: fails from seed1, seed2, seed3, ones

The stage's own closing check counted only the flops it had collected, so
it did not see them. It now takes every drive strength and checks every
scan flop of the design; the old collection with the new check stops on
``fp-3``'s global placement with 12 flops left off the chains.

The other misses are timing, clocks, electrical, one antenna net and DRC::

   OPEN  slack   setup/func/slow: -1.7486 ns, 57 of 23930 endpoints miss
                 output_setup/shift/slow: -3.0077 ns, clk to out_clk
                 hold/func/slow: -3.4833 ns, 806 of 23703 endpoints miss
                 removal/func/slow: -1.5241 ns, 62 of 11148 endpoints miss
   OPEN  clocks  slew/func/typ: 451.93 ps (at most 150), 111 of 11244 pins over
                 port_skew/shift/slow/clk: 2.7185 ns, core_out_data[6] at 1.674, mean 4.392
   OPEN  electrical  slew/func/slow: 275 pins over; capacitance: 145 pins over

The hold misses are those that global-route parasitics already showed:
scan paths between clock groups that the flow repairs on placement
parasitics only. The output-port data registers' clock mux took no delay
cells on its clk leg, so in ``shift`` they stand 2.7 ns early. The kit's
deck found 980 TV2.b, 294 TV2.a and 4 TM1.b markers at the north and south
pad connections that the power-grid stage continues on TopMetal1: their
TopVia2 arrays stand too close to pdngen's own arrays and to same-net
TopMetal1 shapes, which the stage's clearance test does not look at. The
866 Pad.fR markers of the kit's pad cells remain. The density and well
decks found nothing; the fill of four passes and the 30.24 um strap pitch
took away the density markers, TV1.b and NW.b1 of ``edge-8``.

fp-4
----

``fp-4`` reran ``fp-3`` from its global placement with the corrected stitch
stage, on 6 threads (CPUs 0 to 5) at a lower priority beside the sign-off
run. It stitched all 11,244 scan flops into four chains of 2,811.
Global routing again ended with no overflow, with slow setup -0.97 ns and
hold -1.99 ns on global-route parasitics after repair. Detailed routing
ended with no violation, and antenna repair left one net (cumulative ratio
244 against 200). The own scan shift simulation of its final netlist
passes on all four chains::

   PASS chain 0: 2811 flops, trace ok, 14151 bits compared over 14151 edges
   PASS chain 1: 2811 flops, trace ok, 14150 bits compared over 14151 edges
   PASS chain 2: 2811 flops, trace ok, 14151 bits compared over 14151 edges
   PASS chain 3: 2811 flops, trace ok, 14151 bits compared over 14151 edges

No GDS and no sign-off run were made of ``fp-4``.

Own checks of fp-3
------------------

========================= ===================================================
Check                     Result
========================= ===================================================
floorplan                 passes
reset simulation          passes in func and mbist
scan shift                fails: 12 scan flops on no chain (the stitch fault)
supply                    drop VDD 0.41%, VSS 0.41% at 1.25x peak (1.94% and
                          0.44% in edge-8); ring at 0.05 (wire) and 0.34
                          (TopVia2) of the EM limit; fails on 3 VDD Metal1
                          rail segments at CF1's pin edge, worst 1.18
clock                     fails: trunk segments of minimum width at pin
                          access, register arrivals up to 3.61 ns from the
                          mean at the slow corner
========================= ===================================================

The three-to-one drop asymmetry of ``edge-8`` is gone with the 1 um macro
halo: it came from one VDD rail above SM0 fed from one end over 813 um.

fp-5
----

``fp-5`` is the flow of commit ``c823ece`` (every scan flop stitched) from an
empty folder, on 8 threads (CPUs 0 to 7), to GDS in 86 minutes. Global
routing ended with no overflow again. Detailed routing ended with no
violation, and its antenna rounds left no net over the ratio (one in
``fp-3``).

============================== ============== ============== ==============
Point                          Setup WNS (ns) Setup TNS (ns) Hold WNS (ns)
============================== ============== ============== ==============
Clock tree, repaired           -0.22          -0.25          +0.02
Global route, before repair    -0.90          -27.94         -1.59
Global route, after repair     -0.50          -4.79          -1.59
============================== ============== ============== ==============

The hold miss at global route is on the coefficient store's read-data
registers (``macro_rdata[94]``, ``SCD``), a scan path between two clock
groups, as in ``fp-3``. The hold repairs of the global-route and shift
stages run on placement parasitics and leave it, so the ECO stage takes it.

In ``shift``, ``out_clk`` failed its output budget at -2.89 ns before any
repair. The port carries ``clk`` in that mode, and timed as data against
``clk`` its falling edge, half a period after the rising one, could never
meet the 15.6 ns budget. ``flow/sdc/shift.sdc`` now forwards it as a clock,
as in ``func``, and times ``out_valid`` and ``out_data`` against it.

A sign-off run of ``fp-5`` (``-j 3``, beside ``fp-6``) found ``structure``,
``equiv`` and ``antenna`` passing, with their ``fp-3`` rows left stale in
``signoff/pending``. The supply check of its final database is in
``power-fp-5.rst``: drop 0.40% per rail and no segment over the EM limit
(worst Metal1 0.971), but six VDD pads with no wire of their own to the ring
and one south VSS connection that the power-grid stage skipped.

ECO trials on fp-5
------------------

The ECO stage (``flow/stages/eco.tcl``) was tried on ``fp-5``'s routed
database with 4 threads before it went into the chain. Extraction read
slow setup -1.21 ns and hold -2.35 ns (381 endpoints), fast hold -1.85 ns.
Repair in the flow constraints upsized 17 clock buffers for slew, fixed 74
slew, 14 fanout and 88 load misses with 45 buffers, took setup to +0.04 ns
and inserted 1,164 hold buffers, after which slow hold read +0.05 ns. The
fast corner kept 24 hold misses on the output-port registers' ``SCD``
(-1.64 ns), whose generated clock takes the slow corner's latency in a
two-corner session.

The first trial then stopped in detailed routing::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2136, 1638.84)
   end=(2136.58, 1640.65), layer Metal2 on net net22133

The net joins a tie cell and a diode to a pin of OF, and legalization had
moved 4,230 cells, which the stage now limits to the new and resized ones
(1,528). The second trial stopped the same way on nets that the ECO had not
touched, all on macro pins. Their wires hold extended path points
(``POINT_EXT``) at the pin connections, which the router writes and a
router in a later session reads back as non-orthogonal wires. fp-5's routed
database holds 1,842 such nets, 1,841 on macro or pad pins; the stage now
routes them again as well (4,412 nets in the third trial).

fp-6
----

``fp-6`` is the committed flow from an empty folder with the fixes that
``fp-3``'s sign-off and the trials above called for: the pad connections'
TopVia2 cuts kept clear of pdngen's, the output-port data mux balanced in
``shift``, the trunk drawn as fixed wide wiring, ``out_clk`` forwarded as a
clock in ``shift``, and the ECO in the chain. It ran on 8 threads (CPUs 0
to 7) to detailed routing, and the ECO and GDS were made from that routed
database with the stage as finally committed (``eco.tcl`` changed twice
while the routing ran, so the stamps of the later stages were renewed).

The clock tree stage drew both trunk nets::

   coastline: clock trunk clk_trunk24977 on a Metal4 spine at x 1300.80 um from y 321.00 to 379.69 um, 2 pins, 12 cuts
   coastline: clock trunk core_clk on a Metal4 spine at x 1299.36 um from y 379.69 to 1336.43 um, 3 pins, 24 cuts

and the clk legs of the ADC, SPI and output-port data muxes took 3, 3 and
4 delay cells toward a core mean of 4.41 ns. Global routing ended with no
overflow. Detailed routing ended with no violation, and its antenna rounds
(199, 16 and 3 nets) left none.

============================== ============== ============== ==============
Point                          Setup WNS (ns) Setup TNS (ns) Hold WNS (ns)
============================== ============== ============== ==============
Clock tree, repaired           +0.004         0              +0.04
Global route, before repair    -3.16          -73.79         -2.12
Global route, after repair     -0.45          -3.85          -2.12
ECO, extracted, before repair  -1.36          -6.31          -3.00
ECO, after repair (func)       +0.057         0              +0.051
============================== ============== ============== ==============

On the extracted routed database the ECO upsized 13 clock buffers for
slew (5 other clock drivers stay over its 0.2 ns slow-corner threshold),
fixed the electrical misses with 55 buffers, took func setup from -1.36 to
+0.057 ns and inserted 1,941 hold buffers (865 endpoints at -3.00 ns
before), 60 more for shift; shift setup, -1.75 ns on 7 reset pins that
``rst_n`` reaches within 8.68 ns, went to +0.36 ns by resizing. The fast
corner keeps 21 hold misses on the output-port registers' reset pins in
func and 9 on ``out_data`` in shift, where both corners in one session give
the divided and forwarded clocks the slow corner's latency; sign-off times
each corner on its own. The ECO then routed the whole design again from
the global routes: 29,293 violations at the first pass, none after the
fifth, 5,765,193 um of wire and 689,022 vias.

Sign-off of fp-6
^^^^^^^^^^^^^^^^

``scripts/signoff.sh`` ran the whole ``signoff run`` on ``fp-6``'s final
database and GDS with ``SIGNOFF_JOBS=10`` (CPUs 0 to 7 and 10 to 12), from
commit ``892910a``; the own checks ran beside it on the same database, and
the supply check on a ``--only ir,power`` run of its own, because the whole
run writes ``report.json`` only at its end. Its DRC decks had not finished
when this record was written.

The five checks that ``fp-3`` failed on the unstitched flops (structure,
constrained, equiv, rtl, gatesim) pass, as does ``antenna``; their rows in
``signoff/pending`` are gone. ``clocks`` no longer finds the output-port
registers early in ``shift``, and ``sdc`` and ``exceptions`` pass with
``out_clk`` forwarded in that mode. Hold improved from -3.48 ns on 806
endpoints to -0.41 ns on 36::

   OPEN  slack   recovery/func/slow: -2.3901 ns, 34 of 11243 endpoints miss
                 setup/func/slow: -1.15 ns, 27 of 23946 endpoints miss
                 hold/func/slow: -0.40536 ns, 36 of 23641 endpoints miss
                 hold/func/fast: -0.086353 ns, 5 of 23641 endpoints miss
                 recovery/shift/slow: -4.8851 ns, rst_n to ...macro_rdata[28]$_DFF_PN0_/RESET_B; 119 miss
   OPEN  clocks  slew/func/typ: 737.61 ps (at most 150), 60 of 11244 pins over
   OPEN  electrical  slew/func/slow: 272 pins over; capacitance: 126 pins over
   FAIL  routing opens: 2 of 95036 signal nets open: core_clk (...), clk_trunk24977 (...)
   FAIL  parasitics  2 of 95002 loaded nets have no or partial parasitics: clk_trunk24977, core_clk
   FAIL  lvs     opens: 2 opens: core_clk is in 3 pieces, ..., clk_trunk24977 is in 2 pieces, ...

The ECO's timing was good before its reroute (func setup +0.057 ns, hold
+0.051 ns on the extracted routed database) and the stage's own report of
its result, extracted again, read setup -1.94 ns and hold -0.23 ns. The
worst recovery path runs through four ``sg13g2_dlygate4sd3_1`` hold buffers
on the core reset tree, one of which drives 0.36 pF with a 2.3 ns slew: the
legalizer, with every other cell held, put the new buffers up to 148 um
from their drivers, and the electrical repair had already run. A second
round of repair after the reroute, with the electrical repair after hold,
is the fix.

The trunk's fixed wiring is in ``5_2_route.odb`` and not in
``5_3_eco.odb``. A replay of the ECO's steps on ``5_2_route.odb`` (extracted
parasitics, upsizing, the incremental global route and its legalization,
the mode changes, the wire removal, fill and ``global_connect``) kept all 18
boxes of ``core_clk``'s special wiring, so it is the ECO's detailed routing
that takes it off; its signal wiring then crosses the trunk's place (138
shapes within spacing of the old trunk), so the wiring cannot simply be
drawn again.

======================== =====================================================
Own check                fp-6
======================== =====================================================
floorplan                passes
scan shift               passes, 4 chains of 2,811 flops
MBIST simulation         passes: clean run and stuck cells in DL2, CF1, SM0,
                         OF each reported with macro, word, element and bit
reset simulation         passes in func and mbist
supply                   drop VDD 0.39%, VSS 0.37%; no grid segment over the
                         EM limit (Metal1 0.743 VDD, 0.781 VSS); ring 0.336
                         (TopVia2); fails on the six VDD pads without a wire
                         of their own and ``u_pad_vss_s1``
clock                    fails: no trunk wire (see above), register arrivals
                         up to 4.08 ns from the mean at the slow corner
======================== =====================================================

``signoff.csv`` still holds the figures of ``fp-3``, because the run
writes its record (``--record``) only when it ends, after the decks.

The drop pictures of this run are ``drop-vdd-fp-6.png`` and
``drop-vss-fp-6.png``. Sign-off's ``power`` read 89.31 mW over the workload
window and ``ir`` passed.

Decks on fp-6's routed database
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Because the decks take longer than the rest of the sign-off, ``signoff run
--only drc`` (``-j 4``) was started on a GDS of ``fp-6``'s routed database
before the ECO (``6_final`` written from ``5_2_route.odb``, with the same
seal ring and fill), with a copy of ``signoff/coastline.toml`` whose files
point at it. The front, back, wells, density and extra decks 1 to 5 had
finished when this was written:

========= =============================================================
Deck      Markers
========= =============================================================
back      866, all Pad.fR (527 on Metal2, 99 TopMetal2, 60 each on
          Metal3 to Metal5 and TopMetal1): the kit's pad cells
front     0
wells     0
density   0
extra 1-5 0
========= =============================================================

Extra deck 0 then finished with none, and the check passed every item
(8,698 s); the Pad.fR markers lie where a bond pad meets its I/O cell,
inside the kit's cells, and are not counted::

   FAIL  drc  3 of 4 items passed, 8698 s
         fail pending/*: nothing fails under the pending row coastline:drc: remove the row
         note: not counted: 866 markers inside black boxes, where a bond pad meets its I/O cell

The 980 TV2.b, 294 TV2.a and 4 TM1.b markers of ``fp-3`` at the north and
south pad connections are gone. The decks of the final GDS, after the ECO,
had not finished when this record was written.

A replay of the ECO on ``5_2_route.odb`` without its repairs, through one
detailed route (two iterations), kept the trunk's special wiring, so its
loss comes with the repairs or with the antenna rounds that follow.

Cause of the trunk loss
^^^^^^^^^^^^^^^^^^^^^^^

A probe that printed the trunk nets' state after every command of the ECO
stage, run on ``fp-6``'s routed database, found the special shapes gone
right after the stage's first ``extract_parasitics``: OpenRCX takes the
special wiring off the nets that it extracts (both nets went from 1
special wire to none, while their plain wire stayed). A second session that
only cleared the nets' special flag before extracting lost them the same
way. The replays above had read the stage's parasitics from its SPEF file
instead of extracting, which is why they kept the wiring. The detailed
routing that followed then took the plain wire of a special net with no
special shapes. ``flow/stages/special.tcl`` now records the special shapes
of every special signal net before each extraction and draws them again
after it; on ``fp-6``'s routed database all 29 shapes come back unchanged.

Clock gates far from their trees
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The own clock check's worst register of ``fp-6``, the coefficient store's
``window_addr[2]`` at 4.08 ns after the mean, is clocked through
``u_gate_coef``, whose ``sg13g2_lgcp_1`` drove 0.374 pF with a 2.35 ns slew
to a root buffer 362 um away, and then through two balancing delay cells
that the legalizer had put 276 um from their pins::

   2  0.374  2.353  1.563  11.358 ^ u_core.u_gate_coef.u_cell/GCLK (sg13g2_lgcp_1)
   ...
   1  0.171  1.077  0.867  13.959 ^ u_clock_delay_42925446/X (sg13g2_dlygate4sd1_1)
   1  0.180  1.130  1.172  15.131 ^ u_clock_delay_58125598/X (sg13g2_dlygate4sd1_1)

On ``fp-6``'s clock tree 22 gates and delay cells drove more than 100 um of
clock wire, 18 of them clock gates. The clock tree stage now puts a
``sg13g2_buf_16`` beside every gate whose output net spans 50 um or more:
19 gates in ``fp-7``, after which 3 clock nets of a gate or delay cell span
more than 100 um, all three behind delay cells that the legalizer moved
280 um down past the coefficient stores. Those three are not fixed.

fp-6e: the two-round ECO on fp-6's routed database
--------------------------------------------------

Run ``fp-6e`` is ``fp-6``'s routed database (the flow of commit ``1149a8b``
through ``5_2_route.odb``) taken through the ECO stage of commit
``e147dee``, the final stage and the GDS, at 8 threads on CPUs 0 to 7. The
stage keeps the trunk's special shapes through every extraction, holds
unchanged cells during legalization, keeps hold repair off the endpoints of
the divided and forwarded clocks, repairs slew and load again after hold,
and repairs a second time on the parasitics of its own reroute, rerouting
only the changed cells' nets in the same session. It took 71 minutes.

A first attempt with every cell free during legalization moved 6,522 cells,
and its incremental global routing then ran 40 minutes in maze routing
without finishing; it was stopped.

============================== ========= ========= ========= =========
Point (extracted, this stage)  Setup     Hold      Hold      Cells
                               slow (ns) slow (ns) fast (ns) changed
============================== ========= ========= ========= =========
routed database                -1.360    -2.995    -1.814    --
round 1 repaired               +0.057    +0.051    +0.050    2,431
round 1 routed, extracted      -1.268    -0.187    -0.119    --
round 2 repaired               +0.051    +0.052    +0.046    173
round 2 routed, extracted      -1.256    -0.049    -0.007    --
============================== ========= ========= ========= =========

Round 1 put in 2,196 hold buffers in ``func`` and 60 in ``shift``; its
reroute of all 92,689 nets went from 30,428 violations to none in five
passes, and the antenna rounds repaired 87 nets. Round 2 rerouted 352
nets (4,243 violations to none) and 15 antenna nets. The guard kept the
fast corner's phantom misses on the output-port registers out of hold
repair (fast hold +0.05 ns after repair, against -1.58 ns left in
``fp-6``). The setup misses after each reroute are the reset enables of the
lane clock gates and reset recovery in the coefficient store, whose
repaired nets grew once routed::

   4  0.13  0.43  0.45   7.56 ^ place16072/X (sg13g2_buf_2)
   2  0.24  0.77  0.75   8.31 ^ wire28267/X (sg13g2_buf_2)
   8  0.33  2.09  1.73  10.04 ^ fanout30616/X (sg13g2_buf_1)
               2.14  0.25  10.28 ^ u_core.gen_lane[3].u_gate_lane.u_cell/GATE (sg13g2_lgcp_1)

The lane gates' clock arrives at 1.03 ns and the reset synchronizer's at
4.14 ns, so the gating check of these enables has 5.6 ns, and a repair
buffer that the estimate sized for a short net (``fanout30616``, a
``buf_1``) drove 0.33 pF once routed. A further round in a new session is
not possible: on ``fp-6e``'s ECO database, a third round (a stage of its own,
tried and not committed) repaired 39 cells and its detailed routing then
stopped with DRT-1010 on wires of the earlier session, as the trials on
``fp-5`` did. More rounds must run inside the ECO session.

The final database of ``fp-6e`` has the trunk's special shapes, and
sign-off's ``routing`` passes on them, but OpenRCX extracts no special net,
so ``parasitics`` found none on the two trunk nets. The final stage of
commit ``777098d`` now draws the trunk as plain wiring with the
``clock_trunk`` rule from its special shapes and clears the special flag;
on ``fp-6e``'s ECO database OpenRCX then gives ``core_clk`` an RC tree from
the repeater to both of its loads.

fp-7: VDD pad stubs, clock gate buffers, workload
-------------------------------------------------

Run ``fp-7`` is the flow from an empty folder at 8 threads on CPUs 7 to 14:
commit ``8346dd4`` (VDD pad stubs and narrowed pad joins) through
placement and commit ``6a2a872`` (clock gate output buffers) from the clock
tree on. The grid stage joined 97 north and south pad connections and
skipped 8, and gave each of the six VDD pads its own TopMetal2 stub (29.5 um
on the north, south and east pads, 17.4 and 18.2 um on the two west pads).
The clock tree stage buffered 19 gate outputs. Global routing ended with no
overflow, and detailed routing with no violation and no antenna net
(5,597,394 um of wire, 678,447 vias).

The ECO stage of ``fp-7`` took three attempts, each restarted from the
routed database. With the stage of ``e147dee``, the incremental global
routing of round 1 stopped with GRT-0232 (congestion too high). With
overflow allowed there (``7dd90e2``), round 1 routed the design to no
violation, but the detailed routing after its first antenna repair stopped
with DRT-0352 (congested input guides), because ``repair_antennas`` saved
the diode nets' global routes without being told that overflow is allowed.
With ``-allow_congestion`` on ``repair_antennas`` as well (``b769bce``),
the stage finished in 95 minutes:

============================== ========= ========= ========= =========
Point (extracted, this stage)  Setup     Hold      Hold      Cells
                               slow (ns) slow (ns) fast (ns) changed
============================== ========= ========= ========= =========
routed database                -0.779    -3.709    -1.805    --
round 1 repaired               +0.066    +0.051    -0.127    1,931
round 1 routed, extracted      -6.877    +0.046    -0.224    --
round 2 repaired               +0.054    +0.050    +0.050    200
round 2 routed, extracted      -0.649    +0.049    +0.022    --
============================== ========= ========= ========= =========

Round 1 put in 1,534 hold buffers. After its reroute, 734 endpoints missed
recovery by up to 6.88 ns, through hold buffers and ``buf_1`` fanout
buffers on the coefficient store's reset tree that drove up to 0.39 pF once
routed. Those hold buffers answer removal checks at the coefficient store's
window registers, whose clock arrives 5.5 ns after the register mean,
behind three balancing delay cells that the clock tree stage's legalizer
put 280 um from their pins (see the clock check below). Round 2 repaired
all of it on the extracted parasitics (46 buffers, 103 hold buffers) and
rerouted 378 nets; the extracted result has 30 setup misses of at most
0.65 ns, on paths from the coefficient store's window request registers.

A final database of ``fp-7`` made from its routed database before the ECO
(``fp-7`` routed, as ``fp-6pre`` was) was signed off without the decks and
the function checks, to see the trunk and the supplies early: ``routing``,
``parasitics`` and ``lvs`` pass on the trunk drawn as plain wiring (each
failed only on its stale ``fp-6`` row in ``signoff/pending``), and so do
``ir`` and ``power`` (92.40 mW over the workload window). The own supply
check passes on it::

   ok    VDD worst drop 4.15 mV (0.35%), 3.32 mV at the workload
   ok    VSS worst drop 4.55 mV (0.38%), 3.64 mV at the workload
   ok    u_pad_vdd_w0 (VDD, west): worst ratio 0.162 (TopVia2)
   ok    VDD: 0 of 491486 segments over their limit, worst ratio 0.655
   ok    VSS: 0 of 479896 segments over their limit, worst ratio 0.856
   coastline: supply check passed

The own clock check finds both trunk nets at twice the minimum width on
every layer (0.4 um on Metal3 and Metal4) and fails on arrivals: the
coefficient store's window registers are clocked 5.49 ns after the mean at
the slow corner, through the three displaced delay cells::

   1  0.256  1.617  1.768  12.974 ^ u_clock_delay_25125194/X (sg13g2_dlygate4sd3_1)
   1  0.289  1.812  1.699  14.673 ^ u_clock_delay_49425437/X (sg13g2_dlygate4sd1_1)
   1  0.189  1.189  1.343  16.016 ^ u_clock_delay_49525438/X (sg13g2_dlygate4sd1_1)

Each was inserted at its clock gate's pin (about x 623, y 1791 um), just
north of the coefficient stores, and the legalizer placed two of them at
y 1512 um, below the next macro. The clock gate buffers worked as meant
(the coefficient gate now drives its root in 0.17 ns).

Sign-off of fp-7
^^^^^^^^^^^^^^^^

``signoff run`` with every layout, timing and logic check but the decks
(``-j 11``, CPUs 0 to 10, from commit ``6e10d5e``), LVS in a run of its own
beside it, and the own checks, on ``fp-7``'s final database and GDS::

   PASS  design, size, placement, structure, antenna, crossings, equiv, grid,
         corners, rtl, gatesim, constrained, sdc, exceptions, macros, power, ir
   FAIL  parasitics  fail pending/*: nothing fails under the pending row coastline:parasitics
   FAIL  routing     fail pending/*: nothing fails under the pending row coastline:routing
   OPEN  slack   setup/func/slow: -1.0704 ns, 66 of 23946 endpoints miss
                 recovery/func/slow: -0.40425 ns, 22 of 11243 endpoints miss
                 recovery/shift/slow: -0.19609 ns, rst_n to ...window_take$_DFF_PN0_/RESET_B; 26 miss
                 hold/func/slow: -0.012989 ns, 1 of 23685 endpoints miss
   OPEN  clocks  slew/func/typ: 870.78 ps (at most 150), 67 of 11244 pins over
   OPEN  electrical  slew/func/slow: 167 pins over, worst 7.067 ns; capacitance: 41 pins over, worst 474.1 fF
   figures: power_mw=92.97 setup_slack_ns=-1.0704 hold_slack_ns=-0.01306 wire_length_um=5.7514e+06
   FAIL  lvs     28 of 29 items passed, 1925 s
                 fail pending/*: nothing fails under the pending row coastline:lvs: remove the row

======================== =====================================================
Own check                fp-7
======================== =====================================================
floorplan                passes
scan shift               passes, 4 chains of 2,811 flops
MBIST simulation         passes: clean run and stuck cells in DL2, CF1, SM0, OF
supply                   passes: drop VDD 0.32%, VSS 0.37% at 1.25x peak
                         (92.97 mW); no segment over the EM limit (grid
                         Metal1 0.519 VDD, 0.763 VSS; ring 0.180; worst pad
                         connection 0.755, TopVia2 at ``u_pad_vss_n``)
clock                    trunk at twice the minimum width on both nets;
                         fails on arrivals: +5.37 ns at the coefficient
                         store's window registers, SRAM clocks up to 0.85 ns
                         early (slow corner)
======================== =====================================================

The drop pictures of this run are ``drop-vdd-fp-7.png`` and
``drop-vss-fp-7.png``. Against ``fp-6``, setup went from -1.15 to -1.07 ns,
recovery from -2.39 to -0.40 ns (``shift`` from -4.89 to -0.20 ns), hold
from -0.41 ns on 36 endpoints to -0.013 ns on one, and slew and load misses
from 272 and 126 to 167 and 41. Clock slew at the typical corner got worse
(737.6 to 870.8 ps).
``signoff.csv`` still holds the figures of ``fp-3``: no whole run with
``--record`` finished in this series.

fp-8: clock cells at their pins, ECO with estimates and free test straps
------------------------------------------------------------------------

Run ``fp-8`` is the flow of commit ``d751397`` at 8 threads on CPUs 0 to 7,
with the stages through placement taken from ``fp-7`` (their inputs hash
the same) and the clock tree and everything after it run again. Three
changes, one per cause found in ``fp-7``:

* ``place_clock_cells_near_sinks`` in the clock tree stage
  (``doc/clock_tree.rst``). On ``fp-7``'s clock tree database it found 17
  clock cells more than 30 um from their pins and moved 13 of them (the
  three displaced delay cells of the coefficient store went from about
  280 um to 11 to 15 um).
* In the ECO stage, placement parasitics for every net that repair creates
  or changes after the extracted SPEF is read. Without them, OpenROAD saw
  those nets as wireless (EST-0027), which is why ``fp-7``'s round 2
  reported +0.054 ns and read -0.649 ns once routed. Electrical repair now
  runs with the case analysis of ``test_mode`` and ``bist_en`` unset,
  because ``repair_design`` skips nets that the case analysis holds
  constant: the ``test_mode`` inverter drove 1.0 pF with 7 ns of slew, and
  a probe on ``fp-7``'s ECO database took it to 0.64 ns and the miss count
  from 173 to 105. Up to three rounds run inside the one session, the third
  only if misses remain.
* ``buffer_slow_clock_pins`` in every ECO round (``doc/clock_tree.rst``):
  on ``fp-7``'s extracted database it put 32 buffers in front of the 56
  register clock pins over 0.2 ns, and then found none over (estimated
  worst 0.195 ns).

============================== ========= ========= ========= ========
Point                          Setup     Hold      Hold      Hold TNS
                               slow (ns) slow (ns) fast (ns) slow (ns)
============================== ========= ========= ========= ========
fp-7, global route             --        -3.130    --        -204
fp-8, global route             -0.899    -0.721    -1.48     -23.6
fp-8, routed, extracted (ECO)  -2.335    -1.09     -1.55     --
fp-8, ECO round 1 repaired     -0.006    +0.05     --        --
============================== ========= ========= ========= ========

The clock tree stage put in 1,711 hold buffers; global routing ended with no
overflow and detailed routing with no violation and no antenna net (677,260
vias). Slow-corner hold at global route went from -3.130 to -0.721 ns (TNS
-204 to -23.6), which is the displaced coefficient store delay cells coming
back to their pins. The routed database's worst setup path was the lane 5
accumulator (``accumulator_new``). Round 1 of the ECO upsized 18 clock
buffers, added 25 clock slew buffers, 136 repair buffers in 359 nets and
1,026 hold buffers (1,615 cells changed). The run ended during round 1's
reroute of 92,644 nets, when the machine it ran on was stopped; its
databases were lost with it, so ``fp-8`` has no final database and no
sign-off.

fp-9: the flow from an empty folder, ECO without incremental global routing
---------------------------------------------------------------------------

Run ``fp-9`` is the flow from an empty folder at 8 threads on CPUs 0 to 7,
commit ``d751397`` through detailed routing (the same flow as ``fp-8``)
and commit ``b5e2a89`` for the ECO stage. Its placement is not ``fp-7``'s:
synthesis and placement ran again, and the placed database reads -0.04 ns
setup (TNS -0.08 ns) and -0.52 ns hold before the clock tree, at the slow
corner on placement parasitics.

============================== ========= ========= ========= =========
Point (stage reports)          Setup     Setup TNS Hold      Hold
                               slow (ns) slow (ns) slow (ns) fast (ns)
============================== ========= ========= ========= =========
clock tree, repaired           -0.202    -0.737    +0.034    -1.827
global route, before repair    -2.991    -140.459  -0.401    -1.952
global route, repaired         -2.260    -9.215    -0.400    -1.952
shift-mode hold stage          +0.252    0         -0.401    -3.419
routed, extracted (ECO)        -0.788    -8.189    -0.539    -1.938
============================== ========= ========= ========= =========

The fast-corner hold figures of the flow's own sessions are the guarded
phantom misses of the divided output clocks (``core_out_valid``,
``out_data``), which sign-off, one corner at a time, does not see. The
clock tree stage moved 15 of 17 clock cells that legalization had left over
30 um from their pins and, after its second legalization, 3 of 10 (7 found
no free site within 100 um). Global routing left 12 gcells of overflow
(Metal3 5, Metal4 4, Metal5 3) at the west edge of lane 4 beside the delay
line stores (x 748 to 770 um, y 1397 to 1498 um), which ``fp-8`` did not
have; detailed routing cleared them, ending with no violation and no
antenna net (5,634,509 um of wire, 686,047 vias). The worst setup path
after global routing is in the eigen engine's scaler (``group_middle``),
and after detailed routing the lane 5 accumulator, as in ``fp-8``.

The ECO stage of commit ``a4cb395`` and before stopped twice in round 1
with GRT-0703 (no segment of the routing connects to the pin position), at
the first setup repair of the ``mbist`` mode, after ``func``'s repair had
brought the design to -0.28 ns and then -0.15 ns setup and +0.05 ns hold
at both corners. The first attempt had swapped pins on 23 cells; the second
ran with ``-skip_pin_swap`` and stopped at the same call, so pin swaps are
not the cause. Incremental global routing was started on the routed wires
after the clock buffers had been inserted. Round 1 routes every net again,
so commit ``b5e2a89`` runs it without incremental global routing, and the
later rounds change the clock tree inside their incremental window. For
time, this run was made with ``ECO_ROUNDS=1``.

Sign-off of fp-9's routed database
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

So that a whole run could end while the ECO ran, ``fp-9``'s routed
database (``5_2_route.odb``, before the ECO) was taken through the final
stage and the GDS stage of commit ``388bd00`` in a folder of its own and
signed off there: the whole ``signoff run`` of commit ``77c0b29`` (the
kit's main DRC rules, ``-j 5``), and ``signoff run --only drc`` of commit
``388bd00`` (main and extra rules, ``-j 6``) beside it. ``lock`` is N/A in
these runs because their checkouts lie outside the project's usual
folder; ``make ci`` runs it. Verdict ``SIGNOFF FAIL``::

   PASS  design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
         crossings, placement, macros, grid, routing, antenna, power, ir, lvs,
         corners, parasitics, sdc, constrained, exceptions, goals
   OPEN  drc         rule/TM1.b: 15 markers, TopMetal1 space or notch 1.64 um,
                     at y 2277.81 to 2279.71 um (x 418 to 424, 1098 to 1106, 1963 to 1966)
   OPEN  slack       setup/func/slow: -1.5288 ns, 197 of 23946 endpoints (lane 5 accumulator);
                     hold/func/typ: -0.64497 ns; 342 hold misses at the fast corner
   OPEN  electrical  slew/func/slow: 287 pins over, worst 5.342 ns; capacitance: 131 pins over
   OPEN  clocks      slew/func/typ: 483.59 ps (at most 150), 69 of 11244 pins over
   FAIL  record      power_mw 92.282 against 89.474, excepted_endpoints 24340 against 24156,
                     and the bench's workload window, against runs/signoff.csv of fp-3
   figures: power_mw=92.282 setup_slack_ns=-1.5288 hold_slack_ns=-0.64497 wire_length_um=5.5977e+06

Slack, electrical and clocks are those of a database that the ECO has not
repaired; the figures of the final database are below. The ``record``
failure is the old ``runs/signoff.csv``: the workload window moved when the
power bench started to preload the delay lines, and the figures are renewed
by the ``--record`` run of the final database below.

The TM1.b markers sit where the north pad connections meet the core ring.
In the GDS, each is a 0.06 um gap between the 1.9 um TopMetal1 enclosures
of neighbouring TopVia2 cuts in a row at y 2277.81 to 2279.71 um, just
north of the end of the TopMetal1 strap below them (which stops at y
2275.76 um), so the enclosures stand alone with notches between them. The
grid stage of commit ``8346dd4`` narrowed these joins, and no DRC deck ran
between that commit and this run (``fp-6``'s routed database, the last one
checked, had no TM1.b marker). The fix belongs in the pad joins of
``flow/stages/pdn.tcl``: a TopMetal1 plate under the whole row of cuts. It
needs the flow from the grid stage on and was not made in this run.

The own checks on this database: the floorplan check passes; the supply
check passes (VDD worst drop 3.95 mV, 0.33%; VSS 4.49 mV, 0.37%, at 1.25x
peak power; no segment over its EM limit, worst ratio 0.661 on VDD and
0.978 on VSS; worst pad connection 0.749, TopVia2 of ``u_pad_vss_n``); the
clock check fails on arrivals (slow corner: lane 4's ``in_first`` registers
1.19 ns after the register mean of 4.39 ns, the smoothing store SM1's BIST
clock 0.69 ns early; fast corner: +0.75 ns). The drop pictures are
``drop-vdd-fp-9.png`` and ``drop-vss-fp-9.png``.

The ECO of fp-9
^^^^^^^^^^^^^^^

The ECO stage of commit ``b5e2a89`` ran one round (``ECO_ROUNDS=1``) in
about 1 h 50 min at 8 threads. It upsized 17 clock buffers, put 21 buffers
in front of 21 groups of register clock pins over 0.2 ns, and repaired
every mode (1,265 cells new, moved or resized), then routed all 92,896
nets again: the detailed routing went from 25,208 violations to none, and
three antenna rounds took the antenna nets from 125 to 11 to 4 to none.
The stage's own figures, on its own extraction:

================================ ========= ========= ========= =========
Point (extracted, this stage)    Setup     Setup TNS Hold      Hold
                                 slow (ns) slow (ns) slow (ns) fast (ns)
================================ ========= ========= ========= =========
routed database                  -0.788    -8.189    -0.539    -1.938
round 1 repaired (estimates)     -0.148    -0.434    +0.051    +0.050
round 1 routed, extracted        -1.603    -12.242   -0.351    -0.516
================================ ========= ========= ========= =========

Repair now reads the changed nets with placement estimates instead of as
wireless (``fp-7``'s round 1 went from +0.066 to -6.877 ns once routed;
this one from -0.148 to -1.603 ns). The new worst setup path is the eigen
engine's scaler (``off`` to ``group_middle``, -1.60 ns), which the whole
reroute lengthened, and the hold misses are at the coefficient store's
window address registers (26 at the slow corner, 530 at the fast). A
second round, which repairs on the extracted wires and reroutes only the
changed nets, is what the stage does by default; it was left out of this
run for time.

The GDS stage of the final database stopped at its own check: the streamed
layout has all 395,442 instances but 751,576 vias against the 645,169 that
the stage counts in the DEF written from the database. The routed database
before the ECO streamed with equal counts. The cause was not found in this
run. One candidate is OpenROAD issue #11471, where ``extract_parasitics``
re-encodes wires, since the ECO extracts after its last routing. So the
final database has no GDS, and its DRC and LVS were not run; those checks
stand on the routed database above.

Sign-off of fp-9's final database
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run --only slack,electrical,clocks,parasitics,routing,antenna,placement,exceptions,constrained,sdc,corners,structure --record``
of commit ``b5e2a89`` on the final database (``-j 10``), after
``--only bench,power --record`` on the routed database::

   PASS  structure, placement, antenna, parasitics, corners, constrained, exceptions, sdc
   OPEN  slack       setup/func/slow: -2.0762 ns, eigen engine off[53] to u_scale.group_middle[2]; 188 of 23946 miss
                     hold/func/slow: -0.48576 ns, coefficient store win_req to window_addr; 47 miss (116 typical, 409 fast)
                     removal/func/fast: -0.19752 ns, reset synchronizer to lane 4; 32 miss
   OPEN  electrical  slew/func/slow: 189 pins over, worst 6.619 ns; capacitance: 69 pins over, worst 515.4 fF
                     slew/func/fast: 2 SRAM address pins over, worst 0.5286 ns (at most 0.38)
   OPEN  clocks      slew/func/typ: 433.86 ps (at most 150), 42 of 11244 pins over
   FAIL  routing     Min_Area: 16663 on Metal2, 2182 on Metal3, 529 on Metal4;
                     Metal_Spacing: 5 on Metal2 (net23529 at 1053.1, 1215.2 um)
   N/A   record      12 figures were written to runs/signoff.csv

Against the routed database, the ECO round took slew and load misses from
287 and 131 to 189 and 69, hold from -0.64 to -0.49 ns, and clock slew
from 483.6 ps on 69 pins to 433.9 ps on 42. Setup went from -1.53 to
-2.08 ns, because the whole reroute lengthened the eigen scaler's path.
The shift mode meets setup and hold. The scan shift simulation of the
final netlist passes through all four chains (2,811 flops each).

The routed database before the ECO passed ``routing``, and the ECO's last
detailed routing ended with no violation, yet the final database breaks
the minimum area rule on 19,374 wire pieces. Together with the GDS stage's
via count (more vias in the stream than the stage counts in the DEF), this
points at the wiring being changed after the ECO's last routing, and the
ECO extracts after it (``read_extracted``). OpenROAD issue #11471, where
``extract_parasitics`` re-encodes wires, fits both; it was not confirmed in
this run. Until it is, the ECO's final database is not a routing-clean
database.
