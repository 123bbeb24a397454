Release 1.1: runs r39 to r41
===========================

Release 1.1 is commit 47ca151.
It holds the flow of r36 (``r32-r38-westmost-channel.rst``), in which each staging word's gated clock passes five small buffers ahead of its flops, the rule that keeps clock tree cells and clock gates off the M6 supply straps, and the rule that no scan chain begins or ends on a staging register.
The RTL is that of e3980c1, with assertions that wait for the first reset of their clock domain, and synthesis gives the same netlist as before.

r39
---

r39 was ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_BARS=--record`` in a clean checkout of c948013, the flow of r36.
The own clock trunk check failed on one net of 1,304:

.. code-block:: text

   FAIL clknet_leaf_254_core_clk: 96.13% of 12.9 um on M6 and M7, 0.500 um below
   CLOCK TRUNKS FAIL: 1 nets

The net feeds four clock gates of the register file, and one of them stood with its clock pin under a VSS strap on M6 (y 147.56 to 148.10 um).
The router cannot leave the pin on M6 there, so it climbed on M5 for 0.5 um to the first free M6 track beyond the strap.
The clock spacing pass only kept tree cells 1.5 um from their drivers, and about 12% of the core lies under the M6 straps, so such a pin was a matter of chance.
The run was stopped before the sign-off command ended, with these checks passed: lock, size, design, bench, structure, placement, coverage, equiv, crossings, grid, gatesim, lvs, mutants and rtl.

The spacing pass now also moves every tree buffer and clock gate with a clock pin within 0.1 um of an M6 strap to the rows clear of it (``flow/clock_spacing.tcl``).
Legalization brought 62 of 416 such cells back to the place they had left in a first trial, so the rounds after legalization move further, and every other round to the strap's other side; in r40, none is left after the fifth round.

r40
---

r40 was the same command in a clean checkout of 1cf2f23.
Its own checks passed (floorplan, clock trunks with 1,304 nets at 100.00% on M6 and M7, SLVT share 1.40%, four-state reset) and the routed netlist proved equivalent, but it was stopped during the sign-off command, because the sign-off timing of the r37 trial (``signoff run --only timing``) had failed the port skew of the clocks check:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.087503 ns (at most 0.03445), u_registers.gen_weight_stage[21].word[4]$_DFF_P_/CLK at 0.4247, mean 0.3372; 7 of 259 port registers over

The ends of the scan chains are port registers, and the chains follow the clock leaves, so seven chains of r40 began or ended on a staging register, which is clocked 45 ps late (80 ps at SS) on purpose.
The scan reorder now puts another flop of the chain at each such end (``flow/scan_reorder.tcl``).
Checks that had passed in r40 before it was stopped: lock, size, bench, design, structure, placement, coverage, equiv, crossings and grid.

r41
---

r41 is ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_BARS=--record`` in a clean checkout of 47ca151 with an empty build folder, on 15 cores.
Its final netlist is the same file as that of the trial build of the same flow (same checksum), from which the hand-off views, the Liberty comparison and the layout picture were made.
The routed netlist proved equivalent to the RTL (equivalence check, exit 0), and every own check passed: four-state reset, floorplan, clock trunks (1,304 nets, 29,993 um, 100.00% on M6 and M7), SLVT share 1.41% and the scan shift of all 72 chains.
The sign-off command ran whole with ``--record`` (``signoff run signoff/ncd.toml -j 12 --record``), which wrote the figures to ``runs/signoff.csv``, and passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 85 s
   PASS  coverage     3 of 3 items passed, 192 s
   PASS  gatesim      24 of 24 items passed, 1015 s
   PASS  slack        45 of 45 items passed, 1108 s
   PASS  mutants      2 of 2 items passed, 1208 s
   PASS  ir           2 of 2 items passed, 1887 s
   PASS  clocks       22 of 22 items passed, 1995 s
   PASS  drc          3 of 3 items passed, 2248 s
   PASS  routing      6 of 6 items passed, 2678 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_macs_per_kcycle=53632 bench_decode_start_ns=47320 synth_cells=1.0575e+05 die_area_um2=1.7486e+05
     core_area_um2=1.7302e+05 cell_area_um2=28546 wire_length_um=1.7448e+06 power_mw=426.94 period_ns=0.689
     setup_slack_ns=0.017928 hold_slack_ns=0.006289 timed_endpoints=1.3981e+05 exceptions=10 excepted_endpoints=26924
   SIGNOFF PASS ncd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass port_skew/func/SS/core_clk: 0.017263 ns (at most 0.03445), u_codebook.macro_select[0][3]$_DFF_P_/CLK at 0.3486, mean 0.3313; 0 of 259 port registers over

The command takes ``--record`` or ``--release`` in a run, not both, so this run was not judged against the release bars; with ``signoff/pending`` empty, ``make signoff`` without the override would apply them.
The whole run took 51 min on 15 cores, about 6 of them to GDS.
Paths through the macros and the macro power are estimates, because the macros' timing views are typical only and their power is the specified figure.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r31 (release 1.0)
     - r41 (release 1.1)
   * - Setup WNS, func, SS / TT / FF (ps)
     - +23.9 / +127.9 / +178.4 (shift +1,040 at SS)
     - +17.9 / +121.2 / +175.3 (shift +1,091 at SS)
   * - Hold WNS, SS / TT / FF (ps)
     - +25.8 / +13.7 / +7.5
     - +23.2 / +11.9 / +6.3
   * - Clock-pin slew, clock skew (ps)
     - 26.8, 39.8
     - 27.1, 120.0 (the staging registers' late clock)
   * - ``core_clk`` port registers from their mean arrival, SS (ps)
     - 18.9
     - 17.3
   * - Placed cells after tree and repairs (taps and fill apart)
     - 210,133
     - 207,642
   * - Hold repair cells
     - 6,017
     - 5,332
   * - Global-route overflow (gcell edges over adjusted capacity)
     - 18
     - 17
   * - Clock trunk nets below M6
     - 0 of 1,064
     - 0 of 1,304
   * - Standard-cell power of the workload run, TT (mW)
     - 59.4
     - 59.4 (426.9 in all, 367.5 of it the macros')
   * - Static drop, VDD / VSS
     - 2.62% / 2.51%
     - 2.61% / 2.49%
   * - Cell area, wire length
     - 28,691 um2, 1.7494 m
     - 28,546 um2, 1.7448 m
   * - Mutants caught, all / control
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20 (survivors 16, 25 and 28, as before)

Setup slack at SS fell by 6 ps against r31, within the spread between layouts of the same flow (r36, r37 and r38 ended the routed ECO between +4.8 and +20.3 ps).
The overflow count is no better than r31's in this draw, although the cause in the westmost channel is removed (``r32-r38-westmost-channel.rst``), and it stays open.
