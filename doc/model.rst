Reference model
===============

The reference model in ``model/`` computes what coastline-wpa sends for a
given stream of ADC sample sets. It follows :doc:`specification` with Python
integers from the octave-0 write through the half-band decimator, the delay
lines, the wavelet lanes, the smoothing sums, the block floating point and
the power fields, so these agree with the RTL bit for bit. The eigen outputs
are computed in double precision with ``numpy.linalg.eigvalsh`` and are
compared with the RTL within the tolerances of the specification. The model
needs Python 3.11 and numpy and nothing else.

Scripts
-------

Run every script from the repository root.

================================= ====================================================
Command                           Result
================================= ====================================================
``python3 model/check_model.py``  self-check, exits with 1 on any failure
``python3 model/gen_cases.py``    writes every case in ``tests/cases/``
``python3 model/schedule.py``     eigen queue simulation over the 2,048-frame cycle
``python3 model/sweeps.py``       ratio error of cyclic Jacobi against ``eigvalsh``
``python3 model/morlet.py``       coefficient set and default shifts
================================= ====================================================

``gen_cases.py`` takes case names to write only those, and ``--voices`` for
another voice count (default 6). Every script prints its progress.

Using the model
---------------

``coastline_model.run(samples, voices, cf0, cf1, shifts, preset, preload, fill)``
runs one sample set per frame from a chip reset and returns the records and
the final ``Chip`` object. ``samples`` is a list of ``(x, y, z)`` two's
complement values. Without ``cf0`` the default Morlet set and shifts are
loaded. ``preload`` is a list of ``(address, data)`` memory window writes
made while halted, and ``preset`` is the value written to ``PRESET`` after
them. Frame ``k`` then has the counter value ``preset + k``, or ``k`` without
a preset.

Every ``Record`` carries its octave, voice and count, the four record words,
the nine smoothed sums and a ``predictable`` flag. The flag is clear when any
of the sums depends on a memory word that was neither written by the run nor
preloaded. The model tracks this per delay-line word and per smoothing-word
half. The ``fill`` argument chooses what stands in for unknown words (zeros,
all ones, or a random seed). Records from a run that starts at reset are
always predictable, because a window is armed only when all of its samples
came from full passes.

The records are listed in the order they leave the chip. Within a frame,
octave 0 comes before the frame's other octave and voices are in ascending
order. The records of frame ``c`` all leave before those of frame ``c + 1``.

Conventions settled in the model
--------------------------------

Some details are not fixed by the specification. The model settles them as
follows, and no generated case depends on the first one.

* The octave-1 sample of frame ``c`` is valid when the octave-0 valid count
  before the octave-0 write of frame ``c`` is at least 11. After a reset at
  counter 0 and after a preset, the count after that write gives the same
  result. After a resumed run from an odd counter value it does not.
* A zero trace sets the zero-axial flag only when the axial vector is zero as
  well. Lane data always gives both flags together.
* The angle limit ``|b| >= 2^-10 x trace`` is evaluated on the block floating
  point values that the eigen engine receives.
* Ellipticity and planarity are rounded to the nearest unit and saturated at
  ``0xFFFF``. Angles are rounded to the nearest unit and taken modulo
  2^16, so an azimuth of +pi is ``0x8000``. Compare angles modulo 2^16.
* A negative trace can only come from unknown memory. The model then sends
  the low 24 bits of the shifted trace, and such a record is never checked.

Morlet coefficients
-------------------

Voice ``v`` has its centre at ``0.25 x 2^((v + 0.5) / VOICES)`` cycles per
sample of its octave's own rate, so the voices are spaced by
``2^(1/VOICES)`` across the upper half of that band. The envelope is a
Gaussian whose width makes neighbouring voices cross about 3 dB down, capped
at a standard deviation of 10 taps. Each voice is scaled so that its largest
tap is 2047, and the rounded real taps are nudged by one step until they sum
to zero, which removes the response to a DC offset. The default shift is the
smallest that keeps the lane result of a full-scale tone at any frequency and
phase within 16 bits, input rounding included.

===== =============== ============ =====
Voice Centre (cycles) Sigma (taps) Shift
===== =============== ============ =====
0     0.2649          8.17         15
1     0.2973          7.28         15
2     0.3337          6.48         15
3     0.3746          5.78         14
4     0.4204          5.15         14
5     0.4719          4.59         15
===== =============== ============ =====

The table is for six voices. Note that voice 5 lies close to the Nyquist
frequency, where the sampled envelope makes the real part weaker than the
imaginary part (largest taps 910 and 2047).

Eigen queue schedule
--------------------

``schedule.py`` counts the window ends of every frame of the 2,048-frame
cycle and feeds them to an engine that takes 480 cycles per matrix. All
matrices of a frame are taken to arrive at the start of that frame, which is
the bunched worst case. The waiting count excludes the matrix in the engine
and is read just after the arrivals. The cycle is run twice from an empty
queue and the second pass is reported.

====== ====================== ===================== ============
Voices Peak, (2v + 3o) mod 16 Peak, (v + 3o) mod 16 Mean spacing
====== ====================== ===================== ============
4      1                      2                     963.8 cycles
5      1                      3                     771.0 cycles
6      1                      6                     642.5 cycles
7      2                      9                     550.7 cycles
====== ====================== ===================== ============

With ``(v + 3o) mod 16`` the peaks fall at counter values 500 and 1524 (mod
2048) at six voices and at 500 to 502 and 1524 to 1526 at seven voices. With
the chosen stagger the queue of three never fills. The densest stretch is the
32-frame stretch that holds the peak and the most matrices.

====== =============================== ======== ====
Voices Preset value (counter mod 2048) Matrices Peak
====== =============================== ======== ====
4      467                             20       1
5      211                             23       1
6      83                              26       1
7      275                             30       2
====== =============================== ======== ====

At most two matrices arrive in one frame. The eigen occupancy counter must
therefore count cycles per matrix. An engine that takes 460 cycles per matrix
reads 460 under that rule, but a per-frame count would read 920 in every frame
that delivers two matrices (282 frames of the cycle at six voices) and would
raise a false overrun.

Jacobi sweeps
-------------

``sweeps.py`` builds 4,000 smoothed matrices from 16 lane samples each
(random, nearly linear, nearly circular and unpolarized, over 3.2 decades of
amplitude) and compares cyclic Jacobi with exact rotations in the planes
(0,1), (0,2), (1,2) against ``eigvalsh``.

====== ============================= =========================== ==============
Sweeps Ellipticity error (units)     Planarity error (units)     Over 262 units
====== ============================= =========================== ==============
1      15,800                        31,300                      1,402
2      855                           1,270                       10
3      0.04                          0.01                        0
4      7e-10                         2.5e-6                      0
====== ============================= =========================== ==============

Three sweeps are enough with exact rotations. The CORDIC word length adds its
own error on top, which the eigen engine must keep well inside 262 units.

Test cases
----------

``gen_cases.py`` writes the cases below at six voices. Every case is run four
times with different stand-ins for unknown memory (zeros, all ones and two
random fills). A predictable record must come out the same in all four runs,
and the generator stops if it does not.

======== ======= ====== ======= ====== ====== ======= ===========================================================
Case     Preset  Frames Records Values Word 0 Preload Input
======== ======= ====== ======= ====== ====== ======= ===========================================================
stream   no      200    53      53     53     0       broadband noise with two circular waves
preset7  2049448 26     18      1      8      240     octave-7 window end of voice 3 in frame 24
workload 6145844 160    115     89     115    1512    broadband full-rate input, octave-7 window end in frame 140
clip     no      200    53      53     53     0       clipped full-scale squares, shifts lowered by two
edges    no      292    104     104    104    0       zero input, linear wave, circular wave
dense    5898323 34     28      0      12     0       densest 32-frame stretch at six voices
======== ======= ====== ======= ====== ====== ======= ===========================================================

"Preset" is the value written to ``PRESET``, or "no" for a run from reset.
"Values" counts the records whose words 1 to 3 are checked, and "Word 0"
those whose word 0 is compared exactly. In ``edges`` three of them have a
small axial vector, so only their ratios are checked. In
``clip`` the lanes of voices 2 and 3 saturate and 52 half-band outputs
saturate. The octave, voice and count of every record are exact in every
case. The two flag bits of an unpredictable record can depend on the memory
contents (zero-filled delay lines give zero lane results in the deep
octaves), so word 0 is marked for an exact compare only when all four runs
agree on it.

In ``preset7`` the delay lines of octave 7 (samples ``n - 63`` to ``n - 1``)
and octave 6 (samples ``2n - 10`` to ``2n``) and the nine sums of scale
(7, 3) are preloaded, with ``n = 16011``. The preset value lands 24 frames
before the octave-7 frame, which is after the last octave-6 sample that the
half-band needs, so the final sample of the window is built from preloaded
words only.

In ``workload`` the 63 delay-line words ahead of each octave's first sample
of the run are preloaded on all three axes, which is every word that the
run's lane passes and first half-band outputs read from before the run. They
hold Gaussian noise with a standard deviation of 13,000, clipped to full
scale. The smoothing words are not preloaded, so the 26 records whose windows
began before the preset are not predictable.

Case files
----------

Every file is ``$readmemh`` text with one value per line and no address
markers. Its first line is a ``//`` comment that names the generator.

================ ========================================================================
File             Lines
================ ========================================================================
``params.hex``   8 words of 32 bits: frames N, preset used (0/1), preset value, records
                 R, preload words P, ``VOICES``, voices that must saturate, voices
                 that may saturate (bit ``v`` for voice ``v``)
``coef.hex``     128 words of 64 bits: CF0 words 0 to 63, then CF1 words 0 to 63
``shift.hex``    7 bytes: ``SHIFT[0]`` to ``SHIFT[6]``
``adc.hex``      N words of 48 bits ``{x, y, z}``, one sample set per frame
``preload.hex``  P words of 48 bits ``{address[15:0], data[31:0]}``, memory window
                 writes made while halted, before ``PRESET``
``records.hex``  R words of 136 bits ``{check[7:0], word0, word1, word2, word3}``, in the
                 order the records leave the chip
================ ========================================================================

The check byte selects the compares of one record.

=== ======================================================================
Bit Compare
=== ======================================================================
0   word 0 exactly
1   word 1 exactly
2   both fields of word 3 within 262 units
3   both fields of word 2 within 64 units, modulo 2^16
=== ======================================================================

The testbench loads ``coef.hex`` and ``shift.hex``, writes the preload while
halted, writes ``PRESET`` when it is used, sets ``RUN`` and then sends the
sample sets. The records of the last frame leave without a further sample
set, so the testbench must wait for the output port to go idle. It fails on a missing, extra or out-of-order record, judged by
the octave, voice and count fields.

Self-check
----------

``check_model.py`` checks the half-band DC gain and its clamp, the symmetry,
range, DC null and packing of the Morlet sets at 4 to 7 voices, that a
full-scale tone at each voice's centre peaks in that voice without
saturation, the packing of 200 random records and of the zero and linear
cases, and the queue peaks above. It also recomputes every record of a
200-frame run from reset with whole-signal arrays and plain 64-tap
convolutions and requires the frame-by-frame model to give the same words.
Last, it runs the committed ``workload`` case from zero-filled memories and
requires every one of the ``8 x VOICES`` scales to have a lane result other
than zero in frames 0 to ``N - 3``, the frames that finish inside the
sign-off power window.
``--workload FOLDER`` checks another case folder.

To see it fail, add ``--break half-band`` (the centre weight becomes 32767),
``--break morlet`` (the taps are centred on 31 instead of 31.5),
``--break shift`` (every shift is two too small) or ``--break preload`` (the
workload case is run without its preload). Each of these prints
``FAIL`` lines and exits with 1.
