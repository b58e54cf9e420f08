Integration
===========

``coastline_chip`` is a flat die of 2,600.64 um square in IHP SG13G2 with a
ring of 60 pads, 70 um bond pads and the kit's seal ring. It runs from one
core supply and one I/O supply, takes three clocks from the board and sends
one forwarded clock back. This page tells you how to build the views that a
package, board or test integration needs, how to power, clock and reset the
chip, and how to run its MBIST and scan tests. The pins and registers are
defined in :doc:`interface` and the pads in :doc:`pinout`.

Hand-off views
--------------

You build the views from the final layout with ``make handoff``. It reads
``6_final.odb``, ``6_final.v`` and ``6_final.gds`` in ``$(BUILD)`` and
writes into ``$(HANDOFF)``, which is ``$(BUILD)/handoff`` unless you set it.
It stops with an error if one of its inputs is missing, if the GDS is older
than the database, or if the netlist that it writes from the database
differs from ``6_final.v``. The views are not kept in the
repository.

================================ ============================================== ===============================================
File                             Use                                            Made by
================================ ============================================== ===============================================
``coastline_chip.gds``           mask data, with seal ring and fill             copy of ``6_final.gds`` (``make gds``)
``coastline_chip.lef``           outline, bond-pad pins and blockages for       ``write_abstract_lef -bloat_occupied_layers``
                                 package and board tools
``coastline_chip.v``             flat gate-level netlist for simulation and     ``write_verilog``
                                 test pattern tools
``coastline_chip_pwr.v``         the same netlist with supply pins, for LVS     ``write_verilog -include_pwr_gnd``
                                 and power-aware tools
``coastline_chip_<corner>.spef`` parasitics of every routed net                 ``extract_parasitics``, ``write_spef``, scaled
``coastline_chip_<corner>.lib``  timing model of the chip's ports in ``func``   ``write_timing_model``
``coastline_chip_<mode>.sdc``    the constraints of ``func``, ``mbist`` and     ``read_sdc`` of ``flow/sdc/<mode>.sdc``,
                                 ``shift`` in one file each                     ``write_sdc``
``manifest.tsv``                 every file with its stage, source and SHA-256  ``scripts/handoff.sh``
================================ ============================================== ===============================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. Each corner is built in an OpenROAD session of its own
that loads only that corner's Liberty: the kit's standard cells, the I/O
library that sign-off reads (``libs.ref/sg13g2_io``) and the four SRAM
sizes, whose fast view is the kit's -55 C one. The session extracts the
routed database with the platform's OpenRCX rules
(``IHP_rcx_patterns.rules``), scales the capacitance to the corner (1.12
at the slow corner, 0.88 at the fast one, as sign-off's own SPEF of each
corner does in its ``C_UNIT``), writes the SPEF, reads it back, reads
``flow/sdc/func.sdc`` and propagates the clocks before it writes the model.
A model written with several corners loaded takes the slow corner's
clock-to-output at the fast corner as well, which hides hold misses at the
board.

Note the following about these views.

* The kit's rules hold a single, nominal RC model. The three SPEF files
  carry the same resistances and the nominal capacitance scaled by the
  corner's factor in their ``C_UNIT`` line; a tool that ignores
  ``C_UNIT`` reads the nominal values. The nets between a signal bond pad
  and its pad cell, which join by overlap without a routed wire, carry no
  parasitics.
* The models are written from a copy of the constraints without
  ``set_driving_cell``, because ``write_timing_model`` would count the
  driver of the clock port into every arc. Your board's own drive then
  applies. The SDC's derates and clock uncertainties do not enter the
  models (a model written without them was found identical on a globally
  routed database), so apply your own margins.
* The models cover the ``func`` mode only. They carry no arc for
  ``out_valid`` and ``out_data``, which are launched by the generated clock
  ``out_clk_data``, and the arc of ``out_clk`` is against ``out_clk``
  itself. Time the result port from its budget against ``out_clk`` in the
  SDC. The straps, ``scan_en`` and the monitor pads have no arc either.
* The SDC files are flattened by ``write_sdc``, so they source nothing. They
  keep the 10 pF output load and the ``sg13g2_buf_4`` input drive of the
  specification. Clocks are ideal in them: propagate every clock when you
  time the layout.
* The abstract covers every occupied layer as a blockage. Its pins are the
  bond pads on TopMetal2, and the ``VDD`` and ``VSS`` pins also carry the
  core ring and the top straps.
* The manifest gives each file's source database and the SHA-256 of the
  file as written, so that a later copy can be checked against it.

Supplies
--------

The core supply feeds the standard cells, the SRAMs and the pads' core
side. It enters at twelve pads, which join the core ring on TopMetal1 and
TopMetal2. The I/O supply feeds the pad ring only. The voltages are those
of the kit's corners at which the chip is timed.

======== ========= ============================================= ===== ======================
Rail     Net       Pads                                          Count Corners (V)
======== ========= ============================================= ===== ======================
Core     ``VDD``   ``vdd_w0``, ``vdd_w1``, ``vdd_s0``,           6     1.08, 1.20, 1.32
                   ``vdd_s1``, ``vdd_e``, ``vdd_n``
Core     ``VSS``   ``vss_w0``, ``vss_w1``, ``vss_s0``,           6     0
                   ``vss_s1``, ``vss_e``, ``vss_n``
I/O      ``IOVDD`` ``iovdd_w``, ``iovdd_e``, ``iovdd_n0`` to     7     3.0, 3.3, 3.6
                   ``iovdd_n4``
I/O      ``IOVSS`` ``iovss_w``, ``iovss_e``, ``iovss_n0`` to     7     0
                   ``iovss_n4``
======== ========= ============================================= ===== ======================

Every core supply pad must be bonded. The sign-off drop is judged with
these twelve pads as the only sources, two per rail on the west and south
edges and one per rail on the east and north edges. The bond-pad centres
are in :doc:`pinout`.

Clocks
------

The three input clocks are asynchronous to each other. Every clock input
and the forwarded clock uses the kit's standard input or 16 mA output pad.

============ ============== =========== =============================================================
Clock        Frequency      Period      Source and use
============ ============== =========== =============================================================
``clk``      115.2 MHz      8.68 ns     board oscillator at ``u_pad_clk`` (centre of the south
                                        edge), clocks the core, the SRAMs and the output port
``adc_sck``  15.36 MHz      65.1 ns     the ADC, clocks the sample port on its rising edge
``spi_sck``  10 MHz at most 100 ns      the SPI master, mode 0, only while ``spi_cs_n`` is low
``out_clk``  28.8 MHz       34.72 ns    output, ``clk`` divided by 4 and forwarded with
                                        ``out_valid`` and ``out_data``
``clk``      25 MHz         40 ns       shift and capture clock in scan
============ ============== =========== =============================================================

The port budgets below are the external delays of the SDC, counted from the
clock's edge at its pad.

================================ ========================= ================= ============================
Ports                            Mode                      Max delay (ns)    Clock
================================ ========================= ================= ============================
``adc_fs``, ``adc_sdx/y/z``      ``func``, ``mbist``       input 26          ``adc_sck``, rising
``spi_cs_n``, ``spi_mosi``       ``func``, ``mbist``       input 50          ``spi_sck``, rising
``spi_miso``                     ``func``, ``mbist``       output 50         ``spi_sck``, rising
``out_valid``, ``out_data``      ``func``, ``mbist``       output 15.6       ``out_clk``, rising
``scan_in``                      ``shift``                 input 10          ``clk``, rising
``scan_out``                     ``shift``                 output 10         ``clk``, rising
================================ ========================= ================= ============================

``out_valid`` and ``out_data`` change one core cycle (8.68 ns) after each
rising edge of ``out_clk``, and the receiver samples them on the next
rising edge. One ADC frame of 64 ``adc_sck`` periods lasts exactly 480 core
cycles at the nominal frequencies. In the bench's workload run the busiest
unit needed 434 of those cycles, so a ``clk`` slightly slower than nominal
against ``adc_sck`` still keeps up.

Reset
-----

``rst_n`` asserts asynchronously and is released through a synchronizer
in the ``clk`` and ``adc_sck`` domains. The core starts 2 to 3 core cycles
and the sample port 2 to 3 ``adc_sck`` periods after ``rst_n`` rises, and an
SPI transfer may start in the first core cycle after it rises.

================ ======================== ============================
Reset            Source                   Minimum
================ ======================== ============================
Chip             ``rst_n`` low            200 ns, with ``adc_sck``
                                          running
Datapath         ``CTRL.DP_RESET``        4 core cycles
Sample port      ``CTRL.SP_RESET``        4 ``adc_sck`` periods
SPI transfer     ``spi_cs_n`` high        100 ns
================ ======================== ============================

``test_mode`` and ``bist_en`` are straps. Change them only while ``rst_n``
is low, and hold them stable for at least 200 ns before ``rst_n`` rises.
The MBIST controller takes ``bist_en`` on the ``clk`` edges of the reset and
its release, so ``clk`` must be running when ``rst_n`` rises.

Power-up
--------

#. Hold ``rst_n`` low and ``test_mode``, ``scan_en`` and ``bist_en`` low
   while the supplies ramp.
#. Start ``clk`` and ``adc_sck`` once the supplies are stable, and keep
   ``rst_n`` low for at least 200 ns after both run.
#. Release ``rst_n``. The datapath is halted and ``CTRL`` is 0.
#. Read ``ID`` over SPI. It reads ``0xC057`` in bits 31:16, revision 1 in
   bits 15:8 and ``VOICES`` (6) in bits 7:0.
#. Load the coefficient stores CF0 and CF1 through the memory window, and
   write ``SHIFT[v]`` for every voice.
#. Set ``CTRL.RUN``. Records follow on ``out_data`` as the scales'
   smoothing windows close.

To stop, clear ``RUN`` and wait for ``STATUS.HALTED``. The work already
started finishes first.

MBIST
-----

MBIST runs March C on the nine SRAMs in turn, in the order DL0, DL1, DL2,
DL3, CF0, CF1, SM0, SM1, OF, at the functional clock.

#. With ``rst_n`` low, set ``bist_en`` to 1 and keep ``test_mode`` and
   ``scan_en`` at 0. Run ``clk`` at 8.68 ns.
#. Release ``rst_n`` at least 200 ns after ``bist_en`` is set.
   ``STATUS.MBIST_MODE`` reads 1 and the memory window is refused.
#. Wait for ``scan_out[0]`` (done), 32,548 core cycles (about 283 us) after
   the release. ``scan_out[1]`` is high on a fail. Both are static levels
   until the next reset, so sample them at any time after done.
#. Read ``MBIST_STAT`` over SPI. Bit 0 is done and bit 1 fail. On a fail,
   bits 5:2 give the macro (0 to 8 in the order above), bits 14:6 the
   address and bits 17:15 the March element of the first miscompare, and
   ``MBIST_SYN0`` and ``MBIST_SYN1`` its failing bits.
#. Leave MBIST through ``rst_n`` with ``bist_en`` low. March C leaves every
   word at zero, so load the coefficients again before you set ``RUN``.

Scan
----

Four chains run from ``scan_in[i]`` to ``scan_out[i]``. In run ``fp-4``
every one of the 11,244 flops is on a chain, 2,811 on each. With
``test_mode`` at 1 every clock gate is open, the reset synchronizers are
bypassed so that ``rst_n`` reaches every flop directly, and the clock muxes
put the ADC, SPI and output-port flops on ``clk``.

#. With ``rst_n`` low, set ``test_mode`` to 1 and keep ``bist_en`` at 0.
   Release ``rst_n`` and hold it high through shift and capture.
#. With ``clk`` stopped, set ``scan_en`` to 1. Shift 2,811 bits into every
   chain at 25 MHz (40 ns). The chip samples ``scan_in`` and changes
   ``scan_out`` on the rising edge of ``clk``.
#. Stop ``clk``, set ``scan_en`` to 0 and apply the capture clocks at 40 ns.
   Hold the functional inputs static and mask the functional outputs. Hold
   ``spi_cs_n`` and ``spi_mosi`` static and ignore ``spi_miso`` through shift
   and capture.
#. Stop ``clk``, set ``scan_en`` to 1 and shift the response out while the
   next pattern shifts in.

Shift and capture are timed together in the ``shift`` mode at the slow and
fast corners. No pattern set is delivered: the scan shift simulation of the
final netlist (``make scan-shift``) checks the chains' connectivity and
order, not capture.

Monitor pads and keep-out
-------------------------

``mon_pm`` (process monitor) and ``mon_td`` (temperature diode) are the last
two pads at the east end of the north edge, in ``sg13g2_IOPadAnalog``
cells. They have no connection to the core logic. Their core-side pins
(``padres``) are left open in this layout, and timing treats both pads as
analog ports.

The monitor and the diode are inherited cells, which go into the keep-out in
the NE corner of the core, from 1,769.04 to 2,237.76 um in x and in y
(468.72 um square). The keep-out carries a hard placement blockage and
obstructions on Metal1 to Metal5. Only the TopMetal1 and TopMetal2 straps
and their fill cross it. It holds no Activ, GatPoly or Metal1 to Metal5
fill, and metal fill keeps 0.42 um from its edge. When you merge the
inherited layout and wire it to the two pads, run the kit's DRC, density
and LVS decks again on the merged GDS, because this GDS counts the
keep-out as empty.

Power
-----

Power is that of the final netlist with its extracted parasitics, over the
bench's workload (every scale's smoothing window active), as the sign-off
power check reports it.

============================================ ================= ===============================================
Figure                                       Value             Run
============================================ ================= ===============================================
Total power, ``func``, workload              93.86 mW          sign-off ``power`` of ``rel-4``'s final database
                                                               (release 1.1)
Total power, ``func``, workload              93.87 mW          sign-off ``power`` of ``rel-3``'s final database
Total power, ``func``, workload              93.27 mW          sign-off ``power`` of ``rel-1``'s final database
                                                               (release 1.0)
Total power, ``func``, workload              93.27 mW          sign-off ``power`` of ``fp-9h``'s final database
Total power, ``func``, workload              93.07 mW          sign-off ``power`` of ``fp-9g``'s final database
Total power, ``func``, workload              92.56 mW          sign-off ``power`` of ``fp-9e``'s final database
Total power, ``func``, workload              92.28 mW          sign-off ``power`` of ``fp-9``'s routed database
                                                               (before the ECO)
Total power, ``func``, workload              92.97 mW          sign-off ``power`` of ``fp-7``'s final database
Total power, ``func``, old workload          89.31 mW          sign-off ``power`` of ``fp-6``'s final database
============================================ ================= ===============================================

The workload preloads the delay lines, so every one of the 48 scales
switches inside the power window (``doc/verification.rst``). The ``fp-6``
figure is from the workload before the preload, in which 23 scales had only
zero products.

Sign-off coverage
-----------------

``make signoff`` runs the whole ``signoff run`` on the final database and
GDS, followed by the project's own checks of the floorplan, the clock
trunk and arrivals, IR drop and supply EM, the scan shift simulation, the
MBIST simulation and the four-state reset simulation.

============================================ ============================================== ==============================================
Check                                        Release 1.1, run ``rel-4`` (``make signoff``)  Release 1.0, run ``rel-1`` (``make signoff``)
============================================ ============================================== ==============================================
Function (bench, coverage, mutants)          pass                                           pass
Gate-level simulation                        passes                                         passes
Logic (size, equiv, rtl, structure,          all pass                                       all pass
crossings)
Layout (placement, macros, grid, routing,    all pass                                       all pass
antenna, power, ir, parasitics)
Decks (drc, lvs)                             both pass (the kit's main DRC rules; the       both pass (main rules; extra rules not run)
                                             extra rules were not run)
Timing (slack, clocks, electrical, sdc,      all pass (setup +0.003 ns slow, hold +0.044    slack fails (-2.029 ns, a scan link
constrained, exceptions)                     ns fast)                                       between unrelated clocks), electrical
                                                                                            fails (3 load misses); the rest pass
Own checks                                   all six pass                                   clock fails (``partial_high`` +742 ps,
                                                                                            CF1's BIST clock +516 ps); the rest pass
============================================ ============================================== ==============================================

Release 1.1 is ``rel-4`` (``make signoff`` of commit ``b744c98``), whose
whole ``signoff run`` ended ``SIGNOFF PASS coastline: 28 passed`` (README,
"Status" and "Release"); release 1.0 (``rel-1``) ended ``SIGNOFF FAIL``.
The hand-off views were built by ``make handoff`` from ``rel-4``'s final
database (in ``rel-4``'s clone, CPUs 0 to 3, 4 threads, at low priority
beside the make's own checks): the corner sessions read setup +0.003 ns (slow),
+2.159 ns (typical) and +2.882 ns (fast), and hold +0.148, +0.099 and
+0.044 ns, as sign-off read (+0.0032 and +0.0443 ns).

These are not covered by the sign-off or the own checks.

* The inherited monitor layout and its wiring, which are not in the GDS.
* Scan capture and test patterns. Only the chains' shift is simulated.
* The hand-off views themselves. The timing models, the abstract and the
  SPEF are written from the signed-off database but are not judged against
  sign-off's own timing.
* The supply ramp. No order of the core and I/O supplies is set by this
  design.
