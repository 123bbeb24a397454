Sign-off run on layout r23
==========================

Layout r23 is the frozen RTL of commit e3980c1 laid out by the flow of commit 5a836df (8 threads), with the routed-timing ECO.
The sign-off command ran on it whole, from a clean checkout of commit 5a836df, from 10:17 UTC for 77 minutes on 14 cores::

   signoff run signoff/ncd.toml -j 14 --record -D layout=<r23 results> -D synth=<r23 synthesis>

Its verdict was ``SIGNOFF PASS ncd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``.
``runs/signoff.csv`` holds the 16 figures that this run recorded (written by the command's ``--record``, not by hand); later runs are compared with it within 2%.
The pending list of 5a836df held one row, the project's own clock trunk row, which the command does not judge.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on r23
   * - slack
     - 45 of 45. Setup: +20.6 ps at SS, +122 ps at TT, +174 ps at FF (func); shift +1,069 ps at SS. Hold: +24.6 ps at SS, +13.3 ps at TT, +6.4 ps at FF, the same in shift
   * - electrical
     - 0 pins over a limit at any corner in either mode; worst transition 64.6 ps at SS (limit 70), worst load 4.3 fF
   * - ir
     - VDD 2.68% (18.8 mV) at a macro clock buffer (474.5, 213.0); VSS 2.48% (17.4 mV) at another (378.0, 257.6)
   * - clocks
     - worst clock pin slew 27.9 ps at TT (limit 45); core_clk port registers within 18.3 ps of the mean arrival of 330 ps at SS (window 34.5 ps); skew 35 ps
   * - drc
     - the deck's 258 rules on 364 of the die's 1,820 windows, none judged broken (209,739 markers in the 17 rules that stock blocks break too, which the command does not judge); GDS equal to the database
   * - routing
     - 0 opens in 235,977 signal nets, 0 shorts, 0 violations, nothing above M7 (signals) or M9 (supplies)
   * - power
     - 428 mW in the workload run, of which 368 mW is the macros' specified power
   * - mutants
     - 27 of 30 (90%, at least 85%) and 18 of 20 in control logic (90%, at least 70%)
   * - coverage
     - lines 98.9% (1,497 of 1,514), branches 96.9% (665 of 686)
   * - bench
     - 12 runs pass; 53,632 MACs per 1,000 core cycles in the lowest 50,000-cycle window (goal at least 48,000)
   * - lock, size, design, structure, placement, crossings, equiv, gatesim, grid, rtl, lvs, parasitics, corners, macros, exceptions, constrained, sdc, goals
     - pass
   * - frozen, antenna, rebuilt, levels, faults, record
     - not applicable: nothing is frozen, the kit has no antenna rules, no view is rebuilt, no level is a hardened block, the project lists no fault of its own, and a recording run compares nothing

Weaknesses that the run shows or leaves
---------------------------------------

* The deck ran on a fifth of the die's windows, as the command draws them; ``--seed`` would draw others, and no other draw was run.
* The macros are black boxes in drc and lvs (their LEF pins), and their timing views are typical only, so paths through them are estimates.
* Five mutants survive, within the bars. None has a better test yet; by reading the RTL, not by proof:

  - 16, ``valid_7[3]`` stuck at 1 in the enable of lane group 3's clock gate (``rtl/ncd_mac_array.sv``): the gate then never closes, which changes power and not the ports; the testbench sees only the ports.
  - 25, bit 0 of ``pcm_total`` stuck at 0 in ``pcm_total >= 3'd4`` (``rtl/ncd_post.sv``): the sum is 3 bits wide, so the comparison reads bit 2 alone, and the mutant looks equivalent.
  - 28, bit 10 of the reset value of ``vectors_done`` stuck at 0 (``rtl/ncd_sequencer.sv``): that value is all zeros, so the mutant looks equivalent.
  - 95, ``!pcm_rst_n`` stuck at 0 on the ``test_mode`` side of the PCM FIFO's flush request (``rtl/ncd_pcm_fifo.sv``): no testbench run drives ``test_mode`` to 1.
  - 102, ``!stage_init[3]`` stuck at 0 where the sequencer loads its padding count (``rtl/ncd_sequencer.sv``): not yet explained.

The project's own scripts on r23: the routed netlist is equivalent to the RTL (``make equiv``), all 72 chains shift exactly (``scripts/scan_shift.py``), the floorplan check passes (72 chains, longest 440), the SLVT share is 1.22%, and the clock trunk report fails on 1 of 1,063 trunk nets (``r19-r23-clock-trunks.rst``).
