Datapath
========

The datapath runs on a fixed frame schedule that starts when the core takes
a sample set. Every delay-line, coefficient and smoothing access of a frame
happens at a known cycle, so a macro port never receives two requests in one cycle
and no arbitration is needed. Cycle 0 in the tables below is the cycle in which
``frame_start`` is high, and a port cycle is the cycle in which the request is
at the macro pins. The figures were read from a simulation of the core at 4, 6
and 7 voices and do not change with the voice count, except for the smoothing.

Frame control
-------------

``frame_ctrl`` runs on the ungated core clock. It follows the sample port
toggle through a ``sync_2ff`` and takes a sample set when ``CTRL.RUN`` is 1,
the datapath is out of reset, MBIST is not selected and the lane array is idle.
It latches the sample counter as the frame number ``c``, finds the frame's
second octave from the lowest set bit of ``c``, and updates the valid counts.
The counter then increments, so ``COUNT`` holds the number of the next frame.

The decimator validity uses the valid count of the parent octave as the frame
finds it, before the octave-0 count of the same frame is incremented. A pass
is full when its octave's count after the update is 64.

Delay-line port schedule
------------------------

All four delay-line macros share one request stream, registered in
``window_sched``. Octave ``o`` is the frame's second octave.

=========== ============================= ===================================
Port cycles Macro                         Access
=========== ============================= ===================================
1 to 3      DL0                           write octave-0 samples x, y, z
4 to 24     DL((``o`` - 1) mod 4)         21 decimator reads, 7 per axis
25 to 216   DL0                           passes 0 to 2 (octave 0), 64 reads each
217 to 219  DL(``o`` mod 4)               write the decimated x, y, z
220 to 411  DL(``o`` mod 4)               passes 3 to 5 (octave ``o``)
=========== ============================= ===================================

Without a second octave (``c mod 128 = 0``) only cycles 1 to 3 and 25 to 216
are used. The decimator reads sit in their own slot, before the first pass,
because for ``o`` = 1 and 5 they fall on DL0. The decimated words are written
after the octave-0 passes, because for ``o`` = 4 the write also falls on DL0.

The largest delay-line occupancy is therefore 412 cycles. A pass reads
``x[j]`` and ``x[63 - j]`` on consecutive cycles, so read ``i`` of a pass
addresses window word ``j = i / 2`` for even ``i`` and ``63 - i / 2`` for odd
``i``, at word ``256 (o >> 2) + 64 a + ((n + 1 + j) mod 64)``.

Coefficient port schedule
-------------------------

CF0 and CF1 read address ``i`` four cycles after delay-line read ``i`` of the
same pass, so that the coefficient word and the spine value reach the lane
input registers in the same cycle.

=========== ============ ==========================================
Port cycles Macro        Access
=========== ============ ==========================================
29 to 220   CF0, CF1     passes 0 to 2, addresses 0 to 63 each
224 to 415  CF0, CF1     passes 3 to 5
=========== ============ ==========================================

CF1 is read only when ``VOICES`` is above 4. Voice ``v`` takes bits
``16 (v mod 4) + 11 : 16 (v mod 4)`` of CF(``v / 4``).

Window broadcast and lanes
--------------------------

The scheduler registers the delay-line data (upper halves only), holds
``s[j]``, and forms ``p[j] = s[j] + s[63 - j]`` and ``q[j] = s[j] - s[63 - j]``
in one registered step. The 17-bit spine then carries ``p[j]`` and ``q[j]`` on
consecutive cycles in tap-pair order, together with valid, first and last
flags. The spine leaves ``window_sched`` from a register and is registered
again at the input of every lane.

============= ======================================================
Lane stage    Work
============= ======================================================
input         spine, flags and the voice's 12-bit coefficient
multiply 1    spine times the signed upper and unsigned lower 6 bits
multiply 2    sum of the two partial products (29 bits)
accumulate    one 35-bit adder, two accumulators that rotate
capture       finished real and imaginary sums
round         add ``2^(d-1)`` when the shift ``d`` is not 0, register ``d``
shift         arithmetic shift right by the registered ``d``
saturate      clip to 16 bits, pulse ``saturated`` on a clipped part
============= ======================================================

The two accumulators form a two-register rotation. Each valid product is
added to the older register and written to the newer one, so the real and
imaginary sums alternate through one adder and each addition closes in one
cycle. The first two products of a pass add to zero instead. Spine value
``k`` of a pass is at the spine register 6 cycles after delay-line read ``k``,
and the pass result leaves the lane 77 cycles after the pass's first read.

======== ============== ====================
Pass     First read     Result valid
======== ============== ====================
0, 1, 2  25, 89, 153    102, 166, 230
3, 4, 5  220, 284, 348  297, 361, 425
======== ============== ====================

The lane array is busy from cycle 0 to cycle 425, so its occupancy is 426
cycles. That is 30 cycles inside the 456-cycle limit and 54 cycles inside the
frame. The decimator reads cost 21 of those cycles and the decimated writes
3.

Decimator
---------

One symmetric half-band MAC serves all seven stages and all three axes. It
reads the taps of each axis in the order 0, 10, 2, 8, 4, 6, 5, pre-adds each
symmetric pair to 33 bits and registers it together with its weight, so that
the multipliers start from flops. The pair is multiplied by its weight in two
stages (upper 9 and lower 8 bits of the 17-bit weight). Four products are
added in a 52-bit accumulator, then rounded (add ``2^15``, shift right by 16)
and saturated to 32 bits, each in its own stage. The three results are held until
the write slot at cycles 217 to 219. The last result is ready by cycle 33.

Smoothing
---------

Lane results are stored in one set of ``2 x 3 x VOICES`` complex values, with
slot 0 for octave 0 and slot 1 for the frame's second octave. Smoothing of a
frame starts in the cycle after its last lane result (cycle 426) and runs into
the next frame, while the lanes of that frame refill the same slots. This works
because the smoothing reads octave 0 first and leaves each slot before the
next frame's first result for it arrives (cycle 102 for slot 0 and 297 for
slot 1):

====== ========================== ==========================
Voices Slot 0 read by cycle       Slot 1 read by cycle
====== ========================== ==========================
4      21                         93
6      57                         165
7      75                         201
====== ========================== ==========================

The cycles are those of the next frame and follow from the port schedule
below, up to the last port access of the slot's octave. An assertion in
``smoothing`` fails when a lane result is written into a slot that the
smoothing has not finished reading.

The element sequencer issues two elements every four cycles. Each element is
read, multiplied and written back in this pipeline:

===== ==================================================================
Cycle Work
===== ==================================================================
t     issue: octave, voice and element, armed-bit update at element 0
t+1   operands picked from the lane results, word address formed
t+2   read request at the macro, first multiply stage (16 x 8 halves)
t+3   second multiply stage, two 32-bit products
t+4   element value, sum or difference of the two products (33 bits)
t+5   write request: registered read data plus the element value
===== ==================================================================

Issues at cycles ``t`` and ``t + 1`` give the port pattern read, read, write,
write, so the port is never idle while the sequencer runs. In the write cycle
the registered read data of SM0 or SM1 passes a 2-to-1 select, a 64-bit adder
and the first-sample select straight into the macro data inputs. That
read-modify-write loop is the only path that must close in one cycle, and it
contains no other logic.

=========== ================================================================
Voices      Smoothing port cycles per frame, counted from the smoothing start
=========== ================================================================
4           4 to 147 (144 accesses over both octaves)
6           4 to 219 (216 accesses)
7           4 to 255 (252 accesses)
=========== ================================================================

Octave 0 is processed before the second octave, and both octaves may fall on
SM0.

Within octave 0 the voices are processed starting at the voice that closes
its window in this frame, and within the second octave ending at the voice
that closes. The two closing scales of a frame are therefore at least 54
elements apart, so one set of nine 64-bit capture registers serves both. The
queue order of the specification (octave 0 first, voices ascending) is kept
because at most one voice per octave closes in a frame.

Armed bits and normalization
----------------------------

Each scale has an armed bit. At element 0 of a voice the bit is set to the
pass fullness on the window's first sample and cleared by any later pass that
is not full. When the closing voice is still armed after its own pass, its
nine written sums are captured. The shift ``e`` is found per sum from the
highest bit that differs from the sign bit, and the largest shift wins. One
64-bit shifter then scales one sum per cycle into the matrix register, and
``mat_valid`` pulses after the ninth. The eigen engine finds the power
exponent and mantissa itself.

Sample port and handshake
-------------------------

``sample_port`` runs on ``adc_sck``. A sampled ``adc_fs`` restarts the slot
count and takes bit 15, slots 1 to 15 shift in bits 14 to 0, and after slot
15 the three samples are copied to the holding register and the request
toggle flips. The holding register and the toggle are reset by ``rst_n`` only.
``SP_RESET`` reaches the port through a ``sync_2ff`` and clears only the slot
counter and the shift registers, so a frame in progress is lost and no
request edge is made.

The core copy of the toggle is also reset by ``rst_n`` only and follows the
synchronized toggle on every arrival. A sample set that arrives while
``RUN`` is 0, in datapath reset, in MBIST or while the lane array is busy is
therefore discarded without trace. A set that finds the lane array busy sets
the lane-array overrun, and the delay-line and decimator overruns for the
units that the running frame has used.

Halt, resume and preset
-----------------------

Clearing ``RUN`` stops new frames. ``STATUS.HALTED`` becomes 1 one cycle after
the lane array, the smoothing, the eigen engine and its record output are all
idle. The memory window is served only while it is 1, and the datapath makes
no request then.

When ``RUN`` rises, every valid count and every armed bit is cleared, unless
``PRESET`` was written while ``RUN`` was 0. A set taken in the cycle of the
rise is counted from the cleared counts and advances the counter. ``PRESET`` loads the counter, sets
every valid count to 64 and arms every scale in the cycle of the write, also
while running. ``DP_RESET`` drives a second ``reset_sync`` whose output resets
the frame control, decimator, scheduler, lanes, smoothing, eigen engine,
output FIFO and output port asynchronously. The SRAM wrappers, the register
file and the toggle copy keep the chip reset. In scan the register bit is
masked, so that resets come from ``rst_n`` alone.

Occupancy and overrun
---------------------

================= ============================= ==========================
Unit              Counted from                  Largest value seen
================= ============================= ==========================
0 lane array      frame start                   426
1 to 4 DL0 to DL3 frame start                   412
5, 6 SM0, SM1     smoothing start               147, 219, 255 at 4, 6, 7 voices
7 decimator       frame start                   219
================= ============================= ==========================

A counter holds the largest number of cycles from its start to the unit's
last busy cycle of one frame, inclusive, saturating at 4095. A smoothing
overrun is flagged when a frame's lane results are complete while the
previous frame is still being smoothed, and when a lane result arrives for a
slot that the smoothing has not finished reading. The finished frame then
waits for the smoothing to become free, but results that overwrote unread
ones are lost. Neither case can occur with sample sets 480 cycles apart.

Clock gates
-----------

================================== ===============================================
Gate                               Enable
================================== ===============================================
decimator, scheduler, every lane   frame taken, frame start or lane array busy
delay lines, coefficient store     the above, ``HALTED`` or MBIST
smoothing                          the above, smoothing not idle, ``HALTED``, MBIST,
                                   a ``PRESET`` write or a ``RUN`` rise that clears
                                   the armed bits
eigen engine                       matrix valid, engine not idle, record valid or
                                   its ``OCC`` clear
output FIFO                        record valid, record being written, FIFO not
                                   empty, output port busy, ``HALTED`` or MBIST
================================== ===============================================

Every gate is forced on by ``test_mode``. The frame control, register file,
SPI port, MBIST controller and output port run on the ungated clock.
