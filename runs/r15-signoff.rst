Sign-off run on layout r15
==========================

Layout r15 is the frozen RTL of commit e3980c1 laid out by the flow of commit 1515f47, with the routed-timing ECO of b9b3017 (8 threads).
The sign-off command ran on it whole, from a clean checkout of commit dc16529 (``signoff run signoff/ncd.toml -j 4 -D layout=... -D synth=...``), from 04:35 UTC.
The run's pending list was that of commit dc16529, which did not yet list the IR drop at the register file.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, placement, bench, coverage, crossings, grid, equiv, rtl, lvs, parasitics, corners, power, macros, gatesim, slack, exceptions, constrained, clocks, sdc, routing
     - pass
   * - slack
     - pass: setup and hold in func and shift at SS, TT and FF
   * - electrical
     - open: 8 pins over the 70 ps transition limit at SS (worst 164 ps), 7 at TT and FF
   * - ir
     - fail: VDD 3.59% (25.1 mV) at the PCM register file macro alone, limit 3%; VSS passes at 2.95%
   * - drc, mutants, goals, record
     - not finished when the session ended (drc had checked 125 of its 364 windows after two hours); no result. The mutant figures of the README (27 of 30, 18 of 20) come from a separate ``--only mutants`` run on the same testbench
   * - antenna, frozen, rebuilt
     - not applicable (the kit has no antenna rules; nothing is frozen or rebuilt)

From the reports::

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 8 pins over; worst _160263_/A1 0.1644 ns (at most 0.07), load_slew185972/A 0.1643 ns (at most 0.07)
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 3.5877 % (at most 3), 25.1 mV at u_pcm_fifo.u_data.u_macro (506.282, 106.944)
           note: static, with ideal supplies: VDD at the 210 points of power.sources; VSS at the 220 points of power.sources

Seven of the eight pins over the transition limit are the loads of one net, driven by an INVx1 (``_120779_``) into the ring reset bypass cell ``u_ring_reset.u_bypass`` and five gates, with 12.7 fF on it.
The inverter's input comes from ``test_mode``, which the flow's constraints hold at 0 by case analysis, so the flow's timer sees no transition on the net (it reads 0 ps at the driver) and its repair never sizes it; the sign-off command times that net.
An ECO on r15's routed database with the case analysis lifted for the whole routed repair (layout r16, not kept) cut the worst transition to 108 ps but left 15 pins over it at SS, and its setup repair chased test-mode paths of -736 ps and left 2 functional endpoints 18.7 ps short in the sign-off slack check.
The case analysis has to be lifted for the transition repair alone.
The eighth is a clock leaf buffer's input at 73.6 ps.
The IR drop at the register file is drawn at the macro's centre, 31 um from the nearest VDD bump column, where the other points of VDD stay under 2.62%.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r12
     - r15
   * - Setup at SS, worst
     - -86 ps on 291 endpoints
     - met
     - met
   * - Hold, worst
     - -4.6 ps on 2 endpoints
     - met
     - met
   * - Pins over the transition limit at SS
     - 30 (worst 162 ps)
     - 8 (worst 182 ps)
     - 8 (worst 164 ps)
   * - Static drop, VDD and VSS
     - 5.93% (straps fed whole)
     - not comparable: that run was stopped, and its late checks read r13's files
     - 3.59% and 2.95% (bumps staggered both ways)
