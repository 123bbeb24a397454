Sign-off run on layout r08
==========================

The sign-off command ran on the routed layout of run r08 (``signoff run signoff/ncd.toml -j 4`` with the layout and netlist of r08 through ``-D layout`` and ``-D synth``).
It was stopped after 70 minutes, once the layout of run r09 was ready, so the checks drc, routing, macros, gatesim, mutants, clocks, constrained, exceptions, goals and record did not finish on r08 and give no result here.
The run's RTL was that of commit bfc302b's parent line at 22:48 UTC, the RTL that r08 was built from.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, equiv, bench, coverage, crossings, lvs, grid, rtl, power, parasitics, corners
     - pass
   * - slack
     - fail: setup in func at SS, -92 ps over 801 of 63,396 endpoints (-18.9 ns in all); every hold, recovery, removal and pulse-width item passes
   * - electrical
     - fail: 61 pins over the 70 ps transition limit at SS (worst 149 ps on the reset bypass select), 9 at TT, 8 at FF
   * - ir
     - fail: 5.91% worst drop on VDD (41.4 mV of 0.70 V), 0.26% on average
   * - drc, routing, macros, gatesim, mutants, clocks, constrained, exceptions
     - not finished

From the reports::

   FAIL  slack        44 of 45 items passed
           fail setup/func/SS: -0.092299 ns (at least 0), scan_in[63] to u_ring_node.u_request_fifo.mem[14][7]$_DFFE_PP_/SI; 801 of 63396 endpoints miss, by 18.93 ns in all
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 61 pins over; worst u_ring_reset.u_bypass/A2 0.1487 ns (at most 0.07), _168456_/A3 0.1485 ns (at most 0.07)
   Worstcase IR drop: 4.14e-02 V
   Percentage drop  : 5.91 %

The worst setup path here runs from ``scan_in[63]`` into a ring-domain scan input: the constraints of the final commit give ports 69 to 71 to the ring chains, while r08 was stitched with ports 61 to 63 on them, so this path is an artefact of judging r08 with later constraints.
The other setup misses are the arithmetic and macro-skew paths of the run records.
The transition misses sit on nets that the flow did not repair: the inverted test-mode select of the three reset bypass cells, shared across the die after synthesis merged the three inverters, and a few long data nets.
The IR drop is the grid's own, fed over every M9 strap, since no bump sources are given to the check yet.
Only one point misses: the supply pin of the PCM FIFO's register file macro at the east edge (0.659 V at x 506.3, y 106.9 um); the next worst points, the row ends beside it, are at 0.684 V (2.2%).
Why that pin alone drops 41 mV is not yet known; the join between the macro's supply pins and the M5 straps of the macro grid over it is the first thing to check.
