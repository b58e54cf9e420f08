Runs
====

Each run below took the full design through the flow of its day, up to the
stage named. Timing is at the slow corner (1.08 V, 125 C) with placement
parasitics, 5% derates, 260 ps setup uncertainty and ideal clocks, in the
functional mode. Hold is the worst hold slack at the same corner before the
clock tree, with no hold repair. From ``ci-2`` on it is set by the 1.0 ns
hold time of the CF1 data inputs (``A_DIN``). Overflow is the final overflow of global
placement. Area and cells count the standard cells of the database at the
stage reached (buffers and scan flops included), and utilization adds the
macros and divides by the core area, keep-out included. DRC is the count
of violations that detailed routing left.

From ``route-1`` on the columns change meaning. Timing is taken after the
clock tree and its repair, with propagated clocks, both corners loaded and
placement parasitics (global-route parasitics for ``edge-5``, ``edge-6``
and ``edge-8``, where no repair follows the tree, and for the ``fp`` runs,
before repair at global route for ``fp-1`` and ``fp-2`` and after it for
``fp-3``), and hold is the worst at the slow corner. Overflow is that of global
routing in gcells: at the end of 50 iterations, except for ``route-1``,
where it is the overflow the iterations started from.

========= ========== ============================ ========= ========= ======== ========== ======= ============= ======= ========
Run       Date       Stage reached                WNS (ns)  TNS (ns)  Hold     Overflow    DRC    Area (um2)    Util.   Cells
                                                                      (ns)
========= ========== ============================ ========= ========= ======== ========== ======= ============= ======= ========
place-1   2026-12-22 legalized, no setup repair   -1.62     -51.54    --       --          --     --            59.3%   --
place-2   2026-12-22 setup repair started         -1.556    -39.4     --       0.0999      --     1,359,987     59.2%   76,043
grid-a    2026-12-22 power grid, PDN-0179         --        --        --       --          --     --            --      --
grid-b    2026-12-22 power grid, PDN-0179         --        --        --       --          --     --            --      --
grid-c    2026-12-22 power grid, 1,045 overlaps   --        --        --       --          --     --            --      --
grid-d    2026-12-22 power grid, complete         --        --        --       --          --     --            --      --
base-1    2026-12-22 global placement             -1.58     -33.31    -0.62    0.0988      --     1,254,952     59.0%   70,266
noabc-1   2026-12-22 global placement             -2.87     -63.62    -0.62    0.0999      --     1,273,560     59.1%   73,108
ci-1      2026-12-22 global placement             -1.25     -11.27    -0.61    0.0996      --     1,267,756     58.9%   73,067
ci-1      2026-12-22 setup repair, global         -0.75     -5.51     -0.61    --          --     --            --      --
ci-1      2026-12-22 legalized                    -1.25     -11.26    -0.61    --          --     1,270,677     59.0%   73,323
iso-1     2026-12-22 global placement             -0.37     -3.22     -0.57    0.0983      --     1,358,481     57.3%   83,119
ci-2      2026-12-22 global placement             0.05      0.00      -0.56    0.1000      --     1,357,875     57.3%   82,841
ci-2      2026-12-22 setup repair, global         0.07      0.00      -0.56    --          --     --            --      --
ci-2      2026-12-22 legalized and repaired       0.04      0.00      -0.56    --          --     1,358,886     57.3%   82,964
ci-3      2026-12-22 global placement             0.04      0.00      -0.60    0.0989      --     1,357,694     57.3%   82,951
ci-4      2026-12-22 global placement             0.02      0.00      -0.59    0.0991      --     1,356,917     57.3%   82,881
ci-4      2026-12-22 setup repair, global         0.06      0.00      -0.59    --          --     --            --      --
ci-4      2026-12-22 legalized and repaired       0.05      0.00      -0.59    --          --     1,357,282     57.3%   82,907
ci-5      2026-12-22 global placement, legalized  -0.12     -0.51     -0.59    --          --     --            --      --
route-1   2026-12-23 clock tree; global route     0.06      0.00      -0.13    40,666      --     --            --      --
edge-1    2026-12-23 clock tree; global route     -1.08     -5.65     -0.05    3,264       --     --            --      --
edge-2    2026-12-23 clock tree; global route     -0.96     -5.32     -0.05    3,559       --     --            --      --
edge-3    2026-12-23 clock tree; global route     -1.41     -9.40     0.01     246         --     --            --      --
edge-4    2026-12-23 global route                 --        --        --       4,005       --     --            --      --
edge-5    2026-12-23 global route, antenna repair -3.56     -263.32   -1.15    246         --     --            --      --
edge-6    2026-12-23 GDS, whole sign-off run      -6.27     -539.39   -10.98   395         16     --            --      --
edge-7    2026-12-23 global route                 --        --        --       30,238      --     --            --      --
edge-8    2026-12-23 GDS, whole sign-off run      -5.55     -576.67   -1.90    463         26     --            --      --
fp-1      2026-12-23 global route                 -13.14    -764.72   -2.08    89          --     --            --      --
fp-2      2026-12-23 global route                 -3.84     -93.06    -2.81    1           --     --            --      --
fp-3      2026-12-23 GDS, whole sign-off run      -0.96     -11.48    -2.10    0           0      --            --      --
fp-4      2026-12-23 detailed route, final        -0.97     -12.00    -1.99    0           0      --            --      --
fp-5      2026-12-23 GDS, partial sign-off        -0.50     -4.79     -1.59    0           0      --            --      --
fp-6      2026-12-23 ECO, GDS, sign-off           -0.45     -3.85     -2.12    0           0      --            --      --
fp-6e     2026-12-24 ECO, GDS, partial sign-off   -0.45     -3.85     -2.12    0           0      --            --      --
fp-7      2026-12-24 ECO, GDS, partial sign-off   -0.90     -6.00     -3.13    0           0      --            --      --
fp-8      2026-12-24 ECO round 1, stopped         -0.90     --        -0.72    0           0      --            --      --
fp-9      2026-12-24 ECO, GDS, sign-off           -2.26     -9.22     -0.40    12          0      --            --      --
fp-9e     2026-12-24 ECO 2 rounds, GDS, sign-off  -2.26     -9.22     -0.40    12          0      --            --      --
fp-9f     2026-12-25 ECO round 3, GDS, sign-off   -2.26     -9.22     -0.40    12          0      --            --      --
fp-9g     2026-12-25 ECO round 4, GDS, sign-off   -2.26     -9.22     -0.40    12          0      --            --      --
fp-9h     2026-12-25 ECO 5 and 6, GDS, sign-off   -2.26     -9.22     -0.40    12         0       --            --      --
rel-1     2026-12-25 GDS, make signoff (1.0)      -1.229    -25.47    -0.66    0          0       --            --      --
rel-2     2026-12-25 GDS, make signoff (head)     -0.342    -1.73     -0.28    0          0       --            --      --
rel-3     2026-12-26 GDS, make signoff, PASS      -0.342    -1.73     -0.28    0          0       --            --      --
rel-5     2026-12-26 GDS, make signoff, PASS      -0.266    -1.16     -1.03    0          0       --            --      --
rel-6     2026-12-27 GDS, make signoff, PASS      -0.266    -1.16     -1.03    0          0       --            --      --
========= ========== ============================ ========= ========= ======== ========== ======= ============= ======= ========

The runs differ as follows.

========= ======================================================================
Run       What changed
========= ======================================================================
place-1   first synthesis, electrical repair only (``place-1.rst``)
place-2   same netlist with ``repair_timing`` after legalization
          (``place-2.rst``)
grid-a    Metal5 straps over the logic in the core grid (``grid.rst``)
grid-b    the same straps laid over rails of their own net
grid-c    the straps in a grid of their own, first offset
grid-d    the straps between rails, as committed
base-1    RTL with the eigen load cycle, adders in the flat design
          (``adders.rst``)
noabc-1   as ``base-1`` with the generic ABC pass skipped
ci-1      earlier RTL without the generic ABC pass, first run of
          ``make ci-flow`` and ``make place`` (``ci-flow.rst``)
iso-1     as ``base-1`` with every adder in a module of its own
ci-2      newer RTL, adders in modules of their own, first run with the
          square core
ci-3      as ``ci-2`` without routability-driven placement, not kept
ci-4      the flow as committed on the latest RTL, from an empty folder
route-1   stitched scan chains, balanced clock tree, SRAM pin diodes, macros
          stacked in the middle; overflow at the start of the iterations
          (``route-1.rst``)
edge-1    macros on the core's edges (``edge.rst``)
edge-2    as ``edge-1`` with a tie cell per tied SRAM pin and a ``test_mode``  --    
          buffer tree
edge-3    smoothing stores paired around one channel
edge-4    as ``edge-3`` with full Metal3 and Metal5 capacity in that channel
edge-5    as ``edge-3``, global-route parasitics, no repair; stopped in
          antenna repair
edge-6    SRAM clocks delayed to 0.5 ns before their registers, antennas
          repaired after detailed routing; global-route parasitics, no
          repair after the tree
edge-7    as ``edge-6`` with the smoothing channel capped at 40% for global
          placement, dropped
edge-8    as ``edge-6`` with port budgets against the clock pads and clock
          buffers split to a fanout of 8
fp-1      SM0 and SM1 on the south edge, CF pair around the lane band
          (``fp.rst``)
fp-2      as ``fp-1`` with 100 um delay-line channels and OF under the
          keep-out
fp-3      as ``fp-2`` from an empty folder, with the supply fixes, repair at
          global route and the monitor pads' constraints
fp-4      as ``fp-3`` from its global placement, with every scan flop
          stitched
fp-5      as ``fp-4`` from an empty folder; ECO trials on its routed
          database (``fp.rst``, ``power-fp-5.rst``)
fp-6      pad-connection cuts clear of pdngen's, the data mux leg balanced,
          the trunk pre-routed, ``out_clk`` forwarded in ``shift``, the ECO
          in the chain; sign-off without its decks
fp-6e     ``fp-6``'s routed database through the two-round ECO that keeps the
          trunk's special shapes; its sign-off run was stopped by the
          machine's memory limit before LVS and the decks
fp-7      VDD pad stubs and narrowed pad joins, clock gate output buffers,
          trunk drawn as plain wiring in the final stage, from an empty
          folder
fp-8      clock cells moved to their pins after the tree's legalization, the
          ECO with estimates for changed nets and clock pin buffers; stopped
          in the ECO's first reroute when its machine was stopped
fp-9      the flow of ``fp-8`` from an empty folder, the ECO's round 1
          without incremental global routing; whole sign-off of its routed
          database, timing sign-off of its final database
fp-9e     ``fp-9``'s routed database through the ECO of commit ``de9a785`` (a
          session a round, corner-scaled extraction in a session of its own,
          only changed nets routed again; two rounds), TopMetal1 plates at the
          pad joins in the final stage, ``make signoff``; the timing columns
          are ``fp-9``'s global route, which it shares
fp-9f     ``fp-9e``'s round-2 database through ECO round 3 of commit
          ``9c62e62`` (fixes that read the extracted wires:
          ``flow/stages/routed_fixes.tcl``); timing columns as ``fp-9e``
fp-9g     ``fp-9f``'s round-3 database through ECO round 4 of commit
          ``d3f93a5`` (routed load misses fixed at the driver); timing
          columns as ``fp-9e``
fp-9h     ``fp-9g``'s round-4 database through ECO rounds 5 and 6 with the
          clock tree balanced on the extracted wires (commits ``0483731``
          and ``fc99438``); timing columns as ``fp-9e``
rel-1     ``make signoff`` in a fresh clone with an empty build folder (the
          flow of commit ``f00f29a``, release 1.0), resumed after its first
          ECO round in the next session; timing columns after repair at
          global route, hold at the slow corner
rel-2     ``make signoff`` in a fresh clone with an empty build folder:
          Booth multipliers (``64bd641``) and the ECO's later fixes; timing
          columns after repair at global route; four ECO rounds, final
          database and GDS; its sign-off failed slack (fast hold -0.029 ns),
          electrical and exceptions, and drc, lvs and the own checks were
          running when the records were written
rel-3     ``make signoff`` at commit ``b1889ba`` (the ECO's clock pass and the
          scan links' exceptions fixed) on hard links of ``rel-2``'s stages
          up to detailed routing, so its columns are ``rel-2``'s; four new
          ECO rounds, final database and GDS; ``SIGNOFF PASS`` (28 passed,
          setup +0.003 ns, hold +0.044 ns), own clock check fails at the
          slow corner (+355 ps); its ``--release`` run passes
rel-4     ``make signoff`` at commit ``b744c98`` on hard links of ``rel-3``'s
          stages up to the ECO: the clock stage moved six late subtrees up
          the tree (``flow/stages/clock_reparent.tcl``), final database and
          GDS; ``SIGNOFF PASS`` (28 passed, setup +0.003 ns, hold +0.044 ns)
          and every own check passes; release 1.1
rel-5     ``make signoff`` of the datapath control mends (``e19dc5a``) from an
          empty build folder, 11 threads, to the clock stage; then at
          ``4ba5097`` (setup fix stage after the ECO's last round left -0.943
          ns) with 15 threads; timing columns after repair at global route,
          hold at the slow corner; ``SIGNOFF PASS`` (28 passed, setup
          +0.019 ns, hold +0.047 ns) and every own check passes
rel-6     ``make signoff`` from an empty build folder at ``658dcbb`` (core
          rings 14 um wide, 5 um apart, for TM2.bR), 15 threads, to the
          clock stage; then at ``a711bd3`` (setup fix stage also repairs
          load misses, after its first sign-off failed one pin at 303.1
          fF); timing columns as ``rel-5``; ``SIGNOFF PASS`` (28 passed,
          setup +0.019 ns, hold +0.056 ns) and every own check passes
========= ======================================================================

``routed.png`` shows the final database of ``rel-1`` (release 1.0) and
``routed-rel-2.png`` to ``routed-rel-6.png`` those of ``rel-2`` to
``rel-6`` (``flow/picture.tcl`` with
``PICTURE_ODB`` and ``PICTURE`` set by hand). ``placed.png`` shows
an earlier placed database. You remake it with
``make picture``, which reads ``$(BUILD)/3_place.odb`` unless
``PICTURE_ODB`` names another database.

``ci-5`` is the database that CI judges, from a clean checkout. A clean CI
run of the commit before it failed the floorplan check, because global
placement had left four cells across the keep-out's edge (the earlier
``ci-4`` happened to leave none). The global placement stage now legalizes
before it saves. ``ci-5`` is 0.14 ns worse than ``ci-4`` before repair, but it  --    
also carries the later change to the output FIFO's clock gate, so the two
effects are not separated. Timing repair (``make place``) was not rerun on
this flow.
