Release 1.0: run r31
====================

Release 1.0 is commit f5a52ed.
Run r31 is ``make signoff THREADS=8 SIGNOFF_JOBS=12`` in a clean checkout of that commit with an empty build folder: synthesis, every layout stage to GDS, the equivalence check of the routed netlist, and then the sign-off command with the release bars side by side with the project's own checks.
Its final netlist is the same file as those of r27 and r30 (same checksum), which ran the same flow.

The sign-off command ran whole with the release bars (``signoff run signoff/ncd.toml -j 12 --release``) and passed:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 351 s
   PASS  mutants      2 of 2 items passed, 690 s
   PASS  gatesim      24 of 24 items passed, 1047 s
   PASS  slack        45 of 45 items passed, 2400 s
   PASS  ir           2 of 2 items passed, 2481 s
   PASS  drc          3 of 3 items passed, 3433 s
   PASS  routing      6 of 6 items passed, 3460 s
   PASS  clocks       22 of 22 items passed, 3632 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_macs_per_kcycle=53632 bench_decode_start_ns=47320 synth_cells=1.0575e+05 die_area_um2=1.7486e+05
     core_area_um2=1.7302e+05 cell_area_um2=28691 wire_length_um=1.7494e+06 power_mw=426.93 period_ns=0.689
     setup_slack_ns=0.023939 hold_slack_ns=0.007452 timed_endpoints=1.3981e+05 exceptions=10 excepted_endpoints=26924
   SIGNOFF PASS ncd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable because the clean checkout stood outside the project's folder, where the lock lies; ``signoff run --only lock`` in the working checkout at the same limits file passes (``PASS  lock  2 of 2 items passed``).
Paths through the macros and the macro power are estimates, because the macros' timing views are typical only and their power is the specified figure.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r23 (last record)
     - r31
   * - Setup WNS, func, SS / TT / FF (ps)
     - +20.6 / +122 / +174
     - +23.9 / +127.9 / +178.4 (shift +1,040 at SS)
   * - Hold WNS, SS / TT / FF (ps)
     - +24.6 / +13.3 / +6.4
     - +25.8 / +13.7 / +7.5
   * - Placed cells after tree and repairs (taps and fill apart)
     - 222,309
     - 210,133
   * - Hold repair cells
     - 21,378
     - 6,017
   * - Global-route overflow (gcell edges over adjusted capacity)
     - 16
     - 18
   * - Clock trunk nets below M6
     - 1 of 1,063
     - 0 of 1,064
   * - Standard-cell power of the workload run, TT (mW)
     - 60.6
     - 59.4
   * - Total power with the macros' specified power (mW)
     - 428.1
     - 426.9
   * - Static IR drop VDD / VSS
     - 2.68% / 2.48%
     - 2.62% / 2.51%
   * - Cell area (um2)
     - 30,068
     - 28,691
   * - Wire length (um)
     - 1,762,980
     - 1,749,409

Standard-cell power is the sign-off power check's sum over the standard cells (internal, switching and leakage) with the activity of the testbench's workload run; it fell by 1.9% with the 12,000 fewer cells, most of them hold buffers on the scan paths, which toggle only in shift.

The record
----------

The release bars compare the main figures with ``runs/signoff.csv`` to within 2%, and the command refuses ``--record`` and ``--release`` in one run.
The routed layout of r27 has 4.6% less cell area than r23's, so the placement, routing, size and goals checks were run with ``--record`` on r30 (the same layout) to renew the cell area and wire length in the record (commit f5a52ed); that partial run's goals check failed only because a run without the bench measures no throughput.
Power and slack moved by less than 2% and keep r23's recorded values.

Own checks
----------

The equivalence check and the own checks of ``make signoff`` on r31 printed:

.. code-block:: text

   equiv: .../6_final.v is equal to the rtl
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, test_mode=0
   reset_x: PASS, control outputs known in 2903 core, 400 ring and 1000 pcm cycles after reset
   72 scan chains, longest 440
   floorplan check: PASS
   1064 trunk nets, 1866 leaf nets; trunk wire 29026.1 um, 100.00% on M6 and M7
   CLOCK TRUNKS PASS
   instances 210174: SLVT 2689, LVT 207444, RVT 0, macros and others 41; SLVT share 1.28%
   VT SHARE PASS
   SCAN SHIFT PASS

``make handoff`` on r31 built the eleven views (``ncd.gds``, ``ncd.lef``, ``ncd.v``, ``ncd_logic.v``, ``ncd_SS.lib``, ``ncd_FF.lib``, ``ncd_SS.spef``, ``ncd_TT.spef``, ``ncd_FF.spef``, ``ncd_func.sdc``, ``ncd_shift.sdc``) and read each back (in 5 minutes on two jobs of one thread, beside the sign-off command):

.. code-block:: text

   read/gds.log: ncd.gds opens with top cell ncd, 514.480 x 341.820 um, 18 checked layers drawn (M1 to V8), 49 layers in all, 153 cells
   read/netlist.log: ncd.v linked to the cell and macro abstracts, 512999 instances (302825 fill, tap or decap), VDD and VSS on each
   read/lef_lib.log: ncd.lef with ncd_SS.lib and ncd_FF.lib linked as u_ncd in ncd_wrapper, 511.56 x 341.82 um, 328 signal pins on the edges (M4 84 M5 108 M6 60 M7 76), VDD and VSS on M8 and M9
   read/liberty_SS.log: ncd_SS.lib, 328 pins with capacitance, clocks core_clk pcm_clk ring_clk, 153 inputs with setup (150 with hold), 163 outputs with clock arcs, 9 listed as untimed
   read/liberty_FF.log: ncd_FF.lib, 328 pins with capacitance, clocks core_clk pcm_clk ring_clk, 153 inputs with setup (150 with hold), 163 outputs with clock arcs, 9 listed as untimed
   read/sdc_func.log: ncd_func.sdc on ncd_logic.v, 3 clocks, no unmatched object
   read/sdc_shift.log: ncd_shift.sdc on ncd_logic.v, 3 clocks, no unmatched object
   read/spef_SS.log: ncd_SS.spef on ncd_logic.v, 0 unannotated drivers with loads (1779 drivers without loads have no wire)
   read/spef_TT.log: ncd_TT.spef on ncd_logic.v, 0 unannotated drivers with loads (1779 drivers without loads have no wire)
   read/spef_FF.log: ncd_FF.spef on ncd_logic.v, 0 unannotated drivers with loads (1779 drivers without loads have no wire)
   handoff: 11 views in .../build/handoff, each read back

Surviving mutants
-----------------

The mutant check of the testbench at this commit catches 27 of 30 mutants in all and 20 of 20 in control logic, with one proved equivalent in each count.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Fate
   * - 95
     - ``!pcm_rst_n`` on the test-mode side of the PCM FIFO flush
     - killed: the PCM reset run now resets the PCM side with ``test_mode`` at 1 in mid-packet and requires the output word cleared
   * - 102
     - ``!stage_init[3]`` in the sequencer's left-padding load
     - killed: the deep run now bounds one frame's decode time by the dispatch schedule (the mutant takes 9,863 cycles against a limit of 6,128; the design 2,149)
   * - 25
     - bit 0 of ``pcm_total`` stuck at 0 in ``pcm_total >= 4``
     - proved equivalent on ``ncd_post``: ``python3 scripts/mutant_proof.py 25`` proves 8,337 of 8,337 points; with bit 2 stuck instead, 48 points stay unproven and the script fails
   * - 28
     - bit 10 of the reset value of ``vectors_done``
     - argued, not proved: the bit is set only if layer 13 writes 1,024 vectors or more in a frame, which the layer-table rules of the interface specification (rates at most 1,023) forbid, and the table cannot change while decoding runs
   * - 16
     - clock-gate enable ``valid_7[3]`` stuck at 1 in the MAC array
     - argued, not proved: group 3's lane registers then load on idle cycles, but every issue window reloads the accumulators before its drain and ends with a full drain, and post-processing samples the drain only while it is valid; a property check of the MAC array against its mutant ended undecided after 2,400 s, so this is no pass

Run time
--------

``make signoff`` took 1 h 12 min wall time from the empty build folder: synthesis 36 s, the layout flow to GDS about 9.5 minutes on 8 threads, the equivalence check 1 minute, and the sign-off command about 61 minutes on 12 cores, with the own checks (about 40 minutes, the scan shift simulation most of it) beside it.
The largest memory of one process was 25.9 GB.
