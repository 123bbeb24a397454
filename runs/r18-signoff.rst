Sign-off run on layout r18
==========================

Layout r18 is the frozen RTL of commit e3980c1 laid out by the flow of commit 156eb4c (8 threads), with the routed-timing ECO.
The sign-off command ran on it whole, from a clean checkout of commit 156eb4c, from 08:54 UTC for 76 minutes on 12 cores::

   signoff run signoff/ncd.toml -j 12 --record -D layout=<r18 results> -D synth=<r18 synthesis>

Its verdict was ``SIGNOFF PASS ncd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``.
The record check wrote the run's figures to ``runs/signoff.csv`` and compared nothing, as a recording run does.
The pending list then held one row of the project's own (clock trunks, with a figure of 142 nets from the report before its correction in commit 9392983), which the command does not judge.

From the report, by check:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on r18
   * - slack
     - 45 of 45: setup +26.0 ps (func, SS), hold +6.3 ps (FF), recovery +149 ps and removal +22.6 ps, shift mode at SS, TT and FF
   * - electrical
     - 0 pins over a limit at any corner; worst transition 67.6 ps at SS (limit 70)
   * - ir
     - VDD 2.69% (18.8 mV) and VSS 2.55% (17.8 mV), both at macro clock buffers near the die's centre
   * - clocks
     - 30,553 clock pins on the tree; worst clock pin slew 28 ps at TT (limit 45); port registers within 21 ps of the mean arrival (window 34.5 ps)
   * - drc
     - the deck's 258 rules on 364 of 1,820 windows: no judged violation; GDS equal to the database
   * - routing
     - 0 opens in 235,219 signal nets, 0 shorts, 0 violations, nothing above M7 (signals) or M9 (supplies)
   * - mutants
     - 27 of 30 (90%) and 18 of 20 in control logic (90%)
   * - coverage
     - lines 98.9%, branches 96.9%
   * - bench
     - 12 runs pass; 53,632 MACs per 1,000 cycles in the lowest 50,000-cycle window
   * - lock, size, design, structure, placement, crossings, equiv, gatesim, grid, rtl, power, lvs, parasitics, corners, macros, exceptions, constrained, sdc, goals
     - pass
   * - frozen, antenna, rebuilt, levels, faults, record
     - not applicable (nothing frozen, no antenna rules in the kit, no rebuilt view or hardened level, no project fault listed, record written)

The routing check's figures are the command's own extraction and rule run; the layout flow's router had also reported 0 violations.
The project's own scripts on r18: the routed netlist is equivalent to the RTL, all 72 scan chains shift exactly, the floorplan check passes, the SLVT share is 1.22%, and the clock trunk report fails on 84 of 980 trunk nets (counted by the corrected report of commit 9392983).
The layout that followed, r23, moves close clock tree cells apart for the trunk report and is recorded in ``r23-signoff.rst``.
