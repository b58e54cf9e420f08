Design review
=============

The plan was reviewed against the requirements before design work started,
a second round of cases was worked through the plan later, and a third
round worked concrete cases through the floorplan of :doc:`floorplan`
before its first routed run. Each finding
below gives the failing case, its severity, the fix now in the specification
and the test or run that covers it. Bench runs are named by their ``+test``
argument (see :doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Reading x[j] and x[63-j] on alternate cycles and doing all real taps
       before the imaginary ones takes about 104 cycles a pass, so six passes
       need 624 of 480 cycles.
     - serious
     - Real and imaginary multiply-adds alternate every cycle in tap-pair
       order (coefficient addresses 2j, 2j+1), with one adder alternating
       between two accumulators.
     - ``workload`` (lane-array occupancy), ``stream`` (every lane output
       against the model)
   * - D2
     - With window ends at (v + 3o) mod 16 the eigen queue of two overflows:
       6 matrices wait at six voices, 9 at seven.
     - serious
     - Stagger at (2v + 3o) mod 16 and a queue three deep.
     - ``model/schedule.py`` over the 2,048-frame cycle at 4 to 7 voices,
       ``dense`` (no eigen overrun)
   * - D3
     - The z results come from the last pass, so smoothing ends near cycle
       495 to 581, and the old throughput figure measured latency.
     - serious
     - The frame is an initiation interval, smoothing runs one frame behind
       with double-buffered lane results, and the figure is the largest
       per-unit occupancy with a sticky overrun flag per unit.
     - ``workload`` (``FIGURE cycles_per_sample``, no overrun), ``stream``
   * - D4
     - Clearing the SPI request toggle with ``spi_cs_n`` made phantom
       accesses on every odd transaction.
     - serious
     - ``spi_cs_n`` clears only the bit counter and command state, and the
       toggles and holding registers reset with ``rst_n`` alone.
     - ``registers`` (back-to-back transfers, cut-short transfers,
       read-back)
   * - D5
     - A reset of one side of the ADC handshake made phantom or repeated
       samples and slipped the sample counter.
     - serious
     - The toggle resets with ``rst_n`` alone, and the core's copy follows
       the synchronized toggle while the datapath is in reset.
     - ``resets`` (each reset in each cycle of the handshake, counter phase
       against the frames sent)
   * - D6
     - Raising ``bist_en`` in traffic broke the macros' enable rule and
       leaving MBIST lost the coefficients.
     - serious
     - ``bist_en`` is taken only while ``rst_n`` is low, collars hold both
       enables low around every ``A_BIST_EN`` edge, and leaving MBIST needs
       ``rst_n`` and a coefficient reload.
     - ``mbist``, ``mbist_fault``, the MBIST simulation of the final netlist
   * - D7
     - A full-scale step overshoots the half-band by 6 to 10% and wraps.
     - minor
     - Every half-band output saturates to 16 integer bits.
     - ``clip``
   * - D8
     - A zero matrix gives 0/0 ratios, and a planar wave can round l3 below
       zero.
     - minor
     - Eigenvalues clamp at zero, and a zero trace or zero axial vector sets
       a flag with defined zero fields.
     - ``edges``, eigen unit bench
   * - D9
     - The first window after a reset or preset summed stale memory.
     - minor
     - Armed bit per scale and valid count per octave, and an unarmed window
       sends no record.
     - ``stream`` (first record of each scale), four-state reset simulation
   * - D10
     - The decimator's delay-line reads collide with the lane passes, so the
       lane array's margin was 5%, not 10%.
     - minor
     - The per-frame port schedule of every macro is in :doc:`datapath`,
       with the lane schedule held within 456 cycles.
     - ``workload`` (occupancy counters)
   * - D11
     - OF does not fit beside the 784 um macro column.
     - minor
     - OF is placed in the south-east corner below the coefficient and lane
       stack.
     - floorplan check in CI
   * - R1
     - In SPI mode 0 the clock stops while ``spi_cs_n`` is high, so no edge
       sees it, and a transfer cut short after 13 bits misaligns the next.
     - serious
     - ``spi_cs_n`` high clears the bit counter and command state
       asynchronously, and ``rst_n`` replaces it in scan.
     - ``registers`` (transfers cut at every bit with the clock stopped)
   * - R2
     - Scan capture puts the ADC, SPI and core flops on ``clk``, and no timed
       mode checks the hold of those same-edge paths.
     - serious
     - Capture (``test_mode`` 1, ``scan_en`` 0, every flop on ``clk`` at
       40 ns) is timed at both corners. The kit's scan flop times ``D``
       whatever ``SCE`` holds, so the ``shift`` mode times the capture paths
       with the shift paths, and ``flow/stages/shift_hold.tcl`` repairs
       their hold before detailed routing.
     - sign-off ``slack`` in mode ``shift``, slow and fast corners;
       ``runs/capture.rst`` shows one path of each capture class timed in
       ``shift`` at both corners on ``edge-8`` (two of them missed hold
       there) and that no clock gate's enable depends on ``scan_en``
   * - R3
     - Decimated samples computed from stale delay-line words counted as
       fill, so a window of bad samples was armed.
     - serious
     - A decimated sample is valid only when all 11 inputs were valid.
     - ``stream`` and ``resets`` (random memory contents), gate-level runs
       from random starts
   * - R4
     - Halting for an SPI memory access splices the sample stream, and a
       pending sample is taken at resume.
     - serious
     - While halted, sample sets are accepted and discarded, and resuming
       clears valid counts and armed bits unless ``PRESET`` was written.
     - ``halt``
   * - R5
     - A lane result has no overflow rule, so a clipped wave wraps to the
       wrong sign.
     - serious
     - The rounded lane result saturates to 16 bits with a sticky flag per
       voice.
     - ``clip``
   * - R6
     - Counting per frame, two eigen matrices in one frame take 920 cycles
       against the 480-cycle goal.
     - minor
     - The eigen engine counts cycles per matrix, and its overrun is a
       matrix arriving at a full queue.
     - ``dense``, ``workload``
   * - F1
     - The lane band was described as open to the east, but the keep-out
       closes it there, so every net into or out of it must cross its south
       edge.
     - minor
     - The south opening (x 784 to 1,406 um, about 2,600 vertical tracks) is
       planned for the broadcast and the lane results, about 400 nets.
     - run ``fp-2``: one gcell of global-route overflow, none at the band
   * - F2
     - The window broadcast and the coefficient reads reach lanes up to
       about 2 mm away, which an SRAM read (5.1 to 6.4 ns at the slow
       corner) cannot drive in the same cycle.
     - serious
     - Every SRAM read is registered at the pin edge, and the broadcast
       reaches each lane through its own ``in_spine`` and ``in_coef``
       registers, so the long wires run register to register.
     - lane groups' setup slack at global route (run ``fp-2``) and the
       ``slack`` check of sign-off
   * - F3
     - The regions were sized from a stale per-unit table and too small a
       growth factor; the lane band holds only about 80% of the lanes'
       need.
     - serious
     - The regions are sized from the frozen per-unit table
       (``scripts/count_units.sh``), and the lanes and the smoothing unit
       spill into the middle, which has twice the room it needs.
     - run ``fp-2``: placement legal, one gcell of overflow
   * - F4
     - The 70 um delay-line channels cannot carry a pair's nets out of
       their only mouth.
     - serious
     - Channels widened to 100 um.
     - run ``fp-1`` (overflow at both mouths) against ``fp-2`` (none)
   * - F5
     - No signal layer can cross a macro vertically, so the south and north
       pad nets cannot pass over SM0, SM1 or CF0.
     - minor
     - The pad nets enter through the gap between SM0 and SM1, the gap
       between CF0 and the keep-out, or the ring gap; the Metal5 straps over
       the stores other than CF repeat every 30.24 um per net instead of
       15.12 um.
     - global-route overflow (run ``fp-2``)
   * - F6
     - The smoothing loop runs along a 784 um pin edge, and logic spilled
       far from the band would break its one-cycle timing.
     - serious
     - Each store keeps its own loop along its own pin edge, and the
       loop's slack is read at every stage.
     - ``u_smoothing`` setup slack at global route (run ``fp-2``) and the
       ``slack`` check of sign-off
   * - F7
     - The core ring (10 um) is narrower than the ring gap allows, while
       the supply EM of the pad entries is expected to bind first.
     - minor
     - The rings are widened to 14 um each, 5 um apart, and the own supply check
       reports the worst ring and pad-entry segments.
     - ``scripts/check_power.py`` on the routed database
   * - F8
     - The floorplan gave no SRAM timing, no data-flow account and no
       trunk, and mixed figures of older runs.
     - cosmetic
     - :doc:`floorplan` states the SRAM clock-to-output, the actual flow of
       data and the figures of the frozen RTL, and refers to
       :doc:`clock_tree` for the trunk.
     - reading of :doc:`floorplan`
