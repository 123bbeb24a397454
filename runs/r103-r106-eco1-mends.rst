Functional ECO 1 with four mends: runs r103 to r106
===================================================

Four RTL faults of release 1.4's RTL are mended as patches in ``eco/`` beside the register patch, and the ECO stage carries the whole patched RTL into release 1.3's routed database.
Run r103 is the development of the ECO stage for the larger patch on a rebuilt base (19 trials in one build folder, on 8 threads), run r104 is the release run, ``make signoff THREADS=8 SIGNOFF_JOBS=10`` in a clean checkout of commit 675c5c0 with an empty build folder, and runs r105 and r106 are the ECO stage of commits 5682be9 and 4995654, which mend faults that r104's layout shows, with part of sign-off.

Patches
-------

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Test (seen failing before the mend)
   * - A ring reset while the node gathers a multi-word read leaves the node silent or answering with other registers' words
     - ``eco/rtl_ring.patch``: the flush of the ring reset clears ``read_index``; the rest of the core side's per-request state was found cleared by the flush or reloaded by the next request
     - ``ring_reset`` run: a 23-word read cut at D = 1 to 24 cycles after its address word, then three 8-word reads (D = 2 to 4 silent, D = 6 to 13 wrong words before)
   * - A GRU of more than 64 units reads units 64 and up from the wrong hidden state
     - ``eco/rtl_gru.patch``: a hidden store of 16 words, every unit counter and index one bit wider
     - ``fresh`` run, case ``gru``: a GRU of 128 units over two frames (160 of 160 words differed)
   * - Below 64 lanes a GRU writes its vectors at wrong addresses
     - the output pointer advances by ``b_vec_words``, a GRU step takes its descriptor address at its first group only, groups step by whole group words
     - ``make bench-lanes``: cases ``lanes24`` to ``lanes64`` on builds at those ``LANES`` (155 of 160 words differed at 24)
   * - A GRU whose output ring holds one vector reads part of its new h as h(n-1)
     - the new h of such a step is written from the hidden store after its last group; the sequencer starts no step until the commit
     - case ``gru``: the ring rewritten from two vectors to one between calls (every word of the first such frame differed)

The hidden store is read through a one-hot select of the unit (128 registers), decoded a cycle ahead from the unit counter, with an assertion that holds it equal to the decode of ``read_index``, and the in-place copy has a word select of its own.
A first version read sixteen words from ``read_index`` through the copy's select, and missed setup in the ECO's layout by up to 540 ps.
At 64 lanes synthesis of the patched copy has 705 registers and 8 clock gates more than the layout's netlist, and the cones copied into the layout hold 2,019 gates.
The four tests and the mutant that writes hidden word 10 at every update (sign-off's survivor 105 with a GRU of 80 units) fail on the unmended or mutated RTL and pass on the patched RTL.

Stage
-----

Synthesis groups enabled registers under clock gates of its own and numbers them in order, so the patched netlist's gates of one name gate other registers (328 of 553 differ).
``eco/cones.py`` now pairs a gate of the layout with the patched one only where both gate the same registers, and compares a register behind an unpaired gate by its next state with the enable.
A register whose next state changed behind an unpaired gate runs from the ungated clock with a hold multiplexer (18 registers, 14 of them taken off a gate), a new register behind a gate of the layout takes a leaf of that gate's tree, and a new gate (words 8 to 15 of the hidden store) takes its clock where the nearest gate of its row does, with a root buffer and leaf buffers of about 21 loads, as the tree builder built for the gates of the start.
Without the pairing, 2,889 registers counted as changed; with it, 1,163.

The trials found, in this order:

.. list-table::
   :header-rows: 1

   * - Trial
     - Seen
     - Cause and change
   * - 1 to 3
     - new clock gates refused; a step of ``make`` that failed passed through a pipe
     - new gates supported; ``make`` stops on the cone script's exit
   * - 4 to 6
     - first route setup -612 ps, hold -569 ps; a new gate's output at 990 ps transition
     - new cells had been placed at the mean of their neighbours over 350 um; the placer now spreads them among the locked start cells
   * - 8
     - setup -339 ps, hold -62 ps after the first route, -540 ps after repair and a second route
     - the hidden read through the copy's select; the patch reads through a registered one-hot select
   * - 12, 13
     - setup -118 ps at ``unit_select``, capture clock 170 ps early
     - new registers took the nearest leaf, which for some was a leaf ahead of gates; they now take leaves that clock registers alone
   * - 9
     - router stuck at 150 to 200 faults
     - timing-driven placement crowded the new cells; left out
   * - 15 to 17
     - a second route after the post-route repair ended with 1,934 faults and the extraction refused the layout
     - one route, with the setup repair on placement parasitics before it
   * - 13
     - no chain with room for the 705th flop
     - 68 ``core_clk`` chains held 439 or 440 flops under the stitch's 450; the ECO fills chains to the hand-off sheet's 500
   * - 19
     - setup -34.6 ps after the route, -8.0 after footprint sizing, +0.06 after hold repair; hold -12.8 ps; router 0 faults
     - cells off the clock tree may change to masters of the same footprint (no wire changes), and hold buffers on new nets are routed alone

Release run r104
----------------

r104 ran ``make signoff THREADS=8 SIGNOFF_JOBS=10`` in a clean checkout of commit 675c5c0 with an empty build folder, from 14:39, beside the last r103 trials and r105 and r106 on 4 threads.
The rebuilt base has the same ``6_final.def`` as r103's base, and its sign-off reads as r99's, with the 16 figures in ``runs/signoff.csv`` unchanged:

.. code-block:: text

   SIGNOFF OPEN ncd (not signed off): 26 passed; open: gatesim, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   cell area 25,728 um2, power 418.7 mW, VDD drop 2.9873% (20.9 mV)

The equivalence checker proves the base's routed netlist equal to the RTL (exit 0).
On the ECO's netlist it gives no answer within 1,800 s (exit 2): 594 registers find no partner, the clock gates first among them, since the ECO keeps the base's grouping of registers under synthesis's clock gates and the patched reference groups them anew.
Two runs by hand on the same inputs, one reading library clock gates as enables and one in reset mode with the three resets named as well, ended the same way.
The base's own checks stopped at the clock-trunk report, which fails on ``clknet_0__038756_`` (0.128 um of M5 between two M7 runs, 99.90% of 130.7 um on M6 and M7), and of the checks after it only the SLVT share (1.73%) was run by hand on the base in r104.
The ECO's stage repeats the last r103 trial (the same patch, removed cells and 67 moved start cells), and its sign-off had not ended when the session did:

.. code-block:: text

   PASS  lock, size, bench 17 of 17, structure, design, placement, grid, crossings, coverage 3 of 3, parasitics, corners, lvs, macros,
         power, exceptions, constrained, sdc
   FAIL  frozen      fail placement: 67 changes: _116528_ (was 235.656 202.5 MY, is 235.602 202.5 MY), ...
                     fail clock_tree: 1 changes: clockgate$_547 (... at 422.928 239.49 R180, is ... at 422.874 239.49 R180)
   FAIL  slack       fail hold/func/FF: -0.008276 ns, u_post.gen_fifo_entry[1].entry[35]$_DFF_P_/QN to u_post.shift_s[1][2]$_DFF_P_/D; 2 of 71559 endpoints miss
   FAIL  electrical  fail slew/func/SS: 391 pins over; worst u_post.gen_requant[3].u_requant.mult_high_q[15]$_DFF_P_/D 0.3989 ns (at most 0.07)
   FAIL  equiv       fail registers: 8 of 31224 registers' next states differ from the synthesised netlist: u_post.pack_addr[8],
                     u_post.pack_addr[9], u_sequencer.frame_finished, u_sequencer.select[0], u_sequencer.select[1] and 3 more
   FAIL  clocks      fail slew/func/TT: 66.461 ps (at most 45), u_post.unit_select[21]$_SDFF_PP0_/CLK; 140 of 31209 pins over
   not ended: rtl, drc, routing, mutants, gatesim, ir, goals

Setup passed (+7.9 ps at SS on the same layout in r103).
The equiv failure is a functional fault of the ECO's netlist against the patched synthesis, on eight registers of the packing address and the sequencer's layer select and frame end, not yet traced; the layouts of r105 and r106 were not checked by equiv.
The clock-pin transition failure comes from the 128 ``unit_select`` flops and their neighbours on the leaves that they joined.
The ECO's own checks stopped at the clock-trunk report, which fails on seven nets: the base's ``clknet_0__038756_``, the five nets from the new clock gates to their root buffers (0.7 to 1.8 um, all below M6) and one root net with 0.128 um of M5 (99.78% of 58.9 um).
The rest were run by hand on r104's ECO layout: the four-state reset check and the floorplan check pass (longest chain 500 flops), the SLVT share is 1.71%, and the scan shift passes on all 72 chains, the patched bench's ring-reset test passes on both of the ECO's netlists from two random starts each (``make ring-reset-gates``, 4 of 4), and ``make bench-lanes`` passes at every ``LANES`` from 24 to 64.

Runs r105 and r106
------------------

Sign-off's frozen, slack and electrical checks on the layout of the last r103 trial (``--only``, the configuration of commit 675c5c0, which r104 also runs) found three faults:

.. code-block:: text

   FAIL  frozen      fail placement: 67 changes: _116528_ (was 235.656 202.5 MY, is 235.602 202.5 MY), ...
                     fail clock_tree: 1 changes: clockgate$_547 (... at 422.928 239.49 R180, is ... at 422.874 239.49 R180)
   FAIL  slack       fail hold/func/FF: -0.008276 ns, u_post.gen_fifo_entry[1].entry[35]$_DFF_P_/QN to u_post.shift_s[1][2]$_DFF_P_/D
   FAIL  electrical  fail slew/func/SS: 391 pins over; worst u_post.gen_requant[3].u_requant.mult_high_q[15]$_DFF_P_/D 0.3989 ns

The last hold repair had pushed start cells aside by one site, and the sign bits of the eight multiplier registers had been taken over from a start inverter 100 um away, whose net the repair was not allowed to buffer.
Commit 5682be9 locks the start cells during the last hold repair and lets nets of the start that the patch took over take buffers (run r105), and commit 4995654 limits the last setup step to threshold-voltage changes, because the size changes of one footprint also pushed 36 start cells aside (run r106).
Both runs are the ECO stage on the rebuilt base of r103, on 4 threads, checked by sign-off with ``--only lock,design,frozen,slack,electrical``:

.. list-table::
   :header-rows: 1

   * - Figure
     - r103 last trial (= r104's stage)
     - r105 (5682be9)
     - r106 (4995654)
   * - frozen
     - fail, 67 cells and a clock gate moved
     - fail, 36 cells moved
     - pass
   * - Setup func SS, ps
     - +7.9
     - +13.1
     - -6.5 (5 ends, ``copy_valid`` to ``post_write_data``)
   * - Hold func FF, ps
     - -8.3 (2 ends)
     - -4.8 (1 end, a scan input)
     - -3.3 (the same scan input)
   * - Pins over 70 ps at SS
     - 391, worst 398.9 ps
     - 263, worst 121.2 ps
     - 259, worst 117.5 ps
   * - Cells added, removed; nets rerouted
     - 6,553, 1,350; 10,914
     - not read
     - 6,519, 1,350; 10,682

Two more trials, not committed, added a transition repair and scan nets to the last repair: the first buffered 4,252 scan nets on placement parasitics, and the second ended with setup -108.8 ps on the flow's extraction.
What is left is a transition repair of the new wires after the route that keeps setup, and hold on one scan input whose net belongs to the start.

Not run or not finished
-----------------------

* r104's ECO sign-off (rtl, drc, routing, mutants, gatesim, ir, goals) had not ended when the session did.
* The base's own checks stopped at the clock-trunk miss in r104; its SLVT share was run by hand (1.73%, pass), and its scan shift and gate-level ring-reset runs had not ended when the session did.
* ``make handoff``, ``make model-check``, the timing summary, the bus census and the clock arrivals were not run on any layout of these runs, and CI was not run on these commits.
* The clock-trunk misses on the ECO's layout are not mended in its routing.
