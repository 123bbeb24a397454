Release 1.3: run r99
====================

Release 1.3 is commit db0838b (area and power recovery). It is not signed off: its verdict is ``SIGNOFF OPEN``, with the cell area goal and the gate-level ring-reset runs on the pending list. Release 1.2 (commit 7d0eb33, run r63) stays the signed-off release.
Against release 1.2, release 1.3 brings clock gates from synthesis, unbuffering after global routing that keeps the buffers of wide nets, the core reset register clocked from the tree, a GDS with the kit's layers only, Liberty models whose reset checks are never optimistic, and the bus census (``r66-r93-area-power.rst``, ``r96-r98-candidate-fixes.rst``).

Run r99 is ``make signoff THREADS=8 SIGNOFF_JOBS=10`` in a clean checkout of commit db0838b with an empty build folder, beside a CI run of the same commit (``.ci/run`` with an empty home folder, passed in 1,797 s): synthesis with clock gates, every layout stage to GDS, the equivalence check of the routed netlist, and the whole sign-off command with ``--record`` (``signoff/pending`` is not empty) beside the project's own checks.
It took 89 min (5,357 s) on one machine of 15 cores, about 7 of them to GDS; the gate-level runs that hang until their 2 ms watchdog take about an hour of it.
Its layout equals X1's at every stage from the tree on (``r96-r98-candidate-fixes.rst``).

.. code-block:: text

   SIGNOFF OPEN ncd (not signed off): 26 passed; open: gatesim, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  gatesim  22 of 24 items passed
         fail synth/test=ring_reset,seed=6: fails from seed1, seed2, seed3, ones: BENCH FAIL: watchdog
         fail final/test=ring_reset,seed=6: (the same)
   OPEN  goals    3 of 4 items passed
         fail cell_area_um2: 25728 (at most 25000)
   PASS  slack 45 of 45, clocks 22 of 22, electrical 13 of 13, ir 2 of 2, power 5 of 5, drc 3 of 3, lvs 7 of 7, routing 6 of 6,
         rtl 7 of 7, equiv 6 of 6, bench 17 of 17, mutants 2 of 2, coverage 3 of 3, and every other check

Both open items are in ``signoff/pending`` with their reasons: the two gate-level items with a ``tool:`` reason (the simulator of that check never starts the bench's reset-release process on these netlists, ``r96-r98-candidate-fixes.rst``), in whose place ``make ring-reset-gates`` passed on both netlists from two random starts each; and the cell area goal, missed by 2.9%.
The record check was not applicable because the run wrote its 16 figures to ``runs/signoff.csv``.

The routed netlist was proved equivalent to the RTL (``make equiv``: ``EQUIVALENT``, exit 0, with ``scan_en`` and ``test_mode`` at 0 and the 41 macros compared at their pins).
Every own check passed: four-state reset, floorplan, clock trunks (1,701 trunk nets, 28,833 um of trunk wire, 100.00% on M6 and M7), SLVT share 1.73%, the scan shift of all 72 chains, and the ring-reset test on both netlists in the project's simulator.
After the run, ``make handoff`` built the 11 views and read each back (the GDS with 48 layers, each named in the kit's layer table), and ``make model-check`` passed at SS and FF, with the reset pins' raised checks within +0.08 to +0.22 ps of the flat reset bound.
``make timing-summary`` and ``make bus-census`` were not run on r99.

.. list-table::
   :header-rows: 1

   * - Figure
     - r63 (release 1.2)
     - r94 (first candidate)
     - r99 (release 1.3)
     - Target
   * - Placed cells after the tree and repairs (taps and fill apart)
     - 207,642
     - 167,124
     - 169,279
     - at most 170,000, met
   * - Cell area, um2
     - 28,546
     - 25,540
     - 25,728
     - at most 25,000, missed by 2.9%
   * - Workload power, mW (macros 367.5)
     - 426.9
     - 418.5
     - 418.7
     - at most 421.0, met
   * - Setup WNS func SS / TT / FF, ps (shift at SS)
     - +18.8 / +121.0 / +173.5 (+1,090)
     - +21.3 / +121.0 / +174.7
     - +21.2 / +125.4 / +174.4 (+900)
     - at least 0
   * - Hold WNS SS / TT / FF, ps
     - +21.9 / +10.4 / +3.6
     - +26.9 / +15.3 / +7.9
     - +26.7 / +15.4 / +7.7
     - at least 0
   * - Worst data transition at SS, ps
     - 64.3
     - 72.2 (eight pins over)
     - 69.65
     - at most 70
   * - Clock-pin slew, ``core_clk`` port skew at SS, skew
     - 27.3 ps, 17.3 ps, 119 ps
     - 28.2 ps, 17.6 ps, 128 ps
     - 27.9 ps, 20.0 ps (window 34.45), 270 ps
     - 45 ps, window
   * - Static drop VDD / VSS
     - 2.61% / 2.49%
     - 2.67%
     - 2.99% / 2.54%
     - at most 3%
   * - Wire length, m
     - 1.745
     - 1.803
     - 1.809
     - 
   * - Synthesized cells
     - 105,751
     - 101,394
     - 101,394
     - 

Notes on the figures:

* The worst VDD drop, 20.9 mV at ``clkbuf_macro_29`` in the east of the band, leaves 0.013 points of the 3% limit; r98, with 12,554 more cells, read 3.0096% there and failed.
* The skew figure rose from 128 to 270 ps. The core reset register is now clocked about 170 ps ahead of the leaves on purpose (``flow/post_cts.tcl``), which likely accounts for the rise; this was not traced. Clock-pin slew and the port-register window, which the limits bound, pass.
* The landing checks' figure of the routed database read +2.8 ps of setup and the routed ECO, on extracted wires, +20.6 ps, against +21.2 ps at sign-off; the difference between the two flow figures was not traced.
* The worst data transition, 69.65 ps at ``load_slew112299/A`` at SS, passes the 70 ps limit by 0.35 ps.
* The area goal is missed by 728 um2; scan flops take about 11,200 um2 and the rest is synthesized logic and repeaters under the 70 ps transition limit (the attempts are in ``r66-r93-area-power.rst``). Keeping the buffers of wide nets in the unbuffering cost 188 um2 over r94 and saved 12,554 cells and the drop limit over r98.
* The placed cells are about twice the plan's 80,000. The remaining repeaters are mostly transition buffers on the macro write buses, the weight bus and the MAC array (census below).

Cells by stage and kind (``make census`` on r99):

.. code-block:: text

   stage              synthesis  setup_buffer  setup_logic  transition   hold  clock  port    total
   2_1_floorplan         101402           188            0           0      0      0     0   101590
   3_3_place_gp           99320         83469            0           0      0      0   137   182926
   3_4_place_resized      99252         83469            0        8947      0      0   137   191805
   4_1_cts                95624         78741         6037        9926   3057   2846    90   196321
   5_1_grt                94522         14670        10437       39822   6409   2846    90   168796
   6_final                94522         14670        10437       39978   6736   2846    90   169279

Added cells of the final layout by place: macro address and write data 17,813, MAC array 13,537, control 9,465, weight bus 9,252, post-processing 7,693, scan paths 4,902, codebook and state 4,786, scan enable 3,119, clock tree 2,846, activation broadcast 1,122, others 222.
