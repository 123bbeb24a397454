Release 1.3 candidate: run r94
==============================

Run r94 is ``make signoff THREADS=8 SIGNOFF_JOBS=12`` in a clean checkout of commit 2742169 with an empty build folder, beside a CI run: synthesis with clock gates, every layout stage to GDS, the equivalence check of the routed netlist, and the whole sign-off command with ``--record`` (``signoff/pending`` lists the area goal) beside the project's own checks.
It took 70 min (4,216 s) on one machine of 15 cores.
Its layout equals r82 and r91 at every stage.

.. code-block:: text

   SIGNOFF FAIL ncd (not signed off): 25 passed; failed: gatesim, electrical; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail synth/test=ring_reset,seed=6: BENCH FAIL: watchdog, after: ERROR at 2000000.000 ns: watchdog expired in test ring_reset
   fail final/test=ring_reset,seed=6: BENCH FAIL: watchdog (the same)
   fail slew/func/SS: 8 pins over; worst u_ring_reset.u_bypass/B2 0.07218 ns (at most 0.07)
   fail slew/shift/SS: 8 pins over (the same pins)

The routed netlist was proved equivalent to the RTL (exit 0), and every own check passed: four-state reset, floorplan, clock trunks, SLVT share 1.76% and the scan shift of all 72 chains.
The sign-off rtl and equiv checks passed, with 64 random runs of 20,000 cycles against the RTL.
Every other gate-level test passed on both netlists, and the RTL bench passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - r63 (release 1.2)
     - r94
     - Target
   * - Placed cells after the tree and repairs
     - 207,642
     - 167,124
     - at most 170,000, met
   * - Cell area, um2
     - 28,546
     - 25,540
     - at most 25,000, missed by 2.2%
   * - Workload power, mW (macros 367.5)
     - 426.9
     - 418.5
     - at most 421.0, met
   * - Setup WNS func SS / TT / FF, ps
     - +18.8 / +121.0 / +173.5
     - +21.3 / +121.0 / +174.7
     - 
   * - Hold WNS SS / TT / FF, ps
     - +21.9 / +10.4 / +3.6
     - +26.9 / +15.3 / +7.9
     - 
   * - Clock-pin slew, port skew, skew
     - 27.3 ps, 17.3 ps, 119 ps
     - 28.2 ps, 17.6 ps, 128 ps
     - 
   * - Static drop, wire length
     - 2.61%, 1.745 m
     - 2.67%, 1.803 m
     - 
   * - Synthesized cells
     - 105,751
     - 101,394
     - 

Causes, not yet shown by a rerun:

* The eight transition misses sit on nets behind ``test_mode``, which the flow holds at 0 by case analysis, so its timer gives them no transition; the unbuffering after global routing took their buffers off (no slack, so taken as spare) and the transition repair did not see them. Commit 346ec69 lifts the case analysis for that repair, as the tree stage already does.
* The ring-reset test hangs on both gate-level netlists with clock gates from synthesis, while the RTL passes it and the sign-off proofs of the netlists against the RTL pass with ``scan_en`` and ``test_mode`` at 0. The failing gate was not found. The test resets the ring domain inside a configuration write, and of the gated registers only the ring node's (its response FIFO words and its address register, which loads ``ring_in_data`` directly) take part in that; commit 701db6f leaves the ring node's enables ungated, which synthesizes 365 gates over 2,100 bits and about 2,800 more cells, and costs an estimated 1.6 mW of the FIFO's clocking. This is a guess at the cause, not a finding.

A clean run of commit 346ec69, which holds both changes, was started and stopped within a minute, because the time for the work ran out; it has no result, and neither change has been through a layout or sign-off run.
