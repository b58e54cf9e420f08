Verification
============

The top-level testbench ``coastline_tb`` drives ``coastline_chip`` only at its
pins, as a board would, and checks what comes back against
:doc:`interface` and :doc:`specification`. It was written from those two
pages and from the reference model's cases, not from the RTL. It does not
override parameters, reach inside the design, use DPI or write files.

Testbench
---------

=================================== ==========================================================
Module                              Role
=================================== ==========================================================
``coastline_tb``                    clocks, resets, the runs and the final verdict
``adc_source``                      64-slot ADC frames on three axes, from a case or random
``spi_master``                      mode 0 SPI at 10 MHz, whole and cut transfers
``out_receiver``                    output port receiver and its protocol checks
``record_checker``                  record header rules and comparison with the model
``macro_model``                     kit SRAM model with a stuck cell, used by the four kit names
=================================== ==========================================================

The clocks run at exactly 8.68 ns (``clk``, from ``+period_ns``), 65.1 ns
(``adc_sck``) and 100 ns (``spi_sck``, only during transfers). ``adc_sck``
starts at a phase drawn from ``+seed``. The ADC bits are launched 26 ns after
the rising edge, the latest the interface allows, and slots 16 to 63 carry
random bits. Consecutive SPI transfers keep ``spi_cs_n`` high for exactly
100 ns, so every sequence of accesses in the bench is back to back.

Every run ends with ``BENCH PASS`` as its last line, or with ``BENCH FAIL``
lines that name the check, the time and the values seen. Progress lines
carry the simulation time in ns. A watchdog ends a run after 20 ms of
simulated time (``+limit_ns`` changes it).

Checks in every run
-------------------

These checks are active whenever ``rst_n`` has been high for six core cycles.

* ``out_data`` is 0 while ``out_valid`` is low, checked on every falling
  edge of ``clk``, and ``out_valid`` is never unknown.
* ``out_clk`` rises every four core cycles. It may stop only while the
  bench holds the datapath in reset.
* ``out_valid`` and ``out_data`` change exactly one core cycle after
  ``out_clk`` rises.
* A record is 16 bytes with ``out_valid`` high, followed by at least one
  low cycle. A shorter record fails unless the bench has just set
  ``CTRL.DP_RESET``.
* ``scan_out[3:2]`` is 0, and ``scan_out[1:0]`` is 0 outside MBIST.
* In MBIST, done and fail on ``scan_out[1:0]`` only rise between two
  resets. The constraints time these outputs without a hold check on that
  basis. A copy of ``mbist_ctrl`` whose done falls again fails three runs.
* ``spi_miso`` is 0 on every sampled edge outside the 32 read data bits,
  and never unknown within them.
* Every record has a voice below ``VOICES``, a count at which its octave
  receives a sample and its scale closes its window
  (``c mod 2^o = 2^(o-1)`` and ``(c >> o) mod 16 = (2v + 3o) mod 16``),
  zero fields under the zero-trace flag, zero angles under the zero-axial
  flag, and comes after the previous record in frame, octave and voice
  order.

Model cases
-----------

The cases in ``tests/cases`` are written by ``model/gen_cases.py``. For each
case the bench resets the chip, writes ``SHIFT``, loads CF0 and CF1 through
the window (two halves a word), makes the preload writes, writes ``PRESET``
if the case uses it, sets ``RUN`` and sends the case's ADC frames. It then
clears ``RUN``, waits for ``STATUS.HALTED`` and ``FIFO_EMPTY``, and fails on
any missing, extra or out-of-order record and on any unit overrun or FIFO
overflow in ``FLAGS``. The check byte of each model record selects the
comparisons:

==== ===================================================================
Bit  Comparison
==== ===================================================================
0    word 0 exact
1    word 1 exact
2    both 16-bit fields of word 3 within 262
3    both 16-bit fields of word 2 within 64, modulo 2^16
==== ===================================================================

Runs
----

Run times are the wall-clock seconds that the Verilator build reports on one
thread, in the bench check of ``signoff run signoff/coastline.toml --only
lock,design,bench,coverage`` pinned to two CPUs. All twelve runs together take
about 16 s there. The preload of ``workload`` (1,512 writes) takes most of its
time.

.. list-table::
   :header-rows: 1
   :widths: 14 50 20 8

   * - Run
     - Drives and checks
     - Covers
     - Time
   * - ``workload``
     - Case ``workload``: 160 frames of broadband input on three axes from a
       preset, with preloaded delay lines, so that every scale's smoothing
       window is active and every scale's products switch. Reads
       ``OCC[0..8]`` and prints ``FIGURE cycles_per_sample N`` with the
       largest. Fails when N exceeds 480, when any counter is 0, when the
       lane array shows fewer than six passes of 64 cycles, or on any
       overrun flag. Then writes each ``OCC[u]`` from unit 8 down, with all
       ones or all zeros, and expects it to read 0 while ``OCC[u-1]`` keeps
       its value. Checks the power window (see below).
     - D1, D3, D10, throughput figure and power activity
     - 6.5 s
   * - ``stream``
     - Case ``stream``: 200 frames from reset, every record against the
       model. While the frames arrive, each octave-0 record gives the
       arrival of the next one, a whole number of 480-cycle frames later,
       and a ``FIFO_LEVEL`` read is placed with edge 24 between 8 and 19
       core cycles ahead of it, stepping by one cycle with the record
       number. Fails on a level above 256 words, and when fewer than 24 of
       these reads are followed by their record at the predicted time.
     - D1, D9, arithmetic, ``FIFO_LEVEL``
     - 1.1 s
   * - ``registers``
     - Reset value of every register and of ten unlisted numbers. Write and
       read-back of every writable field, unused bits, read-only registers
       under writes, ``PRESET`` loading ``COUNT``, ``FLAGS`` write-one-to-clear,
       ``OCC`` cleared by a write. Address bits 15:14 ignored. Window writes
       to four words of each of the nine macros, read back through addresses
       with every ignored bit set. Both halves of each 64-bit macro, each
       written alone. Regions 10 to 15 read 0 and write nothing. The window
       refused while running and during ``DP_RESET`` (read 0,
       ``FLAGS.WINDOW``, memory unchanged). ``COUNT`` after three frames.
       Writes and reads cut by ``spi_cs_n`` after every edge from 1 to 63,
       each followed by a whole read, and seven other command bytes.
     - D4, chip select
     - 1.5 s
   * - ``resets``
     - ``rst_n`` pulsed for 200 ns during streaming and a transfer, released
       in each of eight core cycles around an ADC handoff and asserted in
       four more. An SPI read in the first core cycle after release and a
       ``COUNT`` check against the frames sent after ``RUN``. ``DP_RESET``
       set with edge 56 held until a record is on the port, then
       ``out_valid`` low, ``COUNT`` 0, window refused and no records.
       ``DP_RESET`` released in six core cycles around a handoff, and
       ``SP_RESET`` set at six points around slot 15, with ``COUNT`` held
       between the frames that surely count and those that may. A frame
       started in the first ``adc_sck`` cycle after ``SP_RESET`` ends. All
       resets together, with a frame and a transfer in the first cycle
       after ``rst_n``. A transfer cut by ``spi_cs_n`` in mid-traffic.
       ``+trials`` sets the number of handshake positions.
     - D5, D9, each reset alone and together
     - 0.7 s
   * - ``halt``
     - Clears ``RUN`` while records flow, waits for ``HALTED``, reads a
       window word and checks that ``COUNT`` stays still while frames are
       discarded. After ``RUN`` is set again, the first record must close
       at least 78 frames after the halt, so no window spans it. A
       ``PRESET`` while halted must bring records back at once. Then
       ``PRESET`` is written while running with the lanes and the smoothing
       idle (twice, once across the counter wrap) and between the clear of
       ``RUN`` and ``HALTED``, and every window that ends in the 60 frames
       after the write must send its record. ``RUN`` is set in each of 12
       core cycles around the handoff of a marked set, and ``COUNT`` must
       advance by the sets found in DL0, a set that follows must take the
       next word, and each octave-0 Sxx sum in SM0 must hold each product
       once. ``SHIFT[2]`` alternates between 6 and 8 with edge 56 swept over
       84 to 112 core cycles after the handoff, both ways, and every record
       (0, 2) must match passes that each use one shift.
     - halt and resume, ``PRESET`` while running, ``RUN`` rise at a take,
       ``SHIFT`` write at a pass end
     - 4.8 s
   * - ``preset7``
     - Case ``preset7`` with preloaded delay lines. The first octave-7
       record must arrive within 50,000 core cycles of the ``PRESET`` write.
     - preset, octave 7
     - 1.4 s
   * - ``mbist``
     - ``bist_en`` high through ``rst_n``. ``STATUS.MBIST_MODE``, the window
       refused, ``scan_out[0]`` within 29,440 to 50,000 core cycles,
       ``scan_out[1]`` low, ``MBIST_STAT`` 1 and zero syndromes. Leaves
       through ``rst_n`` with ``bist_en`` low, reads a zero word from every
       macro, reloads the coefficients and checks the first 120 frames of
       case ``stream``. Then enters MBIST a second time with bit 45 of CF0
       word 37 stuck at 1 (``+stuck=64x64 +stuck_turn=14``), and expects
       macro 4, address 37, element 1 and the syndrome in ``MBIST_SYN1``.
       The macro models check that ``A_MEN`` and ``A_BIST_MEN`` are low on
       the edges around every ``A_BIST_EN`` change.
     - D6, MBIST diagnosis of CF0
     - 1.3 s
   * - ``mbist_fault``
     - Bit 13 of OF word 90 stuck at 1 through ``+stuck=256x32``. Expects
       ``scan_out[1]`` high and ``MBIST_STAT`` with macro 8, address 90,
       element 1, and the syndrome in ``MBIST_SYN0``.
     - D6, MBIST diagnosis
     - 0.1 s
   * - ``mbist_fault`` (SM1)
     - Bit 7 of SM1 word 201 stuck at 0 through ``+stuck=256x64
       +stuck_turn=8``, with SM0 fault-free. Expects ``scan_out[1]`` high
       and ``MBIST_STAT`` with macro 7, address 201, element 2.
     - D6, MBIST diagnosis of SM1
     - 0.2 s
   * - ``clip``
     - Case ``clip``: full-scale square waves, against the model. Every
       case run also compares ``SATURATION`` and ``FLAGS`` bit 9 with the
       voices that the model says must and may saturate. In ``clip`` both
       the real and the imaginary part of voices 2 and 3 saturate, so a flag
       that ignored one part would not be caught.
     - D7, lane saturation
     - 1.1 s
   * - ``edges``
     - Case ``edges``: zero, linear and circular inputs, against the model.
     - D8
     - 1.3 s
   * - ``dense``
     - Case ``dense``: preset to the densest stretch of window ends. Fails on
       the eigen overrun flag, which marks a dropped matrix.
     - D2
     - 0.8 s

Finding D11 (output FIFO placement) is covered by the floorplan check, not
by simulation.

Fault injection
---------------

The four kit SRAM names are given ``tb/RM_IHPSG13_1P_*_c2_bm_bist.sv`` as
their model in the sign-off configuration. Each wraps the kit's behavioral
core in ``macro_model`` and behaves exactly like it unless ``+stuck`` names
its size (``512x32``, ``64x64``, ``256x64`` or ``256x32``). The cell is set
by ``+stuck_address``, ``+stuck_bit`` and ``+stuck_value`` and is applied to
every read of that word in every macro of that size. Only OF has the size
``256x32``, so the first ``mbist_fault`` run faults one macro. A stuck-at-1
cell first fails in March element 1 and a stuck-at-0 cell in element 2.

To fault one of several macros of a size, give ``+stuck_turn=N``. The models
number the March C sessions of a run in the order they start, counted over
all macros and all MBIST passes, and the cell is stuck in the macro of
session ``N`` from that session on. Because March C visits the nine macros
in a fixed order, session ``N`` tests macro ``(N - 1) mod 9`` in pass
``(N - 1) / 9 + 1``. Session 8 is SM1 in the first pass and session 14 is
CF0 in the second. The bench derives the expected ``MBIST_STAT`` from the
same rule and fails when ``+stuck`` names another size than that macro's.

Running the testbench
---------------------

The bench runs through the sign-off command from the project root::

    signoff run signoff/coastline.toml --only design,bench

Each run is one ``+test`` entry of ``bench.plusargs`` in ``design.json``,
and ``+seed`` sets the random start. The case files are read from
``tests/cases`` relative to the working directory.

Results on the current RTL
--------------------------

All twelve runs pass. ``workload`` prints ``FIGURE cycles_per_sample 434``
(the eigen engine's 434 cycles per matrix bind, ahead of the lane array's
426), in the bench run of the sign-off of ``fp-6``.

In a trace of case ``stream`` (seed 1) every record reached the pins 13 to
14 core cycles after the output FIFO accepted it. The specification sets no
record latency, so no run checks it beyond the order and arrival of every
record.

Peak power
----------

The sign-off ``power`` and ``ir`` checks take the activity of the
``workload`` run between its two figures ``workload_start_ns`` and
``workload_end_ns``, which ``[power]`` in ``signoff/coastline.toml`` names as
``from_ns`` and ``to_ns``. The bench prints the first when ``RUN`` has been
set, after the coefficients, the preload and ``PRESET`` are written, and the
second at the handoff of the last of the case's 160 frames. The reset, the
register set-up, the preload and the drain are therefore outside the window.
In the bench run of ``signoff run signoff/coastline.toml --only
lock,design,bench,coverage`` on the preloaded case the window is 10,375,935
to 11,039,469 ns. The 1,512 preload writes move its start by 8.7 ms against
the case without a preload, and its length is 663,534 ns (663,560 ns without
the preload).

The case is full-scale broadband noise on three axes, with noise held over
``2^o`` samples for every octave and one circular wave. It starts from
``PRESET`` 6,145,844, which sets every valid count to 64 and arms every scale,
so every lane pass is full and every smoothing window is open from the first
frame.

The simulated SRAMs start at zero, and octave ``o`` receives only
about ``160 / 2^o`` samples in the run, so most taps of the deep octaves'
64-sample windows would be zero. The case therefore preloads the 63
delay-line words ahead of each octave's first sample of the run, on every
axis, before ``PRESET`` is written. These 1,512 words are every tap that a
lane pass of the window reads from before the run, and every half-band input
of the first samples. They hold Gaussian noise with a standard deviation of
13,000, clipped to full scale, with random fraction bits in octaves 1 to 7.
The smoothing words are not preloaded, so the 26 records whose windows began
before ``PRESET`` still have only their headers checked.

Octave ``o`` receives a sample in the frames with
``c mod 2^o = 2^(o-1)``, so any 128 consecutive frames give every octave a
sample. Each sample is filtered by one lane pass per axis for all six voices,
and each voice's products are added to that scale's sums. The bench counts
the samples of frames 0 to 157, whose smoothing ends before the last handoff
(no overrun flag is set, so every unit has finished each frame before the
next one arrives):

====== ====================== ======================================
Octave Samples in the window  Records of the run (window end frames)
====== ====================== ======================================
0      158                    60
1      79                     30
2      39                     14
3      20                     7
4      10                     3
5      5                      none
6      2                      none
7      2 (frames 12 and 140)  1 (voice 5, frame 140)
====== ====================== ======================================

The run fails unless all of the following hold:

* ``COUNT`` reads the preset plus 160 after the run, so the chip took every
  frame and frame ``k`` carries count ``6,145,844 + k``.
* Every octave has at least one sample in frames 0 to 157, and exactly 158
  frames finish inside the window.
* The delay-line words of each octave's last sample in the window (three
  axes) read differently through the memory window after the drain than
  after the reset (before the preload), and hold the ADC sample (octave 0)
  or the half-band output that the bench computes from the parent octave's
  words. The compare with the expected word is what catches a word left at
  its preloaded value.
* ``FLAGS`` shows no overrun, every ``OCC`` counter is above 0 and the 115
  records arrive in order and agree with the model.

With the case as it was before the preload and a copy of the RTL whose
decimator is never started on octave 7, every other check of the run passed
and this one failed with ``octave 7 axis 0: delay-line word 271 of frame 140
reads 44748da2, expected fffffeeb``. That experiment has not been repeated
on the preloaded case.

``python3 model/check_model.py`` runs the committed case through the model
from zero-filled memories, as the bench's SRAM models start, and fails unless
each of the 48 scales has a lane result other than zero in frames 0 to 157.
With the preload every sample of every scale in the window has one. Without
it (``--break preload``, or the case before the preload) 23 scales have only
zero products: voice 5 of octave 3, voices 2 to 5 of octave 4 and every voice
of octaves 5 to 7. Their passes still ran, with their memory reads, writes
and clocks, but their multipliers and adders did not switch. On the
preloaded case, sign-off's ``power`` reads 92.97 mW on the final database
of run ``fp-7`` (``doc/integration.rst``), against 89.31 mW on the case
before the preload (run ``fp-6``).

``scripts/check_power.py`` takes the workload's ``power_mw`` from
``report.json`` as the peak power unless ``--peak-mw`` gives a higher one.
It multiplies every current of ``ir/NET.current.csv`` and every drop of
``ir/NET.voltage.csv`` by 1.25 times the peak over the workload power, which
is exact for the static solve because the grid is linear in its currents. It
then judges the drop against 2% of 1.2 V (24 mV) and each wire and via
against 70% of half its LEF DC limit. The sign-off ``ir`` check judges the
unscaled drop against 1.6%, which is the same bar.

Mutants
-------

The sign-off mutant check draws 30 mutants from all modules and 20 more from
control logic, and runs every run of the bench on each. The table gives the
results of ``signoff run signoff/coastline.toml --only bench,mutants`` on the
committed RTL with the default draw, before and after the ``FIFO_LEVEL``
probes were added to ``stream``, and of ``signoff run --only
lock,design,bench,mutants,coverage`` at commit ``482fc61``, after the
datapath control mends and the ``halt`` run's new tasks:

======= =========== =========== =========== ========= ==================================
Draw    Before      After       ``482fc61`` Bar       Others at ``482fc61``
======= =========== =========== =========== ========= ==================================
all     28 of 30    29 of 30    29 of 30    85 %      1 survivor, 1 set aside
control 16 of 20    16 of 20    17 of 20    70 %      3 proved equivalent, 3 survivors
======= =========== =========== =========== ========= ==================================

These five of the draw are caught by checks written for them:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Mutant
     - Caught by
   * - CF0 collar never checks a read
     - ``mbist``, second pass
   * - SM1 collar writes on every access
     - ``mbist_fault`` (SM1)
   * - SM1 collar never checks a read
     - ``mbist_fault`` (SM1)
   * - A write to ``OCC[8]`` does not clear it
     - ``workload``
   * - ``out_fifo.sv:81``, bit 4 of the commit pointer cleared when a record
       is accepted
     - ``stream``, ``FIFO_LEVEL`` probes

The ``out_fifo`` mutant is wrong only in the four core cycles in which a
record is written, and only for every second group of four records. There
``FIFO_LEVEL`` reads 496 instead of 0. Records arrive at a fixed phase of the
480-cycle frame, so ``stream`` predicts each octave-0 arrival from the last
one and steps its reads across the cycles ahead of it. In the run above, 8
of the 42 reads see the wrong level and the run fails. A build of the same
mutated design fails ``stream`` with seeds 2 to 7 too, with 6 to 8 such
reads each.

Known survivors
^^^^^^^^^^^^^^^

All twelve runs pass with each of these survivors. At ``482fc61`` the frame
cycle counter's lost reset is proved equivalent, and the other four survive.
None of them changes an output of the chip. Each reason rests on the RTL as it
stands and holds for every input sequence:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason
   * - ``regfile.sv:99``, ``access_write`` taken in every cycle
       without a request instead of in the request cycle
     - ``access_write`` is read only in cycles with ``access`` high,
       and the macros take ``win_req.write`` only with a valid
       request. In the access cycle the mutant holds ``spi_req_write``
       as it stood one core cycle before the request cycle, at the
       edge that raised ``request``. The SPI port changes it only on
       the ``spi_sck`` edge that flips the request toggle, which the
       first synchronizer flop has taken before that edge, and the
       next change needs another transfer at least 24 ``spi_sck``
       periods later. Both take the same value.
   * - ``smoothing.sv:332``, count of finished voices stepped whenever
       the last element is pending, not only on issue
     - Elements issue in phases 0 and 1 of a four-cycle phase that
       restarts with each job, so a voice that starts in phase 0 (the
       first, third and fifth of a slot) waits two cycles with element
       8 pending, whatever the data. The count, which returns to 0
       after ``VOICES`` - 1, then reads 2, 3, 0, 1, 4 and 5 at the last
       elements of the six voices. It is read only there and in
       ``slot_done``, and reaches 5 at the sixth voice alone, as
       without the mutant. With another ``VOICES`` a slot would end on
       the wrong voice.
   * - ``frame_ctrl.sv:209``, frame cycle counter without reset
     - ``frame_elapsed`` is read only while the scheduler, a
       delay-line port or the decimator is busy. These are cleared by the
       same datapath reset and become busy at the earliest in the
       cycle after a frame start, which loads the counter with 1, so
       no occupancy takes a value left from before a reset.
   * - ``lane.sv:86``, lane 3 product valid stuck at 1
     - ``closing`` is unchanged, because ``product_last`` is high only
       with a valid product. The accumulators also rotate in idle
       cycles. The scheduler reads each pass as 64 consecutive taps in
       fixed slots, so within a pass the products come in consecutive
       cycles as before, and both products of the first pair carry
       ``product_first`` and restart both accumulators. What the idle
       cycles added never reaches a result.
   * - ``out_port.sv:114``, idle flag of the output port stuck at 0
     - The flag only enables the output FIFO's clock, through
       ``gate_fifo``. When every other term of that enable is low, no
       record is offered or being written, the FIFO is empty, so its
       fetch pointer equals the commit pointer and no word is in
       flight, and the OF port has no window request, because the
       register file issues one only while halted. Every register of
       the FIFO and of its port then keeps its value, so the extra
       clock edges change nothing. The ``out_valid`` rise times of
       ``stream``, ``workload``, ``dense``, ``halt``, ``resets`` and
       ``registers`` were compared with and without this mutant on the
       sign-off's mutated build and are identical.

Interpretation of the specification
-----------------------------------

The bench reads the interface in these ways, where it leaves room:

* ``COUNT`` after ``K`` frames from a reset or a ``PRESET`` of ``P`` reads
  ``P + K``, and the first of those frames carries count ``P``.
* A held ``SP_RESET`` keeps the sample port in reset, so a frame whose
  slots 0 to 15 lie wholly inside it is lost.
* March C uses all-zero words for 0 and all-one words for 1, so the test
  takes at least one core cycle for each of its 29,440 operations.
* ``out_clk`` may stop while the datapath is held in reset, because the
  output port is part of what ``DP_RESET`` clears, but every period it
  shows is four core cycles.

Scan shift simulation
---------------------

``scripts/scan_shift.sh`` (``make scan-shift``) checks the four scan chains
of a gate-level netlist, by default ``build/coastline/6_final.v``. It traces
every chain from ``scan_in[i]`` to ``scan_out[i]`` through buffers, delay
cells and inverters, and checks that the chains differ by at most one flop,
that every scan flop is on exactly one chain and that every ``SCE`` pin is on
``scan_en``. It then simulates the whole netlist in Verilator in the shift
mode and compares every bit on ``scan_out`` with ``scan_in``, delayed by the
traced length, over 14,151 clock edges: two flushes, a load of all ones and
of all zeros with the clock stopped between them, and an unload.
``tests/scan/README.rst`` describes the bench.

The cells come from the models that Yosys writes from the kit's Liberty,
with no delay, so the simulation checks connectivity and order but not
timing along the chains, which the ``shift`` mode's static timing covers.
Capture, the functional outputs and the functional input of the scan-out
muxes are not simulated.

On the stitched netlist of the flow every chain passed with 2,811 flops and
14,151 bits compared, and five broken copies of that netlist (two chains
swapped, a chain cut, a reset tied low, 16 resets moved to ``scan_en`` and a
clock gate's test enable tied low) each failed on the chains they broke
(``scripts/scan_shift.sh --self-test``). The flop ``u_core.mbist_mode``
takes ``bist_en`` while ``rst_n`` is low and has no reset of its own, so its
reset value is not compared.

MBIST simulation of the final netlist
-------------------------------------

``scripts/mbist_sim.sh`` (``make mbist-sim``) runs March C through the BIST
ports of all nine macros on a gate-level netlist, by default
``build/coastline/6_final.v``, with ``clk`` at 8.68 ns. The bench in
``tests/mbist`` enters MBIST through ``rst_n`` with ``bist_en`` high, waits
for done on ``scan_out[0]``, takes fail from ``scan_out[1]`` and reads
``STATUS``, ``MBIST_STAT``, ``MBIST_SYN0`` and ``MBIST_SYN1`` over SPI. The
fault-free run must report done, no fail, ``MBIST_STAT`` 1 and zero
syndromes. Four more runs each plant one stuck cell through the macro
models' ``+stuck`` and ``+stuck_turn``, one in a macro of each size, and
must report that macro, word, March element and bit, with fail high:

========= ====================== ===== ==== ==== ======= ============== =========================
Run       Macro                  Word  Bit  At   Element ``MBIST_STAT`` Syndrome
========= ====================== ===== ==== ==== ======= ============== =========================
``clean`` none                   —     —    —    —       ``00000001``   0
``dl2``   DL2 (512x32, macro 2)  300   21   0    2       ``00014b0b``   ``SYN0`` ``00200000``
``cf1``   CF1 (64x64, macro 5)   50    40   1    1       ``00008c97``   ``SYN1`` ``00000100``
``sm0``   SM0 (256x64, macro 6)  129   63   0    2       ``0001205b``   ``SYN1`` ``80000000``
``of``    OF (256x32, macro 8)   255   0    1    1       ``0000bfe3``   ``SYN0`` ``00000001``
========= ====================== ===== ==== ==== ======= ============== =========================

The simulation is zero-delay. The cells are the models that Yosys writes
from the kit's Liberty, as in the scan shift simulation, and no SDF is read,
so it checks the function of the BIST paths, the collars and the controller
but no timing. At-speed timing of MBIST is left to the ``mbist`` mode of
sign-off. Every flop and SRAM word starts at 0, the reset state of the
netlist's flops, because the cell models clear a flop only on a falling edge
of its reset. ``tests/mbist/README.rst`` describes the bench and the
verdicts.

On the synthesized and the final netlist of flow run fp-5 (``1_synth.v``
and ``6_final.v``) all five runs passed, each with done after 32,549 core
cycles and about 1 s of simulation after a build of 229 s and 279 s.
On the final netlists of runs ``fp-9e`` (``make signoff``), ``fp-9g`` and
``fp-9h`` (``scripts/signoff.sh``), of release 1.0 (run ``rel-1``,
``make signoff`` from a clean clone) and of runs ``rel-3``, ``rel-4``
(release 1.1), ``rel-5`` and ``rel-6`` (``make signoff`` of the mended RTL), the five
runs passed again; the log excerpts are in ``runs/fp.rst``.
``--self-test`` judges the ``of`` run against the clean result and the clean
run against ``cf1``, and simulates a copy of the netlist with bit 63 of
SM1's ``A_BIST_DIN`` tied low. On both netlists each of the three fails as
it must, and the broken copy is reported as macro 7, word 0, element 2,
bit 63.

Own checks
----------

Each of the project's own scripts was seen to fail on a bad input.

=============================== ============================================ ==========================================
Script                          Checks                                       Bad inputs
=============================== ============================================ ==========================================
``scripts/check_floorplan.py``  outline, utilization, keep-out, pad sides,    ``runs/ci-flow.rst``
                                macros, scan, routing layers
``scripts/check_clock.py``      trunk width of routed wires, clock arrivals   ``tests/cases/own_checks`` (trunk cases)
``scripts/check_power.py``      IR drop, EM per layer, ring and pads at       ``tests/cases/own_checks`` (power cases)
                                1.25x peak, drop maps and pictures
``scripts/scan_shift.sh``       chains, shift simulation                      ``--self-test``
``scripts/mbist_sim.sh``        March C diagnosis on the netlist              ``--self-test``
``scripts/reset_sim.sh``        no unknown output after reset (Icarus)        ``tests/reset_sim/README.rst``
``flow/stages/scan_links.tcl``  a path between clocks taken as unrelated     ``SCAN_LINKS_EXTRA_PAIRS="clk adc_sck"``
                                ends only at a scan input (``SCD``)          on ``rel-2``'s stitched database: stops
                                                                             on the reset synchronizer's path into
                                                                             ``u_sync_sp_reset.meta`` (``runs/fp.rst``,
                                                                             ``rel-3``)
=============================== ============================================ ==========================================

``scripts/own_checks_selftest.sh`` runs the clock and power checks on every
case in ``tests/cases/own_checks`` and fails unless each bad case fails with
its expected message. ``scripts/signoff.sh`` (``make signoff``) runs the
whole sign-off command and then these checks on the final database.

Coverage
--------

Coverage of the bench joins CI from RTL freeze on: ``make ci`` runs
``signoff run --only lock,design,bench,mutants,coverage``.
