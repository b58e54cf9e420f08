Floorplan
=========

coastline-wpa is one flat level in IHP SG13G2 with a ring of 60 pads, nine
SRAM macros and the standard-cell logic of ``coastline_core``. The die and
the core are square, and data flows from the ADC pads on the west to the
result and SPI pads on the east. The NE corner of the core is a keep-out for
the inherited process monitor and temperature diode.

Cell count
----------

The flat netlist of the frozen RTL (``make synth``) has 75,939 standard
cells once the buffers that ABC leaves are stripped, with 1,140,628 um2 of
cell area, 11,244 flip-flops and 171 clock gates. That is the planned size
of about 76,000 cells at six voices, against the requirements' estimate of
31,000. About 14,000 of the cells and 118,000 um2 come from mapping every
adder of 12 bits or more in a module of its own, which keeps their carry
trees fast (see ``runs/adders.rst``). The count and area per unit, which
size the floorplan's regions below, are in :doc:`specification` (section
Size), made by ``scripts/count_units.sh``.

Voice count
-----------

``VOICES`` was to be set within 4 to 7 so that the cell count comes nearest
the planned 31,000. ``scripts/count_cells.sh`` maps the RTL at each voice
count with the flow's area script and counts standard cells without
buffers. The counts below are from the RTL with the single lane-result
buffer.

====== ============== ==========
Voices Standard cells Flip-flops
====== ============== ==========
4      51,277         9,976
5      55,058         10,609
6      57,860         11,241
7      61,849         11,873
====== ============== ==========

No setting comes near 31,000, because each voice adds only about 3,500
cells and the eigen engine, smoothing and decimator do not scale with it.
``VOICES`` therefore stays at the planned 6, and no function was cut or
padded to reach a count.

Outline
-------

The core is sized so that standard cells and macros fill 52% of the core
square, keep-out included. The nine macros take 655,707 um2, so the core
needs (1,140,690 + 655,707) / 0.52 = 3,454,610 um2, a side of 1,858.7 um.
The side is rounded up to 62 steps of 30.24 um, the least common multiple of
a row pair (7.56 um) and the 0.48 um site, so that the core stays square on
both grids. That gives the figures below.

=========================== ===================
Item                        Value
=========================== ===================
Core                        1,874.88 um square
Die                         2,600.64 um square
Core offset from die edge   362.88 um
Utilization at floorplan    51.1%
Utilization after placement 57.3%
Keep-out                    468.72 um square
=========================== ===================

The core offset is the 70 um seal ring, the 70 um bond pad, the 180 um pad
cell and a 42.88 um gap for the core ring. It is a multiple of 30.24 um as
well, so the core does not snap. Scan flops raise utilization to 55.8%, and
the buffers of timing-driven placement and repair to 57.3% before the clock
tree.

Pad ring
--------

Between the two 180 um corner cells a side offers 2,600.64 - 2 x 320 =
1,960.64 um, room for 24 pads of 80 um. The edges hold 11 (west), 17 (south),
18 (east) and 14 (north) pads in the order of :doc:`pinout`, spread evenly,
so there is a gap between every pair of pads. The gaps are filled with the
kit's I/O fillers, which puts a filler between every two adjacent supply
pads. Each pad cell carries a 70 um bond pad on its outer edge.

Macros
------

Every SRAM has all of its signal pins on one long edge (the bottom edge at
R0, the top edge at MX), on Metal2, and a macro blocks Metal1 to Metal4. Only
Metal5 crosses a macro, so a macro's pins must face a region that holds the
logic which uses them, and the nets must leave that region without going
round a macro. The placement below sizes each of those regions from the cell
area of its unit (section Size of :doc:`specification`), at a target density of 65% once
repair and the clock tree have added about 15% to the synthesized area.

=========== ==== ========= ========= =======================================
Macro       Ori  x (um)    y (um)    Pins face
=========== ==== ========= ========= =======================================
SM0         MX   362.88    362.88    up, smoothing band, west half
SM1         MX   1,452.96  362.88    up, smoothing band, east half
DL0         MX   362.88    714.42    up, channel with DL1
DL1         R0   362.88    1,005.48  down
DL2         MX   362.88    1,228.50  up, channel with DL3
DL3         R0   362.88    1,519.56  down
CF1         MX   362.88    1,719.90  up, lane band
CF0         R0   362.88    2,169.72  down, lane band
OF          R0   1,821.12  1,640.52  down, output port and SPI
=========== ==== ========= ========= =======================================

Positions are the lower-left corners in die coordinates.
``flow/stages/macros.tcl`` derives them from the macro sizes and stops if a
macro leaves the core, overlaps another one or reaches the keep-out's rows.

The regions and the units that fill them are these.

===================== =================== ========== ========== ============
Region                Bounds in the core  Area (um2) Unit       Needs (um2)
                      (um)
===================== =================== ========== ========== ============
Smoothing band        full width, y 119   437,000    smoothing  474,000
                      to 352, and above
Lane band             x 0 to 1,406,       546,000    lanes,     674,000
                      y 1,419 to 1,807               coef store
Delay-line channels   2 x 417 x 100       83,000     sample     224,000
                                                     port,
                                                     decimator,
                                                     delay line
Middle                x 417 to 1,875,     1,487,000  eigen,     675,000
                      y 352 to 1,406                 control,
                      without OF                     FIFO, rest
===================== =================== ========== ========== ============

The need is the unit's cell area (the per-unit table of
:doc:`specification`, section Size) times 1.15 over 0.65. The smoothing
band and the lane band are each somewhat short of their units' need, and
both units spill into the middle, which has room to spare: the smoothing
logic upward from the band and the lanes south-east of the lane band, east
of CF1. The delay-line channels hold the read registers and the sample
port, and the decimator sits beside the stack, south and east of it.

SM0 and SM1 stand side by side on the south edge with their pins up. The
smoothing unit is the largest unit (337,908 um2), and its one-cycle loop
(registered read data, 64-bit add, clear select, write data) runs along the
784 um pin edge of each store. With the stores facing a band of the whole
core width, every one of their 692 signal pins leaves upward into open rows.
The 306 um gap between them, at the middle of the south edge, takes the clock
trunk from the ``clk`` pad. An earlier floorplan paired the two stores face
to face in the north-west corner with a 150 um channel (about 117,000 um2)
between them. The unit could not fit there, so its logic and clock branches
lay on both sides of SM0, nets went round SM0's east end, and global routing
overflowed at the channel's mouth (run ``edge-8`` in ``runs/``).

CF1 and CF0 face each other across the lane band, CF1 standing on the delay
lines with its pins up and CF0 on the north edge with its pins down. Each
lane reads one 16-bit slot of one store. The band is 388 um high, and four
lanes under one store would need about 430 um, so part of the lane logic
lies east of the stores, up to about 600 um from its slot, and some of it
south of the band, east of CF1. East of x = 1,406 um the keep-out closes the
band, so every net into or out of it crosses its south edge between CF1's
east end and the keep-out (x 784 to 1,406 um, about 2,600 vertical tracks
on Metal2 and Metal4). That carries the window broadcast from the delay
lines and the lane results going south to the smoothing unit, about 400
nets in all. The gap of 11 um between DL3 and CF1, which no pin faces,
carries a hard placement blockage.

The delay lines stay on the west edge in two pairs whose pins face a 100 um
channel, next to the ADC pads. A pair's 376 signal pins can leave the
channel only at its east mouth, where Metal3 and Metal5 give about 400
horizontal tracks once the straps are taken off. Most of the pins end at the
read registers, write drivers and BIST collars inside the channel, so fewer
nets leave it. With 70 um channels, global routing overflowed at both
mouths (run ``fp-1``). The 30 um gap between the pairs carries only wires
and has a soft placement blockage. OF stands on the east edge right under
the keep-out with its pins down, next to the result and SPI pads, with the
output port, the SPI port and the register file below it. Placed above the
smoothing band, it split the eigen engine, whose nets then went round it
(run ``fp-1``). The sliver between OF and the keep-out has a hard placement
blockage.

Data flow is therefore not a straight line from west to east. Samples enter
on the west, the delay lines feed the lanes north of them, the lane results
go south to the smoothing band, and the smoothing unit's sums go to the
eigen engine in the middle and on to OF and the output pads on the east.
Every one of these hand-overs starts and ends at a register, and the long
ones (about 1 to 1.4 mm) are the lane results and the broadcast. Each SRAM
read is registered at the macro's pin edge. At the slow corner an SRAM's
clock-to-output is 6.4 ns for the delay lines and 5.1 to 5.2 ns for the
others (from the kit's Liberty), so no SRAM output goes further than the
registers beside it in the same cycle.

The pin edges against routing capacity are as follows. Each figure counts
the macro's signal pins against the Metal2 tracks (0.48 um pitch) along its
pin edge, which the pins leave on.

===== ======= =========== ==========================
Macro Pins    Edge (um)   Share of the edge's tracks
===== ======= =========== ==========================
SM    346     784         21%
CF    342     784         21%
DL    188     417         22%
OF    186     417         21%
===== ======= =========== ==========================

Over the SRAMs, horizontal Metal5 straps 2.2 um wide cross the macros'
upright Metal4 supply pins every 7.56 um over CF0 and CF1 and every 15.12 um
over the others, alternating VDD and VSS (see Power grid). No signal layer
can cross a macro vertically: Metal1 to Metal4 are blocked and Metal5 runs
across. The pad nets of the south edge therefore enter the core through
the 306 um gap between SM0 and SM1, which also carries the clock trunk, or
along the gap between the core and the pads, and those of the north edge
through the 622 um between CF0 and the keep-out. No other signal net needs
to cross a macro. The clock trunk from the ``clk`` pad is described in
:doc:`clock_tree`.

Keep-out
--------

The NE square of the core, a quarter of the core width on a side, carries a
hard placement blockage and routing obstructions on Metal1 to Metal5. The
rows are shortened at its west edge, so no Metal1 rail enters it. Only the
TopMetal1 and TopMetal2 straps cross it.

Power grid
----------

The core grid is fed from a ring on the two top metals, which is joined to
the twelve core supply pads. TopMetal1 and TopMetal2 straps cross the whole
core, keep-out included, and the cell rails on Metal1 reach TopMetal1 by via
stacks wherever they pass under a TopMetal1 strap. Horizontal Metal5 straps
lie over the logic and over the SRAMs, and join TopMetal1 where they cross it.

====================== ========== ========== ========= =====================
Layer                  Direction  Width      Pitch     Purpose
====================== ========== ========== ========= =====================
TopMetal1, TopMetal2   ring       14 um      5 um gap  core ring, 5 um off
                                                       the core, joined to
                                                       the twelve core pads
TopMetal2              horizontal 6 um       75.6 um   top straps
TopMetal1              vertical   6 um       75.6 um   top straps
Metal5 (logic)         horizontal 2.2 um     30.24 um  straps between rails
Metal5 (CF0, CF1)      horizontal 2.2 um     15.12 um  crosses the Metal4
                                                       supply pins
Metal5 (other SRAMs)   horizontal 2.2 um     30.24 um  crosses the Metal4
                                                       supply pins
Metal1                 horizontal 0.44 um    3.78 um   cell rails
====================== ========== ========== ========= =====================

The pitch is per net, so VDD and VSS straps alternate at half the pitch. The
top straps sit every 20 rows per rail, so every rail segment is at most
37.8 um from a via stack. Over the logic, the Metal5 straps take 4.4 um of
every 30.24 um of Metal5, which leaves 85% of its tracks to signals. They
stop at the macro halos and at the keep-out. The two rings and their gap
take 38 of the 42.88 um between the core and the pads' inner edge. The gap
is 5 um because the north and south sides are two TopMetal2 lines wider than
5 um that run side by side for 1,915 um: the kit's recommended rule TM2.bR
asks 5 um there. The power stage stops on any pair of TopMetal2 supply
boxes that break it, and
``make check-drc-recommended`` checks the final GDS (:doc:`gds`).

An SRAM's supply pins are upright Metal4 bars in two bands, the periphery's
(``VDD!``, 38.8 um from the pin edge) and the array's (``VDDARRAY!``, the
rest of the height). Each band must be crossed by at least one strap of each
net. The coefficient stores are 64.36 um high, so their array band is only
18.9 um, and their straps repeat every 15.12 um per net. The other stores'
bands are 38.8 um and more, so a strap every 30.24 um per net crosses each
of them at least once and leaves twice the Metal5 tracks. The current sets
no tighter pitch: the stores draw at most 3.2 mW each at the workload (run
``edge-8``), under 3.4 mA at 1.25 times peak, spread over at least two
straps and their TopMetal1 vias.

The macro grids keep the core grid out of a halo of 1 um round each macro.
With a halo of 2 um, the Metal1 rail 1.96 um above a mirrored macro lost
every via stack over the macro's width, so it was fed from one end over up
to 813 um, and in run ``edge-8`` that rail above SM0 carried the worst drop
and 72 segments over the EM limit.

``pdngen`` draws each pad's connection to the ring on TopMetal2, the layer of
the rings' north and south sides, so on those sides it stopped every
connection 2 um short of the outer ring, and the north and south pads
reached the grid only through the pad ring's own supply bands. The stage
continues each of those connections on TopMetal1 from its end to the far
edge of its own ring, crossing the outer ring on the other layer, with
TopVia2 arrays onto the connection and onto the ring. It keeps 3 um from
every TopMetal1 shape of the other net by narrowing the continuation to the
widest part that is clear, and skips a connection only when less than 3 um
is left. On ``fp-6``'s scan database it joins 97 connections and skips 8
(86 and 19 when any blocked connection was skipped, which left
``u_pad_vss_s1`` 20 um short of its ring). The east and west connections
cross the rings' TopMetal1 sides on TopMetal2 and reach their rings as
drawn.

Every pad cell carries its VSS band (TopMetal1, 2 to 20 um from the cell's
core edge) in front of its VDD band (22 to 40 um), so ``pdngen`` joins the
VSS pads directly and reaches VDD only through the bands of whichever pads
it picks. In ``fp-6`` none of the six VDD pads had a wire of its own to the
ring, and their current reached the ring through neighbouring pad cells.
The VDD pad (``sg13g2_IOPadVdd``) also brings its VDD pin up on TopMetal2
(23.5 to 38.5 um from the core edge, 7.5 um in from each end), where its
TopMetal2 obstruction ends. The stage runs a TopMetal2 stub from inside that
pin over the VSS band to the VDD ring, into the ring on the north and south
sides and onto it by a TopVia2 array on the west and east sides. The stub
takes the widest part of the pin that keeps 3 um from every other TopMetal2
shape. On ``fp-6``'s scan database the stubs are 29.5 um wide on the north,
south and east pads and 17.4 and 18.2 um on the two west pads, where a VSS
connection of ``pdngen`` crosses the pin.

Where a connection crosses a TopMetal1 strap or a ring corner, ``pdngen``
has already put its own TopVia2 arrays, at another pitch. The kit's deck
found 294 TV2.a and 980 TV2.b markers in ``fp-3`` where the stage's cuts
fell on or beside those, and 4 TM1.b markers where a connection ran 1.1 um
from a same-net strap. The stage now leaves out every cut that would come
closer than the 1.06 um TopVia2 spacing to a cut already drawn, and widens
a connection onto a same-net TopMetal1 shape closer than the 1.64 um
spacing. On ``fp-5``'s scan database the same 86 connections are joined,
with 357 fewer cuts, no overlapping cut pair (294 before) and no pair
closer than 1.06 um (770 before).

On the north and south sides the stage narrows a connection's TopMetal1
continuation to keep 3 um from the other net, but draws the row of TopVia2
cuts onto the pad's TopMetal2 stub across the stub's whole width. The cuts
past the continuation's end then keep only their own 1.9 um TopMetal1
enclosures, 0.06 um apart, and the kit's deck found 15 TM1.b markers there
in ``fp-9``. The final stage (``plate_pad_join_cuts`` in
``flow/stages/final.tcl``) draws a TopMetal1 plate over each such row, no
wider than the row, so that no shape comes nearer the other net than the
enclosures did; it stops if one would come within 1.64 um. The fix sits in
the final stage rather than here so that the placed and routed stages of
``fp-9`` stayed valid. The GDS of ``fp-9e``, ``fp-9f`` and ``fp-9g`` has no
DRC marker.

The Metal5 straps over the logic are a grid of their own (``logic_grid`` in
``flow/stages/pdn.tcl``), with no rails. ``pdngen`` expects the rails of a
grid to reach the first strap layer above them. A horizontal Metal5 strap
crosses no horizontal rail, so in the core grid every band of rows between
two Metal5 straps was left as a channel that it could not repair, and it
stopped with PDN-0179. Because ``logic_grid`` does not see the rail via
stacks of the core grid, each of its straps is centred between two rails,
5.67 um from the core edge and then every 15.12 um, with 0.48 um of clearance
to the Metal5 pads of the stacks. A strap over a rail of the other net
shorts those pads.

The stage stops unless ``check_power_grid`` finds every shape of VDD and VSS
connected and every supply pin of every instance is connected.
``scripts/check_power.py`` then reads the drop and the currents that sign-off
writes for the routed layout (see the README for the figures).

Clocking
--------

``clk`` enters at the centre of the south edge and feeds the whole
datapath, with a clock gate on every unit and lane and the gates that
synthesis infers from register enables. ``adc_sck`` and ``spi_sck`` reach
only the sample port and the SPI shift register, through clock muxes that
select ``clk`` in scan. The divider in ``out_port`` makes two core/4 clocks.
``out_clk`` is forwarded to its pad, and ``out_clk_data``, which rises one
core cycle later, clocks the ``out_data`` and ``out_valid`` registers. Both
are defined on the outputs of the clock muxes in the SDC. Each mux is the
kit cell ``sg13g2_mux2_1`` (instance ``u_cell``), so the SDC names its ``X``
pin. For a netlist with generic muxes it falls back to the drivers of the
``out_clk`` pad and of the ``out_valid`` register clock.

Results after placement
-----------------------

You rebuild the placed database with ``make place``. Timing is estimated at
the slow corner with placement parasitics, scan flops, clock gates, 5%
derates and 260 ps setup uncertainty, on ideal clocks. Setup is repaired on
the global placement and judged there, before legalization, and repaired
again after it. The figures below are from run ``ci-4`` in ``runs/``.

================================= ========= ========= =========
Point in the flow                 WNS (ns)  TNS (ns)  Hold (ns)
================================= ========= ========= =========
Global placement, no repair       0.02      0.00      -0.59
Setup repair on global placement  0.06      0.00      -0.59
Legalized and repaired again      0.05      0.00      -0.59
================================= ========= ========= =========

================= ========= ====================================================
Endpoint group    WNS (ns)  Worst path, placed
================= ========= ====================================================
``u_decimator``   0.05      ``coef`` through the half-band multiply into
                            ``partial_high``
``u_eigen``       0.07      ``feed_off`` into the scale step ``group_low``
Lanes 0 to 5      1.13      ``in_coef`` through the multiply into
                            ``partial_high``
``u_delay_line``  1.22      SRAM read data into ``macro_rdata``
``u_smoothing``   1.27      ``cap_value`` into ``exponent_run``
Other units       > 1.3
================= ========= ====================================================

The decimator's worst path ends in the carry chain of its multiply, which
is mapped with the multiplier and not as a separate adder. Hold is not
repaired before the clock tree is built. The worst hold paths end at the
data inputs of CF1 (``A_DIN``), whose Liberty asks for 1.0 ns of hold at the
slow corner.

The ``scan_out[1:0]`` ports carry the MBIST done and fail levels in the
functional and MBIST modes. The tester reads them long after they settle,
so the SDC bounds them to one core period as asynchronous outputs, without a
hold check, instead of the half-period budget of a clocked port. They have
2.3 ns of slack against that bound. In shift mode they are scan outputs with
the shift budget.

Checking the floorplan
----------------------

``make ci-flow`` runs synthesis and every stage through global placement,
without timing repair, and writes ``3_1_global.odb``. ``make place`` goes on
from that database with electrical and setup repair and legalization, and
writes ``3_place.odb``. The stages stop with an error on the following.

=========================================== ===================================
Check                                       Stage
=========================================== ===================================
an SDC name that matches nothing            global placement and repair, when
                                            the SDC is read
an endpoint that no constraint reaches, an  global placement (``check_setup``)
unclocked register or a bad generated clock
a macro that is unplaced, turned other than macros and global placement
R0 or MX, off the site grid, outside the
core, in the keep-out or over another macro
an open supply shape, or a supply pin that  power grid, global placement and
is open or on a net of the other kind       repair
=========================================== ===================================

Each of these was seen to fail on a bad input: an SDC with one unknown port,
an SDC without the bound on ``scan_out[1:0]``, OF turned to R90, and one
cell with its VDD pin disconnected.

``scripts/check_floorplan.py`` reads the floorplan and globally placed
databases through OpenROAD's Python and checks the utilization target, the
keep-out, the pad sides and order, macro orientation and overlap, the scan
flops and chain settings, and the routing layers. ``make ci`` runs it after
``make ci-flow``, followed by ``signoff run --early`` on ``3_1_global.odb``.
Given a copy of the placed database with OF turned to R90 and the
``spi_sck`` and ``adc_fs`` pads swapped, it reports five failures and exits
with 1.
