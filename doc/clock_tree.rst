Clock tree
==========

The core clock ``clk`` enters through ``u_pad_clk`` at the centre of the
south edge and clocks every core register, the nine SRAMs and the two
core/4 clocks of the output port. Almost every register sits behind a clock
gate. There are 26 gates written in the RTL (``sg13g2_lgcp_1``) and 147
that synthesis infers from register enables, which the scan stage turns
into ``sg13g2_slgcp_1``. Some of them sit below a unit gate. ``adc_sck`` and
``spi_sck`` pass through clock muxes to a single sink each and get no tree.

``flow/stages/cts.tcl`` reads ``3_place.odb``, builds the tree, drives the
trunk from a repeater, balances the gated branches, times the result with
the constraints read again, repairs setup and hold, legalizes and writes
``4_cts.odb``. You run it with ``make cts``.

Tree structure
--------------

The tree builder (TritonCTS) splits each clock net into a tree for the
clock-gate, clock-mux and SRAM pins and a tree for the registers, and it
builds one such pair below every gate.

========================== ==================================================
Setting                    Value
========================== ==================================================
Root buffer                ``sg13g2_buf_8``
Tree buffers               ``sg13g2_buf_8``, ``sg13g2_buf_16``
Leaf cluster               8 sinks, 80 um diameter at most
Buffer distance            200 um
Tree builder's own NDR     none (``-apply_ndr none``)
Dummy loads                none
Trunk repeater             ``sg13g2_buf_16`` 4 um inside the core above the pad
Balancing delay cells      ``sg13g2_dlygate4sd3_1``, then ``sg13g2_dlygate4sd1_1``
========================== ==================================================

The cluster size follows from the fanout limit of 8 that the kit's Liberty
sets on every cell, clock buffers included.

Target insertion delay and skew
-------------------------------

Every gate starts a tree of its own, so a register's clock latency is the
trunk, the root tree and, for each gate above it, the gate and the tree
below it. The figures below are slow-corner arrivals with placement
parasitics, read along the deepest branch of run ``fp-1``, which lies under
three gates: the unit gate ``u_gate_eigen``, the eigen engine's own gate
and an inferred gate.

=============================================== ==========
Part of the branch                              Delay (ns)
=============================================== ==========
Pad and repeater                                0.44
Trunk, repeater to the root buffer (870 um)     0.37
Root tree, three levels across the core         0.81
Each gate level: the gate and its tree          0.9 to 1.0
Deepest branch, before balancing                4.32
=============================================== ==========

The kit has one clock gate, ``sg13g2_lgcp_1``, and it is weak. With a
``buf_16`` as the root of every tree it drove 0.45 ns of slew, so the root
buffer is a ``buf_8``. Fewer, larger tree buffers every 200 um and 80 um
leaf clusters took the deepest branch from 4.88 to 4.32 ns and the tree from
3,636 to 2,819 buffers (run ``fp-1``, against the earlier settings on the
same placement). Registers directly on the root net arrive at 1.79 ns, so
the tree spreads 2.5 ns before balancing. Three gate levels are the floor of
the latest branch as long as the RTL gates the eigen engine twice, and the
RTL is frozen.

The target is therefore the latest branch's mean arrival, about 4.6 ns at
the slow corner once the delay cells load the tree, with every group's mean
within 0.2 ns of it. Sign-off holds registers on port paths within 500 ps
of the mean (3% of the period or 500 ps, with macros) in every mode, and a
0.2 ns spread of group means leaves room for the spread inside a group. The
5% derates act only on the uncommon part of a path's two clock branches,
which below the root tree is at most about 3.5 ns, so they cost at most
about 0.35 ns of setup on a path between two deep branches.

Balancing the gated branches
----------------------------

The tree builder balances each gated net on its own and not against the
others, and its ``-balance_levels`` option is obsolete in this version. Its
own latency balancing inserted no delay buffer. Registers behind two gates
(the eigen engine's inferred gates below its unit gate) were therefore
clocked up to 2.8 ns after the free registers of the root net, which cost
1.68 ns of setup inside the eigen engine.

``flow/stages/balance.tcl`` closes that spread after the tree is built. It
walks the tree from the pad and forms one group for every clock gate whose
net drives registers or SRAMs, and one for the free registers of the root.
For a gate that drives no further gate, delay cells go in front of its
``CLK`` pin, so that the gate and everything below it move together. For
the root and for a gate that also drives further gates, they go in front of
the buffer that starts its register tree (the net the tree builder names
``<net>_regs``). The cells stand at that pin, beside the sinks they serve.
The legalizer does not always leave them there: in run ``fp-7`` it put two
cells of the chain in front of a coefficient-store clock gate, which stands
in the one row band between the store and the lanes, 280 um away below the
next macro, and the store's window registers were clocked 5.4 ns after the
register mean. After each legalization of the clock tree stage,
``place_clock_cells_near_sinks`` (``flow/stages/balance.tcl``) therefore
moves every delay cell, gate buffer and fanout-split buffer that stands more
than 30 um from the pins it serves (a delay cell's pin at the end of its
chain, a gate buffer's gate, a split buffer's loads) into the nearest free,
site-aligned gap within 100 um, clear of placement blockages, so that the
next legalization leaves it where it is.
Each round measures the mean slow-corner arrival of every group and the
delay that one cell adds, and delays every group that is early to the
latest one. Two rounds with the kit's longest delay cell (about 0.6 ns)
bring every group within 0.6 ns, and three with its shortest (about
0.2 ns) within 0.2 ns.

============ ========================= ========================== ===================
Round        Cell                      Mean arrivals (ns)         One cell adds (ns)
============ ========================= ========================== ===================
1            ``sg13g2_dlygate4sd3_1``  1.79 to 4.32               0.649
2            ``sg13g2_dlygate4sd3_1``  3.67 to 4.50               0.590
3            ``sg13g2_dlygate4sd1_1``  3.86 to 4.50               0.194
4            ``sg13g2_dlygate4sd1_1``  4.30 to 4.61               0.201
5            ``sg13g2_dlygate4sd1_1``  4.41 to 4.71               0.197
============ ========================= ========================== ===================

The figures are from run ``fp-1`` (``runs/``), which added 640 delay cells,
against 1,020 with the short cell alone. The latest group moves up by about
0.4 ns over the rounds, because the added cells load the tree above it. The
specification's port budgets hold at the pads, so the SDC gives them against
the clock's edge at its pad, and the latency is part of every port path.
Inputs then need hold delay in their data paths, which repair adds.

Clock muxes in the scan modes
-----------------------------

In ``shift`` the four clock muxes pass ``clk`` (their ``A1`` input) to the
ADC, SPI and output-port registers. ``A1`` hangs from the root tree, so
without further delay those registers were clocked about 2.5 ns before the
core's mean, which the ``clocks`` check does not allow for registers on port
paths. ``balance_clock_muxes`` estimates the clk leg's arrival at the
registers below each mux (the ``A1`` arrival, the ``A1`` to ``X`` arc and
the subtree from ``X`` that the functional clock also passes) and puts
``sg13g2_dlygate4sd3_1`` cells in front of ``A1`` until it lies within
0.3 ns of the core registers' mean. The functional leg ``A0`` is not
touched.

The subtree is measured from the mux output, because the output-port data
mux carries the generated clock ``out_clk_data`` on ``X``. Measured from
the ``A0`` arrival, as it first was, the divided clock's edge offset made
that leg look 8.7 ns late, so it took no delay and sign-off of run ``fp-3``
found the output-port registers 2.72 ns before the mean in ``shift``. On
``fp-5``'s placement the corrected estimate reads 1.93 ns for that leg,
which then takes 4 cells toward 4.47 ns, beside 3 for the ADC mux and 4 for
the SPI mux.

The tree builder places a gated tree's root buffer at the middle of the
gate's sinks, and the placer leaves the gate by its enable logic. In run
``fp-6``, 18 gates drove 200 to 480 um of wire to their root buffers, and
``u_gate_coef`` gave its root a slew of 2.35 ns at the slow corner, which
clocked the coefficient store's window registers 4.08 ns after the register
mean. Each gate whose output net spans 50 um or more therefore gets a
``sg13g2_buf_16`` next to it, ahead of balancing, so the weak gate drives
only a few microns and the buffer drives the wire to the root.

The tree builder gave six gated trees a root buffer with 16 branches,
against the fanout limit of 8 that Liberty and the SDC set. Before
balancing, ``split_clock_fanout`` puts every clock buffer's loads, sorted
across the die, into groups of at most 8, each behind a new
``sg13g2_buf_8``. Every load of such a buffer gets the same extra stage, so
its branches stay balanced. Run ``edge-8`` added 10 such buffers.

Trunk
-----

The trunk is the net from the pad's ``p2c`` pin to the first buffer stage.
A ``sg13g2_buf_16`` repeater (``u_clk_trunk_repeater``) stands 4 um inside
the core above the pad, so that the pad drives about 50 um of wire and the
repeater drives the rest of the way to the tree's root buffer. The script
follows the trunk from ``u_pad_clk/p2c`` through single-load buffers and
gives every net on the way the non-default rule ``clock_trunk``, which
doubles the minimum width and spacing of Metal2 to Metal5.

============= ============ ============== ============== ================
Layer         Min width    Trunk width    Min spacing    Trunk spacing
============= ============ ============== ============== ================
Metal2-Metal5 0.20 um      0.40 um        0.21 um        0.42 um
============= ============ ============== ============== ================

In run ``edge-3`` the trunk is the pad net and ``core_clk``, from the
repeater to the root buffer. ``scripts/check_clock.py`` reads the routed
wires of these nets and fails if any segment is narrower than twice the
minimum width of its layer.

Routed with the rule, the trunk still kept minimum-width segments where the
detailed router reached each pin. The clock tree stage therefore draws the
trunk itself (``route_clock_trunk`` in ``flow/stages/trunk.tcl``), once the
tree is balanced and legalized. Each pin gets a landing of two stacked cuts
on Metal3 (the pad's ``p2c`` pin a stub on its own Metal3), the net runs on
a vertical Metal4 spine with Metal3 branches, and every shape and via pad
is twice the minimum width. The search for the spine keeps twice the
minimum spacing from the grid, obstructions, pads and macros, and from the
other trunk net's landings, which share the repeater. The wiring is drawn
both as fixed special wiring, which the routers keep clear of, and as a
fixed wire with the rule, which extraction and ``check_clock.py`` read. The
trunk's cells are then held in place (FIRM and dont_touch), after their
supplies are connected. If no clear track is found within 11.52 um of the
driver, the stage reports it and leaves the trunk to the router. In run
``fp-6`` the pad net has a spine from 321.0 to 379.7 um and ``core_clk``
one from 379.7 to 1,336.4 um, with 36 cuts in all. That wiring stays in
the routed database, but the detailed routing of the ECO stage removes it,
so the trunk of ``fp-6``'s final database is open (``runs/fp.rst``). The
trunk must be kept, or drawn again, through that stage before it can be
signed off.

Special nets are ideal in the flow's parasitic estimates, so the flow's
timing at placement and global route leaves out the trunk's wire delay,
which is common to every register. Extraction in the ECO stage and in
sign-off includes it.

SRAM clocks
-----------

Each SRAM keeps its unit's gated clock, so a macro is clocked only when its
unit runs. The tree builder puts the SRAM pins on the macro tree of that
gated net, together with the gates below it, so the macros are clocked
about 1.8 ns earlier than the registers of their unit, and balancing the
gates keeps that offset. The early clock adds to the read paths from
``A_DOUT`` and takes from the write paths into ``A_DIN``; in run
``edge-5`` a write into SM0's ``A_DIN`` was the worst endpoint at global
route (-3.56 ns).

After the gates are balanced, ``balance_macros`` (``flow/stages/balance.tcl``)
delays each SRAM clock pin (``A_CLK`` and ``A_BIST_CLK``) toward its
group's mean register arrival less 0.5 ns, with the same delay cell, so
that reads keep 0.5 ns of the early clock and writes lose only that. The
delay cells stand at the clock pin itself. Placed at the macro's
lower-left corner, which for a mirrored macro lies a macro's height from
its pins, they gave SM0's ``A_CLK`` a slew of 0.78 ns, above the macro's
0.595 ns limit; at the pin the worst clock slew at any register or macro
pin is 0.49 ns.

============= ============================ ============================
Macro         Before (ns)                  After, slow corner (ns)
============= ============================ ============================
CF0, CF1      about 2.7                    4.14 to 4.15
DL0 to DL3    2.61 to 2.67                 4.06 to 4.15
SM0, SM1      2.78 to 2.81                 4.08 (SM0)
OF            about 2.8                    4.41
============= ============================ ============================

Arrivals are the latest rising edge at the slow corner with placement
parasitics, from run ``edge-6`` (``runs/``): 115 delay cells at the SRAM
clock pins, against register group means of 4.30 to 4.69 ns. After repair,
slow setup was -1.130 ns (TNS -7.35 ns); the same run without the SRAM
delays read -1.132 ns (TNS -9.09 ns), and SRAM paths were not among the
worst with placement parasitics either way.

Results
-------

Timing uses placement parasitics, both corners loaded in one session, 5%
derates and the uncertainties of the flow constraints
(``flow/sdc/flow.sdc``). The figures are from run ``fp-3``.

===================================== ============ ============
Figure                                Slow corner  Fast corner
===================================== ============ ============
Group means before balancing (ns)     1.84 to 4.12
Group means after balancing (ns)      4.24 to 4.55
Core register mean arrival (ns)       4.48
Worst clock slew at a register (ns)   0.25
Delay cells, gate groups              656
Delay cells, clock mux legs           6
Delay cells, SRAM clock pins          118
===================================== ============ ============

========================== ============== ============== ==============
Step                       Setup WNS (ns) Setup TNS (ns) Hold WNS (ns)
========================== ============== ============== ==============
Tree built and balanced    -2.76          -22.98         -3.78
After repair, slow corner  -1.19          -4.85          +0.02
After repair, fast corner  +2.52          0              -2.14
========================== ============== ============== ==============

The setup miss after the tree is in the decimator's multiply
(``partial_high``), which repair at global route takes further. The
fast-corner hold miss is on the output port's registers, whose clock is a
generated core/4 clock. With both corners in one session the generated
clock gets the slow corner's latency up to its mux at the fast corner too,
so that miss is not repaired here; sign-off times each corner on its own.

Arrivals on the final database
------------------------------

``scripts/check_clock.py`` holds every register within 300 ps of the mean
late arrival and every SRAM clock pin within 500 ps of it. On ``fp-9e``'s
final database (the ECO's round-2 SPEF, slow corner, 11,000 register clock
pins, mean 4.367 ns) 764 registers lie outside the window, almost all in
two lanes, and in whole trees rather than single leaves:

======================== ================ ================
Registers                Slow corner (ns) Fast corner (ns)
======================== ================ ================
lane 3, every group      -0.11 to +0.08   -0.01 to +0.09
lane 4, ``result``       +0.45            +0.32
lane 4, ``accumulator``  +0.51 to +0.52   +0.33 to +0.34
lane 4, ``product``      +0.99 to +1.16   +0.68 to +0.73
lane 5, every group      +0.26 to +1.07   +0.39 to +0.62
======================== ================ ================

(arrivals less the mean of each corner). Lane 4's tree alone spreads
0.71 ns at the slow corner, more than the 0.6 ns window: its upper levels
drive long wires (``clkbuf_regs_13_clk``, a ``buf_8``, drives 0.26 pF, and
``clkbuf_3_0__f`` 0.42 pF to leaves that sit across the macro stack next to
the ``product`` registers), and its branch carries three delay cells
(1.46 ns) that balancing put in before those wires were routed.

Balancing on the routed wires
-----------------------------

The clock tree stage balances on placement estimates, which take a wire
straight over a macro; routed, the wire goes round it, and the three delay
cells above lane 4's register tree were put in for wires that came out
longer. The ECO stage therefore balances the tree again on the extracted
wires, at the start of each round (``balance_routed_clock`` in
``flow/stages/routed_fixes.tcl``), before the electrical and timing repairs
of the round:

* It reads the tree from the ``clk`` pad down through buffers, delay cells,
  inverters and clock gates; the clock muxes and what lies below them, and
  the trunk, are left alone. Arrivals are the late rising edges at both
  corners, less the register mean of each corner, as
  ``scripts/check_clock.py`` takes them.
* From the top down, a balancing delay cell comes out where a register
  below it is more than 0.25 ns from the mean (at either corner) and taking
  the cell's measured delay out brings the registers below it at least
  0.05 ns nearer the mean (commit ``1b3c6dd``; until then the threshold was
  0.22 ns and only the latest register was looked at, see below).
* Then, from the top down, a node (a buffer, gate or register) whose
  registers span more than 0.25 ns from the mean gets the combination of
  up to three long (``dlygate4sd3_1``) and two short (``dlygate4sd1_1``)
  delay cells in front of its clock input that centres its registers best,
  as long as none of them ends later than +0.25 ns. The cells stand at the
  node's input pin. Their delays are the medians measured on the tree (on
  ``fp-9g``: 0.604 ns slow and 0.260 ns fast for the long cell, 0.229 and
  0.092 ns for the short).
* An SRAM clock pin more than 0.45 ns from the register mean gets delay
  cells at the pin, toward 0.25 ns before the mean.

The pass predicts each register's new arrival from the cells' measured
delays; it runs once per round, since timing the changed tree again would
read placement estimates on every net whose pins changed. On ``fp-9g``'s
round-4 database, one pass predicted no register outside the window, but
timed again with the changed nets estimated, 58 were (lane 4 at -0.44 ns,
whose removed cells had driven 0.26 pF of routed wire, estimated at a
fraction of that), and a second pass on those figures left 66. The next
round measures the routed result and corrects from there. The round's miss
count (``count_misses`` in ``flow/stages/eco.tcl``) includes the registers
and SRAM clock pins outside the check's windows, so a round with only clock
misses left is not taken as clean.

On ``fp-9g``'s routed database, ECO rounds 5 and 6 with this balance
(run ``fp-9h``, ``runs/fp.rst``) took the count of registers outside the
window on the ECO's own extraction from 764 to 25 after round 5 and 31
after round 6, and the SRAM clock pins outside from 3 to none. Sign-off's
extraction of round 6's final database, read by ``scripts/check_clock.py``:
every SRAM clock pin within 500 ps of the register mean (worst -420 ps at
the slow corner, -209 ps at the fast); registers 4.022 to 5.131 ns at the
slow corner around a mean of 4.371 ns, the latest the decimator's delayed
capture registers (+760 ps), and 1.716 to 2.189 ns at the fast corner,
the latest lane 4's ``final_valid`` (+336 ps), behind a short delay cell
that the balance added. Lane 4's ``product`` registers stood at about
-0.34 ns slow and +0.12 ns fast after round 6, where one more short cell
would have ended 0.21 ns late at the fast corner, past the 0.2 ns limit
that additions then had; additions may now end 0.25 ns late (commit
``f00f29a``), which no final database has been made with.

The decimator's ``partial_high`` registers behind
``balance_decimator_capture``'s delay cells are left out: they are clocked
about 0.7 ns after the mean on purpose, for the multiplier's path into them.
A trial round on ``fp-9g`` that took those cells out as well and balanced the
decimator's tree ended its repairs at -0.717 ns of setup slack on
``partial_high[38]`` (11 endpoints), against +0.05 ns with them. These
registers therefore stay outside ``scripts/check_clock.py``'s window, and
the item stays open in ``signoff/pending`` for them.

With the multipliers mapped to Booth encoders and adder trees (synthesis
from commit ``64bd641`` on), run ``rel-2``'s ECO clocked none of the 42
``partial_high`` registers late in any of its four rounds (``0 of
partial_high's 42 registers clocked later`` in each round's log), and its
last extraction read 4 register clock pins outside the window. The ECO's
clock pass has a cost of its own there: it times the clock nets that it
edits on placement estimates until the next round's extraction, which
moved the estimated arrivals of registers below such a net by up to 0.13
ns at the fast corner and hid 146 hold misses from the round's repair
(``runs/fp.rst``, "Final database, GDS and sign-off of ``rel-2``").

``rel-2``'s logs also show the pass going round in a circle: rounds 1 to 4
each put a short delay cell in front of the smoothing unit's leaf
``clkbuf_leaf_5_u_core.gclk_smoothing`` (96 registers at -0.25 to -0.13 ns
slow without it), and rounds 2 to 4 each took the cell of the round before
out again (+0.11 to +0.23 ns with it), both states inside the 0.3 ns
window; every such edit put the leaf's 0.29 pF parent net on an estimate.
Since commit ``1b3c6dd`` the pass acts only beyond 0.25 ns, takes a cell out
only where that centres its registers, and the ECO round reads the
extracted wires again after the clock edits, so that its repairs time every
net that keeps its name on its routed wire and only the new nets between a
new cell and its loads on an estimate. A replay of ``rel-2``'s round 4 on
round 3's database (a probe outside the repository, CPUs 8 to 11, 4
threads) compared each register's clock arrival with round 4's own
extraction of its routed result: after the pass on estimates, 1,911 (slow)
and 1,686 (fast) of 11,023 clock pins were more than 20 ps off, up to 0.49
ns; read again, 649 and 364, up to 0.17 ns (registers behind the added
cells, whose delay the routed result puts about 0.1 ns higher than the
estimate). The worst hold path read -0.032 ns after the reading (routed
-0.0295 ns, +0.105 ns before), and the round's hold repair then mended it.

Moving late subtrees up the tree
--------------------------------

The ECO's clock pass can slow a subtree down, or take a balancing delay
cell out above it. A subtree that is late with no delay cell above it
stays late. In run ``rel-3`` these were lane 5's registers behind the ECO's
slew buffers ``u_clock_slew_529024`` and ``u_clock_slew_629025``
(``buf_16`` cells that the ECO puts beside registers far from their leaf).
Both hang on the leaf ``clkbuf_leaf_38``, whose whole subtree sat 0.34 to
0.355 ns after the register mean at the slow corner on sign-off's
parasitics, and the clock check failed on them.

A stage after the ECO (``flow/stages/clock_reparent.tcl``, ``make
reparent``, database ``5_4_clock.odb``) takes
such a subtree up one level. It reads the ECO's own extraction of its last
database and measures the arrivals as the ECO's pass does. A node whose
registers reach more than 0.25 ns from the mean has its clock input moved
from the net of the buffer that drives it to that buffer's input net, where
that removes the buffer's measured delay and brings the registers at least
0.05 ns nearer the mean. The rules are these:

* The node's parent must be a buffer or a delay cell, and a buffer must
  drive the parent's input net. A clock gate's output net takes no new
  load, and the trunk is left alone.
* The net that takes the node must stay within the kit's fanout limit of
  8 loads.
* Antenna diodes within 30 um of the moved pin go with it.
* The furthest node goes first, and among equals the one with the most
  registers, so that a group moves with its buffer.

No cell is added or moved, so only the changed clock nets are routed
again. The stage then extracts its result in a session of its own and
writes the timing and the arrivals again.

In run ``rel-4`` (``runs/fp.rst``) the stage moved six nodes, among them
``clkbuf_leaf_38`` onto the net above its parent ``clkbuf_3_0__f``, and
routed eight clock nets again. Timing in the flow's constraints stayed as
the ECO left it (setup +0.003 ns, hold +0.044 ns on its extraction), and
no clock pin was left outside the windows. ``scripts/check_clock.py`` on
the final database with sign-off's parasitics then read the registers at
3.983 to 4.516 ns (slow, mean 4.265 ns, worst -283 ps at ``coef[65]``)
and 1.696 to 1.998 ns (fast, worst +192 ps at ``coef[70]``), against
3.978 to 4.622 ns and +355 ps in ``rel-3``; the SRAM clock pins are
unchanged (worst -436 ps slow).

Tool problems
-------------

======================================== =============================================
Symptom                                  Action in the script
======================================== =============================================
Segmentation fault in                    The macro clusters stay at the default size.
``checkUpstreamConnections`` with
``-macro_clustering_size 1``
CTS-0118, no physical master for the     ``-dont_use_dummy_load``
dummy load ``sg13g2_inv_4`` with two
corners loaded
ODB-0372, the ``out_data`` clock net     The net is freed before the tree and set
is dont_touch from placement             dont_touch again before repair.
======================================== =============================================

Not checked
-----------

No typical corner is loaded in the flow, so clock slew is judged against
sign-off's limit at typical only by sign-off. The ECO stage upsizes every
clock buffer whose register pins see more than 0.16 ns of slew at the slow
corner on extracted parasitics (0.2 ns until ``fp-9e``, which left 159 ps at
typical on 13 pins; 13 buffers in ``fp-6``), but ``fp-6``'s ECO routed the
whole design again afterwards, and sign-off of ``fp-6`` still found 60 register pins
over 150 ps at typical, up to 738 ps. In ``fp-7`` the pins over the limit
(67 of 11,244) sat on leaf nets that the tree builder had clustered across
a macro stack, so that one net ran round the stores (the lane 4 leaf net
carried 0.46 pF). Upsizing its driver does not help such a net, so each ECO
round now also runs ``buffer_slow_clock_pins``
(``flow/stages/eco.tcl``): it groups the register clock pins over 0.16 ns of
slow-corner slew on each leaf net by 80 um of distance and puts one
``sg13g2_buf_16`` in front of each group, at the group's centre. The cause,
leaf clusters that span a macro, lies in the tree builder's clustering and
is not removed; the buffers mend its effect after routing. The shift mode puts the ADC,
SPI and output-port flops on ``clk`` through the clock muxes, and its hold
is repaired in a stage of its own (``flow/stages/shift_hold.tcl``) before
detailed routing. The clock tree stage balances with placement parasitics
(global-route parasitics in run ``fp-3`` read slow-corner hold at -2.10 ns
on scan paths between groups, which the flow's hold repair on placement
parasitics does not see); the ECO rounds balance again on the extracted
wires, and the balance is not checked at global route.
