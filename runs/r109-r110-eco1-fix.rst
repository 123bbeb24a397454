Functional ECO 1 with four mends, last fix and trunk rule: runs r109 and r110
=============================================================================

Run r109 is the development of the ECO's last-fix stage on r108's ECO database (commits 438202a and 5cf8430, 8 threads) and the release run of commit 5cf8430, which the shutdown of its machine cut.
Run r110 is the release run that followed: every stage of the base and the ECO built in a clean checkout of commit 5cf8430 with an empty build folder, and ``make signoff THREADS=8 SIGNOFF_JOBS=10`` in the same checkout and folder at commit 7ac20ae, which changes the clock-trunk report alone.

The last-fix stage (r109)
-------------------------

r108's ECO layout missed sign-off's slack check by one setup end (-8.4 ps) and its electrical check by eight pins over 70 ps (at most 76.5 ps), and the flow's own timing of that layout read -13.5 ps.
``eco/eco1_fix.tcl`` is a stage of its own on the ECO's routed database (``5_5_eco1.odb``), redone when that database or the script changes:

* every routed cell is held in place, and the stage stops with an error if one moved;
* signal nets whose transition the flow reads above 66 ps get a buffer in a free site, with every other net left as it is (19 nets, 19 buffers);
* the cells of paths below +5 ps of setup slack are swapped to the faster threshold voltage of the same outline, none on the clock tree (139 cells in one round);
* only the changed nets and the trunk ``clknet_0__038756_`` are routed again, then extracted and timed.

Trials on r108's ECO database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Seen
   * - without the lock on routed cells
     - the buffers' legalization moved two start cells by one site, and sign-off's frozen check failed
   * - with the lock (commit 5cf8430)
     - flow setup -13.5 to +8.2 ps, hold +4.6 to +4.7 ps, worst signal transition 83.1 to 66.6 ps, 0 routing violations, 30 s; sign-off ``--only frozen,slack,electrical`` on the stage's DEF before fill: all pass, setup +13.7 ps, hold +3.7 ps
   * - the jogs of two trunks of the ECO's clock gates
     - ``clknet_leaf_37_core_clk`` (0.651 um below M6 under the report's rule of that time) runs between two new ICGx3 gates of hidden words 10 and 15 in adjacent rows with their clock pins in line; moving the gate of word 15 (the legalizer took it two sites) and routing again kept the jog, and a route of the net with M6 as its lowest layer gave no wire; the root net of hidden word 8's gate kept its 0.128 um M5 jog between two M6 tracks when routed again
   * - ``clknet_0__038756_``
     - routing it again removed its 0.128 um M5 jog between two M7 runs

The release run of commit 5cf8430 (``make signoff THREADS=8 SIGNOFF_JOBS=10``, clean checkout, empty build folder) was cut, with its build folder, when its machine was shut down, before the ECO's sign-off began.
Read before the cut: the ECO's last-fix stage as in the development run (the same figures), the base's routed netlist proved equal to the RTL (exit 0), the base's sign-off checks that had ended all passing, the base's own checks failing only on the clock trunks (``clknet_0__038756_``, old rule), and ``make handoff`` and ``make model-check`` passing on the ECO's layout.
No figure of this run is used elsewhere.

The clock-trunk report's rule (r110)
------------------------------------

The hand-off sheet asks for trunk wire 100% on M6 and M7, excluding pin-access vias.
The report had left out as pin access every piece on the unbranched climb from a pin to M6, of any length, which let a 20 um piece of M2 on a climb read 100.00% (project case ``trunk_climb``).
Commit 7ac20ae leaves out only the via stack of a pin: its vias, and between two stacked vias a landing piece of at most one routing pitch of its layer, the largest gap between neighbouring tracks of that layer in the DEF (0.045 um on M2, 0.036 um on M3, 0.048 um on M4 and M5).
A via lands on the track grid of the layer above, which can put it up to about one pitch from the via below; a longer piece is the router's choice of where to climb.
A piece from a pin to its first via counts, at cell and block pins alike.

On r110's layouts the climbs from cell pins start at a via in every case, and their landing pieces between stacked vias are these (base, lengths in nm, block pins' pieces among them; the ECO's layout has 2,754 to 5,497 a layer, 49 to 357 of them longer than the bound, the longest 540 nm on M3):

.. list-table::
   :header-rows: 1

   * - Layer
     - Landing pieces
     - At most one pitch
     - Longest
   * - M2
     - 2,706
     - 2,662 (bound 45)
     - 198
   * - M3
     - 5,425
     - 5,342 (bound 36)
     - 99
   * - M4
     - 5,428
     - 5,081 (bound 48)
     - 189
   * - M5
     - 5,428
     - 5,343 (bound 48)
     - 124

The three clock ports run 0.048 to 0.192 um on M4 or M5 from the block pin to their first via (``core_clk`` 0.192 um, ``pcm_clk`` 0.048 um and 0.028 um, ``ring_clk`` 0.096 um).

.. list-table::
   :header-rows: 1

   * - Layout
     - Trunk nets
     - Trunk wire
     - On M6 and M7
     - Nets with wire below M6
     - Wire below M6
     - Worst net
   * - base (r110)
     - 1,701
     - 28,883.9 um
     - 99.82%
     - 432
     - 50.861 um
     - ``_038879_`` 91.32% (0.178 of 2.1 um); most below: 0.464 um
   * - ECO (r110)
     - 1,715
     - 29,605.7 um
     - 99.80%
     - 450
     - 59.397 um
     - ``_038879_`` 91.32%; most below: ``clknet_leaf_37_core_clk``, 1.398 of 21.3 um (93.43%)

Under the earlier rule the same base layout failed on one net and the ECO's on two.
On the ECO's layout the nets with the most wire below M6 are ``clknet_leaf_37_core_clk`` and the nets of the new clock gates of the hidden store, from gate to root buffer and from root buffer to leaves (0.7 to 1.2 um each, on M2 to M5); their routes were not traced further.

Excerpt of the report on r110's ECO layout (``build/eco/clock_trunks.txt``; the summary line, then the five nets with the most wire below M6):

.. code-block:: text

   1715 trunk nets, 2072 leaf nets; trunk wire 29605.7 um, 99.80% on M6 and M7; 450 nets with wire below M6, 59.397 um in all; 200.664 um of pin access left out
   net  wire_um  on_M6_M7_pct  below_M6_um  pin_access_um  by_layer
   clknet_leaf_37_core_clk  21.3  93.43  1.398  0.484  M3:0.795 M4:0.015 M5:0.588 M6:11.572 M7:8.320
   eco1_clknet_0_eco1_gclk_u_post.gen_hidden\[14\].u_gate.u_cell  66.8  98.17  1.220  0.092  M2:0.180 M3:0.381 M4:0.063 M5:0.596 M6:16.080 M7:49.472
   eco1_gclk_u_post.gen_hidden\[11\].u_gate.u_cell  22.2  95.59  0.978  0.054  M3:0.498 M4:0.336 M5:0.144 M6:9.888 M7:11.328
   eco1_clknet_0_eco1_gclk_u_post.gen_hidden\[8\].u_gate.u_cell  68.0  98.85  0.782  0.096  M2:0.162 M3:0.090 M4:0.066 M5:0.464 M6:18.332 M7:48.896
   eco1_gclk_u_post.gen_hidden\[9\].u_gate.u_cell  22.4  96.88  0.699  0.003  M3:0.051 M4:0.168 M5:0.480 M6:8.256 M7:13.440

Where the long landings lie, on the base (an end of the piece within 0.1 um of the centre of an M5 supply stripe, 0.12 um wide; M5 stripes from the DEF's special nets, regfile grid included):

.. list-table::
   :header-rows: 1

   * - Layer
     - Landings of at most one pitch near an M5 stripe
     - Longer landings near an M5 stripe
   * - M2
     - 630 of 2,662 (24%)
     - 39 of 44 (89%)
   * - M3
     - 1,157 of 5,342 (22%)
     - 16 of 83 (19%)
   * - M4
     - 861 of 5,081 (17%)
     - 317 of 347 (91%)
   * - M5
     - 867 of 5,343 (16%)
     - 10 of 86 (12%)

So most long landings on M2 and M4 are climbs that step aside from an M5 supply stripe, where a straight stack would meet the stripe or the supply's stacked vias from M2 to M5 beneath it; the long ones on M3 and M5 were not traced.
This count was made by a script outside the project on the base's DEF, once, and is not part of any check.

The routing of these nets is not mended: a landing longer than a pitch lies on about a quarter of the trunk nets, the router places them, and no stage of the flow or the ECO controls where a climb may land; keeping the trunk cells' pins clear of the M5 stripes would move cells of the frozen base.

Release run r110
----------------

r110 built every stage in a clean checkout of commit 5cf8430 with an empty build folder (``make final`` and ``make eco1``, 8 threads, 02:21 to 02:36), and then ran ``make signoff THREADS=8 SIGNOFF_JOBS=10`` in the same checkout, moved to commit 7ac20ae, and folder from 02:37, on 11 of the 15 cores; no stage was redone, since that commit changes no input of a stage.
CI of commit 7ac20ae and ``make handoff`` and ``make model-check`` ran beside it on the other four.
The base's ``6_final.def`` has MD5 6162ea24e179a10a6309ab79673b98fa, and the ECO's 75561eac2d88ebe49be6d2747c5d23ef.

The ECO's last-fix stage gave the development run's figures: 19 nets buffered, 139 cells swapped in one round (14 ends below +5 ps), 40 nets routed again with 0 violations after one call, flow setup +8.2 ps and hold +4.65 ps, one signal net left over 66 ps.

Equivalence: the equivalence checker proves the base's routed netlist equal to the RTL and the ECO's routed netlist equal to the patched RTL (exit 0 for both).

The base's sign-off (``SIGNOFF_BARS`` is ``--record``, since ``signoff/pending`` is not empty) ended after 71 minutes with r99's figures, and wrote no figure that differs from ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN ncd (not signed off): 26 passed; open: gatesim, goals
   OPEN  gatesim  22 of 24 items passed; the ring-reset test hangs until the watchdog on both netlists from every
                  start (the pending tool: row, tried again with signoff 1.6d)
   OPEN  goals    3 of 4 items passed; cell_area_um2 25728 (at most 25000), the pending row

The ECO's sign-off then ran alone (``--record``), from 03:50, and ended after 86 minutes; it wrote the ECO's figures to ``runs/signoff.csv`` for the first time:

.. code-block:: text

   SIGNOFF OPEN ncd_eco1 (not signed off): 28 passed; open: gatesim
   PASS  lock, size, bench 17 of 17, design, placement, structure, coverage 3 of 3, crossings, grid, equiv 6 of 6,
         frozen 9 of 9, electrical 13 of 13, parasitics, corners, slack 45 of 45, lvs, rtl 7 of 7, power, macros,
         exceptions, constrained, clocks 22 of 22, sdc, ir, mutants 2 of 2, routing, drc 3 of 3, goals 4 of 4
   OPEN  gatesim     22 of 24 items passed; the ring-reset test hangs until the watchdog on both netlists from every
                     start (the pending tool: row, tried again with signoff 1.6d)
   slack       setup/func/SS +0.013736 ns, u_registers.gen_scale[1].scale[12] to u_codebook.scaled_digit[1][3][10];
               hold/func/FF +0.003692 ns, u_sequencer.ctl_write_data[3] to u_post.gen_hidden[8].word[15]/SI
   electrical  slew/func/SS: 0 pins over; worst load_slew112299/A 0.06965 ns (at most 0.07)
   frozen      cells added 7,216, removed 1,501, resized 21, moved 0; nets rerouted 11,454
   goals       cells_added 7216 (at most 9500), nets_rerouted 11454 (at most 14300)
   ir          VDD 2.9993% (21.0 mV at clkbuf_macro_29), VSS 2.5416%
   clocks      slew 32.607 ps at TT (at most 45); core_clk port registers within 21.5 ps (at most 34.45)
   figures     cell area 26,486 um2, power 419.38 mW, wire 1,883,333 um, 103,652 cells from synthesis

The mutant check passes on the patched RTL with the same three survivors as before (16 and 28 argued, 25 proved equivalent), and the rtl check rests 8 of 102,220 compare points (``u_post.blend_16``) on 20,000 random cycles, as it notes.
r108's setup miss (``u_registers.latent_addr[0]`` to ``u_sequencer.ctl_write_addr[9]``) and its eight transition misses are gone; the worst data transition at SS is 69.65 ps, the same figure as release 1.3's.

Own checks of r110 (``make signoff`` runs every one and fails at the end, as it did here):

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO
   * - four-state reset
     - pass
     - pass
   * - floorplan
     - pass, chains of at most 440, 65.5% after routing
     - pass, chains of at most 500, 65.9% after routing
   * - clock trunks
     - fail, 432 of 1,701 nets
     - fail, 450 of 1,715 nets
   * - SLVT share
     - 1.73%
     - 1.79%
   * - scan shift, 72 chains
     - pass
     - pass
   * - ``make ring-reset-gates``
     - 4 of 4
     - 4 of 4
   * - ``make bench-lanes``
     - not run (ECO only)
     - pass at ``LANES`` = 24, 32, 40, 48, 56 and 64

Beside it on four cores: CI (``.ci/run`` with an empty home folder) of commit 7ac20ae passed in 1,632 s, and ``make handoff THREADS=4`` built the 11 views of the ECO's layout and read each back (GDS: top cell ``ncd``, 511.560 x 341.820 um, 48 layers each named in the kit's layer table, 186 cells; netlist: 480,515 instances, 305,480 of them fill, tap or decap; LEF: 328 signal pins on M4 to M7), and ``make model-check THREADS=4`` passed: every timed port within the bounds at SS and FF, reset bound +0.09 to +0.22 ps at SS and +0.08 to +0.16 ps at FF, largest optimism 1.26 ps at SS (hold of ``scan_in[45]``) and 1.28 ps at FF (hold of ``scan_in[44]``).
The layout picture of r110's ECO DEF is byte-for-byte r108's.

Not run in r110: the base's ``make handoff`` and ``make model-check``, the timing summary, ``make census`` and ``make bus-census``, and any mend of the trunk nets' routing.
