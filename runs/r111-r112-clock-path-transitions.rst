Clock-path transitions: runs r111 and r112
==========================================

The hand-off sheet (section Targets) holds transitions at SS to 70 ps on data and 45 ps on clock, and the constraints set both limits at every corner (``set_max_transition -clock_path 45``).
On r110's layouts the clock paths broke the 45 ps limit, and the sign-off command's electrical check, which passed on both, did not report it.
Run r111 covers the own report that now measures them, the mends of the base's routed stage and of the ECO's stages, their trials, and the release run of the mended layouts; run r112 is the release run of tighter bounds, stopped before its sign-off ended.

What r110's layouts had
-----------------------

``make clock-slew`` (``flow/clock_slew.tcl`` in one layout-tool session a mode and corner, judged by ``scripts/clock_slew.py``) times a final layout on the flow's extraction with the constraints as sign-off reads them, lists every pin over its limit, and lists every pin on a clock path with its transition.
Run on r110's layouts, rebuilt from commit 577fd67 in an empty folder (the same files as r110), it failed on both:

.. list-table::
   :header-rows: 1

   * - Layout
     - Clock pins over 45 ps at SS
     - Worst at SS
     - At TT
     - At FF
   * - base
     - 26
     - 53.32 ps, ``clkbuf_0__038793_/A``
     - none over (worst 41.06 ps)
     - none over (worst 39.40 ps)
   * - ECO
     - 43
     - 65.39 ps, ``eco1_clkbuf_sibling_10/A``
     - 7 over (worst 47.74 ps)
     - none over (worst 39.92 ps)

The ``func`` and ``shift`` sessions gave the same pins.
The flow's extraction reads these transitions about 2.5% above the sign-off's (53.32 against 52.02 ps at the worst pin of the base).
The causes, from the nets of the pins over the limit:

* size-1 clock gates (``ICGx1``, LVT) driving the large root buffer of their branch (BUFx12f or BUFx16f) over 1 to 2 um: 11 gates, up to 53.3 ps;
* root buffers of BUFx6f driving three leaf buffers of BUFx12f over about 18 um: two branches, up to 48.9 ps;
* ``clkbuf_reset_sync``, 25 um from its driver, a BUFx24 trunk buffer whose net is 59 um long: 45.9 ps (41.1 ps at TT and 39.4 ps at FF);
* on the ECO: the ECO's sibling leaf buffers (BUFx12f) on two base nets driven by a BUFx4f, up to 65.4 ps on ``clknet_12_66__f_core_clk``, and the eight root buffers of the new clock gates, BUFx6f driving four BUFx12f leaves over 15 to 18 um, up to 49.8 ps.

The mend
--------

``flow/clock_mend.tcl`` takes each clock net with a pin over a bound, on extracted wires, and changes, in this order: its driver to SLVT of the same outline; else its driver one size up (clock gates ICGx1 to ICGx5, buffers BUFx4f to BUFx24), placed by the detailed placer in free sites with every other cell held; else, where the driver may not change or has no larger size, a twin of the driver (its master, BUFx12f at most) on the driver's input net, beside it, takes the loads that may change.
The changed nets are routed again and extracted, and the pins looked at anew, for up to four rounds.
The bound is 44 ps, which keeps 1 ps of the limit on the flow's extraction (about 2 ps on the sign-off's).

* The base's routed stage (``tools/eco.tcl``) calls it first, before its timing repair, with every cell changeable.
* The ECO's new clock gates get BUFx12f root buffers (``eco/eco1.tcl``).
* The ECO's last-fix stage (``eco/eco1_fix.tcl``) calls it first with only cells that the start does not have changeable, from the list of the start's cells that the ECO stage writes.
* Signal nets that the last-fix stage leaves over its 66 ps bound once routed have their driver swapped to SLVT of the same outline.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Seen
   * - base routed stage on 577fd67's routed database, bound 43 ps, twins of the driver's own master
     - after three rounds no clock pin over 43 ps, but with 8 twins of BUFx24, two of them twins of twins on one gate's output, and that gate grown to ICGx4; not kept
   * - the same, bound 44 ps, twins of BUFx12f at most (commit 7c4a5db)
     - 35 pins over 44 ps, then 4, then none: 14 gates to SLVT, 2 gates to ICGx2, 7 buffers one size up, 2 twins; after the stage's repair no pin over any limit at SS, TT or FF (worst clock pin 43.81 ps at SS), and the stage's slack as before (setup +20.62 ps, hold +8.02 ps on the flow's timing)
   * - ECO last-fix stage on r110's ECO database, BUFx6f roots
     - the roots grew to BUFx12f, then BUFx16f and BUFx24, their gates to ICGx5, and twins of twins followed; 48 clock pins over 44 ps after four rounds (most of them the base's, which this stage may not change); not kept
   * - ECO with BUFx12f roots on the mended base (commit 9f9c546)
     - 17 clock pins over 44 ps, two twins (BUFx4f) beside ``clkbuf_12_66__f_core_clk`` and ``clkbuf_12_64__f_core_clk`` take the sibling leaf buffers, then none over
   * - a second round of buffers on the five signal nets over 66 ps after the route
     - setup on the flow's timing from +5.58 ps to -133.9, -153.3 and -309.7 ps in three rounds; not kept
   * - SLVT drivers of those nets (commit 9f9c546)
     - 82.2 ps to 70.8 ps at the worst (a scan flop of the new store, 3 um from its buffer), 75.1 to 64.8 ps at the next; hold from those flops 87 ps and more at FF; sign-off ``--only slack,electrical,clocks,frozen`` on that layout: slack (setup +8.1 ps, hold +1.6 ps), electrical and clocks pass, frozen failed on one except name that no longer matched a change (``hold203523``), so the except list was written again by ``eco/frozen_except.py``

Release run r111
----------------

A clean checkout of commit 7d0c630 with an empty build folder: ``make final THREADS=8`` (the base to GDS), then the sign-off command on the base (``make signoff-command``, ten jobs) beside ``make equiv-base`` and ``make own-checks``.
The same checkout and folder were then moved to commit 9f9c546, which changes the ECO's scripts and the own report alone: the base's ``6_final.def`` and ``6_final.v`` kept their checksums (``a0c697298fc9f5961ae1a71611bb4ec1``, ``2f7afdbae053770ffcb9395340586296``), and ``make eco1 THREADS=8`` built the ECO, followed by ``make signoff-command-eco1`` beside ``make eco1-equiv`` and ``make own-checks-eco1``, and then ``make handoff`` and ``make model-check``.
The own clock-path report ran on the flow's extraction in that run, and afterwards, by hand, on the sign-off's parasitics of each layout (``func`` at SS, TT and FF).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Sign-off verdict
     - ``SIGNOFF OPEN ncd (not signed off): 26 passed; open: gatesim, goals``
     - ``SIGNOFF OPEN ncd_eco1 (not signed off): 28 passed; open: gatesim``
   * - Setup at SS, TT, FF (``func``); ``shift`` at SS
     - +21.2, +121.3, +174.1 ps; +842.9 ps
     - +8.1, +120.7, +173.2 ps; +840.5 ps
   * - Hold at SS, TT, FF
     - +26.7, +15.4, +7.7 ps
     - +10.8, +5.3, +1.6 ps
   * - Worst data transition (sign-off's electrical check)
     - 69.65 ps at SS
     - 69.65 ps at SS
   * - Clock-path transitions, flow's extraction (own report)
     - none over 45 ps; worst 43.81 ps at SS
     - none over 45 ps; worst 44.26 ps at SS
   * - Clock-path transitions, sign-off's parasitics (own report, by hand)
     - none over 45 ps; worst 44.45 ps at SS (``clkbuf_leaf_3__038754_/A``), 38.98 ps at TT, 37.83 ps at FF
     - 1 over at SS: ``clkbuf_leaf_2__038805_/A`` 45.74 ps; worst 39.07 ps at TT, 37.83 ps at FF
   * - Clock-pin slew at TT (sign-off clocks), ``core_clk`` port registers from the mean
     - 27.9 ps; 19.0 ps
     - 32.9 ps; 20.3 ps
   * - VDD drop
     - 2.987% (20.9 mV)
     - 2.9997% (21.0 mV)
   * - Workload power at TT, cell area
     - 418.72 mW, 25,728 um2
     - 419.40 mW, 26,479 um2
   * - Placed cells; ECO's changes
     - 169,274
     - 175,084; 7,310 added, 1,500 removed, 21 resized, 0 moved, 11,599 nets rerouted
   * - Equivalence with the RTL (own, exit code)
     - equivalent (0)
     - equivalent to the patched RTL (0)
   * - Clock trunks (own report)
     - fail: 436 of 1,703 trunk nets, 52.470 um below M6, 99.82% of 28,945.2 um on M6 and M7
     - fail: 462 of 1,719, 62.138 um below M6, 99.79% of 29,651.0 um
   * - Other own checks
     - pass: four-state reset, floorplan (chains of at most 440 flops), SLVT 1.74%, scan shift of 72 chains, ``make ring-reset-gates`` 4 of 4
     - pass: the same (chains of at most 500 flops, SLVT 1.90%), and ``make bench-lanes`` at ``LANES`` = 24 to 64

The base's mend in this run: 35 clock pins over 44 ps, then 4, then none (21 cells changed, 2 twins); its worst setup and hold slack at sign-off are r99's (+21.2 ps at SS, +7.7 ps at FF), and setup at TT reads +121.3 ps against r99's +125.4 ps.
The ECO's: 17 clock pins over 44 ps (sibling leaf buffers on two BUFx4f-driven base nets, which the start's cells may not take), two twins, then none; the five slow signal nets' drivers to SLVT as in the trial.
The sign-off's gate-level runs of the ring-reset test were tried again by the command (signoff 1.6d) on both netlists of both layouts and hang as before; ``make ring-reset-gates`` passes on all four.

``make handoff`` built the 11 views of the ECO's layout and read each back (a GDS of 48 layers, each in the kit's layer table, and 201 cells; a netlist of 480,885 instances), and ``make model-check`` passes on them: reset checks +0.09 to +0.22 ps pessimistic at SS and +0.08 to +0.16 ps at FF under the reset bound, largest optimism 1.24 ps at SS (hold of ``scan_in[45]``) and 1.29 ps at FF (hold of ``scan_in[44]``).
CI passed at commit 7d1fa29 with an empty home folder in 1,693 s, on four cores beside the ECO's sign-off.

The ECO's layout of r111 is therefore not clear of the clock-path limit: ``ncd_eco1:electrical:slew/func/SS`` and ``slew/shift/SS`` have one pin over, ``clkbuf_leaf_2__038805_/A`` at 45.74 ps, a base leaf buffer on a base net (42.56 ps on the base's flow extraction, 43.54 ps on the base's sign-off parasitics) that the ECO's wiring beside it raised to 44.26 ps on the flow's extraction, where the ECO's bound of 44 ps let it stand.
The sign-off's extraction reads long clock nets up to 2.3 ps above the flow's (and the reset synchronizer's twin net 5.5 ps, at 39 ps), and short nets from clock gates up to 1.6 ps below it, so the flow's 2.5% at r110's worst pin did not hold for every net.
Commit a6914d6 has ``make signoff`` run the report on the sign-off's parasitics after each command, and the own checks no longer run it on the flow's extraction.

Not run in r111: ``make timing-summary``, ``make census`` and ``make bus-census``.

Run r112: tighter bounds, not kept
----------------------------------

To keep in hand both the sign-off's higher reading of long clock nets (up to 2.3 ps) and the ECO's effect on base nets (1.7 ps at the pin over the limit), commits a6914d6 and b6d6bf1 set the base's bound to 41 ps and the ECO's to 42 ps.
r112 built them from a clean checkout of b6d6bf1 with an empty build folder (8 threads):

* base: 135 clock pins over 41 ps, then 29, 14 and 13, and 5 still over after four rounds (98 cell changes and 20 twins in all); after the stage's repair no clock pin over 45 ps on the flow's extraction (worst 43.42 ps, ``clkbuf_leaf_3__038748_/A``, a branch whose root and gate had grown to the largest sizes), flow setup +20.52 ps and hold +8.02 ps; its routed netlist proved equal to the RTL (exit 0);
* ECO: 32 clock pins over 42 ps, three twins, and two still over after four rounds (the base branch above, which the ECO may not change); the flow read hold at -4.98 ps right after the clock mend and -4.96 ps at the end of the last-fix stage, with setup +8.84 ps and five signal nets over 66 ps.

The two sign-off commands were started side by side and stopped before they ended, since the ECO's hold on the flow's timing (+1.7 ps in r111 against +1.6 ps at r111's sign-off) showed that the ECO would fail slack.
Commits e39ccb4 and 3083e5d set both bounds back to 44 ps, with the calls of r111, and keep the report on the sign-off's parasitics in ``make signoff``.
Built again at commit 3083e5d from an empty folder (``make eco1 THREADS=8``), the base's and the ECO's ``6_final.def`` have r111's checksums (``a0c697298fc9f5961ae1a71611bb4ec1`` and ``91fb6ab4f6a9a579953314d1c2ce5372``).
The ECO's one pin over the limit in r111 stays open: it is a base buffer whose net the ECO may not change, and a base mended to a tighter bound moved the ECO's hold below zero.
