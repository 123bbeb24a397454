Release 1.2: run r63
====================

Release 1.2 is commit 7d0eb33.
It holds release 1.1's flow with the congestion relief rounds after the last global route (``r42-r63-overflow.rst``), two post-processing assertions on the order of descriptors and drains, and the landing check on global-route overflow.
The RTL is that of e3980c1 with assertions only, and synthesis gives the same netlist as before.

r63 is ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_BARS=--record`` in a clean checkout of 7d0eb33 with an empty build folder, on 15 cores, beside a CI run of the same commit.
Its final DEF is byte for byte that of the trial build r60, from which the hand-off views, the Liberty comparison and the layout picture were checked again.
The global-route stage ended with no gcell edge over its adjusted capacity after 8 relief rounds, and detailed routing with no violation.
The routed netlist proved equivalent to the RTL (equivalence check, exit 0), and every own check passed: four-state reset, floorplan, clock trunks (1,304 nets, 30,001 um, 100.00% on M6 and M7), SLVT share 1.41% and the scan shift of all 72 chains.
The sign-off command ran whole with ``--record``, which wrote the figures to ``runs/signoff.csv``, and passed:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 99 s
   PASS  grid         7 of 7 items passed, 782 s
   PASS  power        5 of 5 items passed, 1208 s
   PASS  mutants      2 of 2 items passed, 1295 s
   PASS  lvs          7 of 7 items passed, 1346 s
   PASS  ir           2 of 2 items passed, 1858 s
   PASS  clocks       22 of 22 items passed, 2042 s
   PASS  drc          3 of 3 items passed, 2241 s
   PASS  routing      6 of 6 items passed, 2704 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ncd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass hold/func/FF: 0.003583 ns (at least 0), scan_in[1] to u_codebook.macro_byte[2][0]$_DFF_P_/SI
   pass setup/func/SS: 0.018764 ns (at least 0), u_post.gen_requant[3].u_requant.mult_low_q[14]$_DFF_P_/QN to u_post.gen_requant[3].u_requant.partial_low[3][12]$_DFF_P_/D

The whole run took 52 min, about 6 of them to GDS.
``make handoff`` read back all 11 views, and ``make model-check`` passed at SS and FF: the models' clock-to-output arcs read 0.45 to 6.59 ps pessimistic, and their input checks 0.52 ps optimistic to 0.70 ps pessimistic.
Paths through the macros and the macro power are estimates, because the macros' timing views are typical only and their power is the specified figure.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r41 (release 1.1)
     - r63 (release 1.2)
   * - Setup WNS, func, SS / TT / FF (ps)
     - +17.9 / +121.2 / +175.3 (shift +1,091 at SS)
     - +18.8 / +121.0 / +173.5 (shift +1,090 at SS)
   * - Hold WNS, SS / TT / FF (ps)
     - +23.2 / +11.9 / +6.3
     - +21.9 / +10.4 / +3.6
   * - Clock-pin slew, clock skew (ps)
     - 27.1, 120.0
     - 27.3, 119.1
   * - ``core_clk`` port registers from their mean arrival, SS (ps)
     - 17.3
     - 17.3
   * - Global-route overflow (gcell edges over adjusted capacity)
     - 17
     - 0
   * - Placed cells after tree and repairs (taps and fill apart), hold cells
     - 207,642, 5,332
     - 207,642, 5,332
   * - Clock trunk nets below M6
     - 0 of 1,304
     - 0 of 1,304
   * - Standard-cell power of the workload run, TT (mW)
     - 59.4 (426.9 in all)
     - 59.4 (426.9 in all, 367.5 of it the macros')
   * - Static drop, VDD / VSS
     - 2.61% / 2.49%
     - 2.61% / 2.49%
   * - Worst data transition, SS (ps)
     - 62.6
     - 64.3
   * - Cell area, wire length
     - 28,546 um2, 1.7448 m
     - 28,546 um2, 1.7451 m
   * - Mutants caught, all / control
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20 (survivors 16, 25 and 28)

Hold at FF fell by 2.7 ps, on a scan input path into a codebook register, and stays above zero.

Traced after the release, with sign-off's parasitics of r41 and r63 in the static timer and the port budget taken from the same reference register as sign-off's report (the timer then gives sign-off's +6.29 and +3.58 ps exactly):

.. list-table::
   :header-rows: 1

   * - Term (ps)
     - r41
     - r63
   * - Early clock arrival of the port's reference register (input delay)
     - 198.50
     - 197.31
   * - Port to the register's scan input
     - 63.92
     - 63.90
   * - Clock arrival at the register
     - 242.46
     - 243.95
   * - Slack
     - 6.29
     - 3.58

The data path is unchanged, and no cell of the path, of its clock branch or of its clock gate moved: the netlist is the same, and the relief moved 288 cells, the nearest about 30 um away.
Of the loss, 1.5 ps is the capture clock. The M6 trunk net between the codebook gate's second and third tree buffers kept its length (64 um) but was detailed-routed on another track, beside a scan net for 17 um, and its capacitance in sign-off's extraction rose from 8.37 to 9.84 fF (coupling 2.70 to 4.18 fF); its global-route guides are the same in both runs, and 18,064 nets got other pin access points in detailed routing.
The other 1.2 ps is the port budget: it refers to the register whose clock arrival is nearest the mean, the mean moved by 0.17 ps, and the nearest register changed to one whose early arrival is 1.2 ps sooner (38 registers lie within 0.01 ps of the mean at FF).
Not checked: whether detailed routing of the same input gives the same tracks again, and the other corners.
