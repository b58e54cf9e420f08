Interface
=========

coastline-wpa is controlled through an SPI register port, takes three serial
ADC streams and sends one 16-byte record for every smoothed spectral matrix.
This page gives everything that can be seen at the pins and in the registers.
The chip runs on three asynchronous clocks: ``clk`` (115.2 MHz), ``adc_sck``
(15.36 MHz) and ``spi_sck`` (10 MHz, mode 0, only while ``spi_cs_n`` is low).

Ports
-----

============== ====== ======== =====================================================
Port           Dir    Clock    Function
============== ====== ======== =====================================================
``clk``        in     own      core clock, 115.2 MHz
``rst_n``      in     async    chip reset, active low
``test_mode``  in     static   1 selects scan (changed only while ``rst_n`` is low)
``scan_en``    in     ``clk``  scan shift enable, 0 in ``func`` and ``mbist``
``bist_en``    in     static   1 selects MBIST, taken only while ``rst_n`` is low
``scan_in``    in     ``clk``  four scan chain inputs, ``[3:0]``
``scan_out``   out    ``clk``  four scan chain outputs, in MBIST bit 0 is done and
                               bit 1 is fail, bits 3:2 are 0
``adc_sck``    in     own      ADC bit clock, 15.36 MHz
``adc_fs``     in     adc_sck  frame sync, high in the slot of bit 15
``adc_sdx``    in     adc_sck  x axis serial data, MSB first
``adc_sdy``    in     adc_sck  y axis serial data
``adc_sdz``    in     adc_sck  z axis serial data
``spi_sck``    in     own      SPI clock, 10 MHz at most
``spi_cs_n``   in     async    SPI chip select, active low
``spi_mosi``   in     spi_sck  SPI data in, sampled on the rising edge
``spi_miso``   out    spi_sck  SPI data out, changes on the rising edge
``out_clk``    out    core/4   forwarded output clock, 28.8 MHz
``out_valid``  out    out_clk  high while a record byte is on ``out_data``
``out_data``   out    out_clk  record byte, ``[7:0]``
``mon_pm``     analog —        process monitor pad, no connection to the core logic
``mon_td``     analog —        temperature diode pad, no connection to the core logic
============== ====== ======== =====================================================

Sample port
-----------

The ADC launches ``adc_fs`` and the three data bits on a rising edge of
``adc_sck``, valid at most 26 ns later, and the chip samples them on the next
rising edge. A frame is 64 slots. ``adc_fs`` is high in slot 0, which carries
bit 15 of each axis. Slots 1 to 15 carry bits 14 to 0, and slots 16 to 63 are
ignored. Every sampled ``adc_fs`` restarts the slot count, and without one
the port waits after slot 63 and delivers nothing. The three 16-bit two's
complement samples of a frame are handed to the core after slot 15. One frame
takes 64 periods of 65.1 ns, which is exactly 480 core cycles, so the core
receives one sample set per 480 cycles.

While the datapath is halted (``CTRL.RUN`` = 0) or held in reset, every sample
set that arrives is accepted and discarded, and the sample counter does not
advance. The first sample set that arrives after the datapath is released is
the first one processed. No sample set is ever taken twice.

Output port
-----------

``out_clk`` is the core clock divided by 4. ``out_valid`` and ``out_data``
change 8.68 ns (one core cycle) after each rising edge of ``out_clk`` and are
sampled by the receiver on the rising edge of ``out_clk``. A record is 16 bytes
on 16 consecutive ``out_clk`` cycles with ``out_valid`` high, word 0 first and
each word most significant byte first. Between records ``out_valid`` is low
for at least one cycle, and ``out_data`` is 0 while ``out_valid`` is low. A
receiver finds the start of a record on the rising edge of ``out_valid``.
Only a datapath reset can cut a record short.

Output record
-------------

==== ======= =================================================================
Word Bits    Field
==== ======= =================================================================
0    31:29   octave, 0 to 7
0    28:26   voice, 0 to ``VOICES`` - 1
0    25      zero trace: every ratio, angle and the power are 0
0    24      zero axial vector: both angles are 0
0    23:0    sample count, the value of the sample counter in the frame in
             which the window's last sample arrived
1    31:24   power exponent ``E``, unsigned
1    23:0    power mantissa ``M``, unsigned; power = ``M`` x 2^``E`` in units of
             the squared 16-bit lane result
2    31:16   polar angle of the wave normal, 0 to pi, 2^16 units per 2 pi
2    15:0    azimuth of the wave normal, -pi to pi, two's complement, 2^16 units
             per 2 pi
3    31:16   ellipticity, sqrt(l2 / l1), unsigned, 2^16 units per 1, saturated
             at 0xFFFF
3    15:0    planarity, 1 - sqrt(l3 / l1), same units
==== ======= =================================================================

The numerical definitions and tolerances are in :doc:`specification`.

SPI protocol
------------

SPI is mode 0: ``spi_sck`` idles low, and both sides sample on the rising edge.
The chip changes ``spi_miso`` on the rising edge, a full period before the
master samples it. A transfer starts when ``spi_cs_n`` falls and ends when it
rises. The rising edges of ``spi_sck`` are counted from 1 in each transfer.
Bits are sent most significant first.

==================== ========= ================================================
Transfer             Edges     MOSI content
==================== ========= ================================================
Write                56        command 0x02, address (16 bits), data (32 bits)
Read                 64        command 0x03, address (16 bits), 8 turnaround
                               bits (ignored), 32 further bits (ignored)
==================== ========= ================================================

A write takes effect after edge 56. Edges past 56 are ignored. A read request
is issued after edge 24. Bit 31 of the read data is driven from edge 32 and
bit ``31 - k`` from edge ``32 + k``, so the master samples data bits on edges
33 to 64. ``spi_miso`` is 0 outside those bits. Any other command byte makes
the transfer do nothing.

``spi_cs_n`` high clears the bit counter and the command state at once,
without a clock edge, so every transfer starts at bit 0. A transfer cut short
before edge 56 writes nothing. A read cut short after edge 24 still completes
inside the chip, which is harmless because no register or memory has a read
side effect. A request, once issued, always completes. Consecutive transfers
need ``spi_cs_n`` high for at least one ``spi_sck`` period (100 ns).

A transfer that ``rst_n`` interrupts is lost. ``rst_n`` also clears the bit
counter, so edges clocked after its release with ``spi_cs_n`` still low count
as a new transfer. Raise ``spi_cs_n`` first.

Address map
-----------

Addresses are word addresses of 16 bits. Bits 13:10 select the region, and
bits 15:14 are ignored.

====== ================================ =======================================
Region Contents                         Word address in bits 9:0
====== ================================ =======================================
0      registers                        register number in bits 7:0
1 to 4 DL0 to DL3 (512 x 32)            word in bits 8:0
5, 6   CF0, CF1 (64 x 64)               word in bits 6:1, half in bit 0
7, 8   SM0, SM1 (256 x 64)              word in bits 8:1, half in bit 0
9      OF (256 x 32)                    word in bits 7:0
10-15  unmapped                         reads return 0, writes are ignored
====== ================================ =======================================

Address bits above a macro's range are ignored. For a 64-bit macro, half 0 is
bits 31:0 and half 1 is bits 63:32 of the word, and a write changes only that
half.

Memory window
-------------

The memory window reaches every macro through its functional port, and only
while ``STATUS.HALTED`` is 1 and MBIST is not selected. A window access at any
other time does nothing, reads return 0, and ``FLAGS.WINDOW`` is set. A
window access to OF while the output port is still sending records takes the
port in the next cycle and delays the output port's fetch. Records are not
corrupted, but a window write to a word of a queued record is sent in that
record. Record ``k`` after a chip or datapath reset is held in OF words
``4(k mod 64)`` to ``4(k mod 64) + 3``, word 0 first.

Registers
---------

Registers are 32 bits. Bits not listed read 0 and ignore writes. Register
numbers not listed read 0.

====== =============== ==== ======== ==========================================
Number Name            Type Reset    Fields
====== =============== ==== ======== ==========================================
0x00   ``ID``          RO   note 1   ``0xC057`` in 31:16, revision 1 in 15:8,
                                     ``VOICES`` in 7:0
0x01   ``CTRL``        RW   0        0 ``RUN``, 1 ``DP_RESET``, 2 ``SP_RESET``
0x02   ``STATUS``      RO   —        0 ``HALTED``, 1 ``MBIST_DONE``,
                                     2 ``MBIST_FAIL``, 3 ``FIFO_EMPTY``,
                                     4 ``MBIST_MODE``
0x03   ``FLAGS``       W1C  0        sticky: 8:0 unit overrun (numbered as
                                     ``OCC``), 9 lane saturation, 10 window
                                     refused, 11 FIFO full (a record waited
                                     for room, none is dropped)
0x04   ``PRESET``      RW   0        23:0 counter preset, see below
0x05   ``COUNT``       RO   0        23:0 sample counter
0x06   ``SATURATION``  W1C  0        6:0 sticky lane saturation per voice
0x08+v ``SHIFT[v]``    RW   0        4:0 lane result shift of voice ``v``,
                                     ``v`` = 0 to 6; voices at or above
                                     ``VOICES`` read 0
0x10+u ``OCC[u]``      RO   0        11:0 largest occupancy of unit ``u``,
                                     saturating at 4095; any write clears it
0x1A   ``FIFO_LEVEL``  RO   0        8:0 words in the output FIFO
0x20   ``MBIST_STAT``  RO   0        0 done, 1 fail, 5:2 macro, 14:6 address,
                                     17:15 March element of the first fail
0x21   ``MBIST_SYN0``  RO   0        failing bits 31:0 of the first fail
0x22   ``MBIST_SYN1``  RO   0        failing bits 63:32 of the first fail
====== =============== ==== ======== ==========================================

Register numbers use address bits 7:0, and bits 9:8 are ignored, so the
register file repeats four times in region 0. Note 1: the reset value of
``ID`` is its constant.

The sample counter numbers the sample sets that the datapath takes. A frame
takes the counter's value, and the counter then increments, so ``COUNT`` reads
``P + K`` after ``K`` frames from a preset of ``P``.

Occupancy units ``u``: 0 lane array, 1 to 4 the DL0 to DL3 ports, 5 and 6 the
SM0 and SM1 ports, 7 decimator, 8 eigen engine. Units 0 to 7 count the core
cycles that one frame's work occupies them. Unit 8 counts the cycles that one
matrix occupies the eigen engine. A sample set that arrives while the lane
array is busy is dropped, and sets the overruns of the lane array and of each
delay-line port and the decimator that the running frame has used so far. An
SM0 or SM1 overrun is set when the next frame's work arrives before the port
has finished the last one. The eigen overrun is set when a matrix arrives at a
full queue, and that matrix is dropped.

A ``SHIFT[v]`` write while running applies from a lane pass boundary, so
each pass uses the old or the new value.

Writing ``PRESET`` loads the sample counter with the value written, fills the
delay lines' valid counts and arms every scale, as if the chip had run for
ever. Use it with memories loaded through the window while halted. A write
while running is taken too and restarts the window phases at once.

Running and halting
-------------------

After reset ``CTRL`` is 0 and the datapath is halted. Load the coefficient
store through the window, set ``SHIFT``, then set ``RUN``. Clearing ``RUN``
stops the datapath from starting a new frame. Work already started (the
smoothing update of the last frame, queued matrices and records) finishes,
and then ``STATUS.HALTED`` becomes 1. The output port may still be sending
the last records then. When ``RUN`` is set again, every
delay-line valid count and every armed bit is cleared, unless ``PRESET`` was
written while halted, so a window never joins samples from both sides of a
halt.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 50 18

   * - Reset
     - Source
     - Clears
     - Minimum
   * - Chip
     - ``rst_n`` low
     - every register in every domain, both handshakes
     - 200 ns
   * - Datapath
     - ``CTRL.DP_RESET``
     - decimator, scheduler, lanes, smoothing, eigen engine and queue,
       output FIFO pointers, output port sequencer, sample counter, valid
       counts, armed bits and ``OCC[8]``; ``OCC[0]`` to ``OCC[7]`` keep
       their values
     - 4 core cycles
   * - Sample port
     - ``CTRL.SP_RESET``
     - slot counter and shift registers only
     - 4 ``adc_sck`` periods
   * - SPI transfer
     - ``spi_cs_n`` high
     - bit counter and command state only
     - 100 ns

``rst_n`` asserts asynchronously and is released through a synchronizer in the
``clk`` and ``adc_sck`` domains, so the core starts 2 to 3 core cycles and the
sample port 2 to 3 ``adc_sck`` periods after ``rst_n`` rises. An SPI transfer
may start in the first core cycle after ``rst_n`` rises. ``rst_n`` must be low
for at least 200 ns while ``adc_sck`` runs, and ``bist_en`` and ``test_mode``
must be stable for that time before ``rst_n`` rises.

``DP_RESET`` and ``SP_RESET`` are register bits. ``DP_RESET`` also clears the
sample counter to 0. While it is set, the datapath accepts and discards ADC
sample sets, the output port sends nothing (a record in progress is cut
short, with ``out_valid`` low from the next ``out_clk`` cycle) and the memory
window is refused. A ``PRESET`` write while ``DP_RESET`` is set is lost.
``STATUS.HALTED`` reads 0 while ``DP_RESET`` is set. ``SP_RESET`` reaches the
``adc_sck`` domain through a synchronizer and acts as long as it is set. A frame in progress when it is
set is lost, and so is every frame sent while it is set. ``out_clk`` keeps
running through ``DP_RESET``, because only ``rst_n`` stops the divider. Neither register bit touches
the handshake toggles, so no reset makes an edge that the other side takes as
a request.

No reset clears a memory. A reset that asserts while the datapath works
leaves the delay-line and smoothing words of the frames in progress
undefined.

MBIST
-----

With ``bist_en`` high while ``rst_n`` is low, the chip enters MBIST when
``rst_n`` rises. March C (``up(w0)``, ``up(r0,w1)``, ``up(r1,w0)``,
``up(r0)``, ``down(r0,w1)``, ``down(r1,w0)``, ``up(r0)``, elements 0 to 6)
runs once on each macro in turn through its BIST port, in the order DL0,
DL1, DL2, DL3, CF0, CF1, SM0, SM1, OF. Writing 0 writes a word of all zeros
and writing 1 a word of all ones. On
the first miscompare the macro, address, March element and failing bits are
held in ``MBIST_STAT`` and ``MBIST_SYN0``/``SYN1`` and the test goes on to the
end. ``scan_out[0]`` rises when all nine macros are done, and ``scan_out[1]``
shows fail. The whole test takes about 35,000 core cycles. Registers can be
read over SPI, and the memory window is refused. March C leaves every word at
zero, so leave MBIST through ``rst_n`` with ``bist_en`` low and load the
coefficients again.
