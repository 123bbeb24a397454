Functional ECO 1 and release 1.4: runs r100 to r102
====================================================

Release 1.4 adds the register ``CLIPPED_SAMPLES`` (interface specification, section Clipped samples) to release 1.3 as a functional ECO.
The frozen RTL, constraints and base flow rebuild release 1.3's database, and ``make eco1`` changes that database by script (``eco/eco1.tcl``).
Run r100 is the development of the ECO stage on a rebuilt base in one build folder, run r101 is the release run, ``make signoff THREADS=8 SIGNOFF_JOBS=10`` in a clean checkout of commit 1c19fae with an empty build folder, and run r102 is the ECO of commit 3aaf62d, which mends the fault that r101 found, with part of sign-off.
Release 1.4 is not delivered: r101's ECO netlist differs from the patched RTL in five register bits, and the corrected ECO (r102) has not had the whole ``make signoff``.
The ECO's layout of r101 is byte for byte that of the last r100 trial (equal checksums of ``6_final.def``, ``6_final.v`` and ``scan_chains.json``), so the views, the timing summary, the bus census and the clock arrivals made on r100's last layout are those of r101, with its fault.

Patch
-----

``eco/rtl.patch`` brings the fit flag of each requantizer out to post-processing, flags a clipped sample at stage 7 (valid, PCM kind, lane under the step's sample count, and no fit), counts the flags at stage 8 into ``pcm_clipped``, and adds the counter and its read in the register file.
Synthesis of the patched copy gives 101,749 cells against 101,435 for the frozen RTL with the same counter, 23 registers more.
Synthesis restructures logic well away from the change as well (the MAC array has 38,627 cells against 38,398), so cones are not compared by structure.
``eco/cones.py`` simulates the base's final netlist and the patched netlist with the same 1,024 random words on every register output, port and macro output, with ``scan_en`` and ``test_mode`` at 0.
An endpoint (register, clock gate or macro input, output port) whose words differ has changed: the 23 new registers and the 16 bits of ``u_registers.read_other``.
Their cones are copied gate by gate from the patched netlist down to registers, ports, macros or a net of the layout with the same words, which is taken over: 281 gates and 23 registers.

The first trial flagged clipped samples without the lane and valid terms and counted them at stage 8 behind ``pcm_arriving``; its cone from ``u_post.valid_s[7]`` missed setup by 260 ps after repair, across 190 um from the requantizers to the register file, so the RTL patch now masks the flags a stage earlier.

Stage
-----

The stage reads the base's ``6_final.odb``, adds the gates and scan flops of the same drive, removes what then drives nothing (176 cells), and places the new cells at the mean of their neighbours with every start cell locked.
A new flop takes its clock from the nearest ``core_clk`` leaf and goes into the nearest chain of its clock with room (each chain at most 450), ahead of the next chain flop's scan input.
The touched nets lose their wires and are routed incrementally, the design is extracted, and the new paths are repaired with start cells and untouched nets held (``dont_touch``), then routed, extracted and filled again.
A repair moved five start cells by 0.05 to 0.11 um to make room; the stage puts them back before legalizing, and ``frozen`` was seen to fail on them before that.

In the second r100 trial the new flops hung off their chains, because hold buffers stand between chain flops and the stage had looked for the next flop's scan input on the previous flop's own output net; the scan shift failed on chains 9, 12, 23, 29, 47 and 48 at the first bit out, and the stage now follows buffers to the next scan input.

The new cells lie in the west of the band, by the register file, and along the band towards the post-processing unit; none lies within 100 um of ``clkbuf_macro_29`` (373.5, 257.3 um), where release 1.3 had its worst drop.

.. image:: layout.png
   :width: 500

The picture is r101's layout, the ECO's cells in yellow; r102's cells lie in the same region.

Flow figures on the flow's own extraction at SS (``5_5_eco1.log``):

.. code-block:: text

   eco: 304 cells added, 176 removed
   eco: 798 nets routed again
   worst slack max -107.84      (new paths, before repair)
   worst slack min -38.40
   eco: 1148 nets routed again
   worst slack max 10.71
   worst slack min 8.02

Release run r101
----------------

r101 took 161 min (9,687 s) on one machine of 15 cores, beside a CI run of the same commit (passed in 2,044 s).
The rebuilt base is byte for byte release 1.3's (``6_final.def`` of r101 and r99 have one checksum), and the base's sign-off reads as r99's, every figure equal and the 16 figures in ``runs/signoff.csv`` unchanged:

.. code-block:: text

   SIGNOFF OPEN ncd (not signed off): 26 passed; open: gatesim, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup +21.2 / +125.4 / +174.4 ps (func SS / TT / FF), hold +26.7 / +15.4 / +7.7 ps, cell area 25,728 um2, power 418.7 mW

The ECO's configuration failed:

.. code-block:: text

   SIGNOFF FAIL ncd_eco1 (not signed off): 26 passed; failed: gatesim, equiv, rtl; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  equiv     fail registers: 5 of 30535 registers' next states differ from the synthesised netlist:
                   u_registers.read_other[5] to [9]
   FAIL  rtl       (the same five registers against the RTL)
   FAIL  gatesim   fail final/test=registers,seed=1: ERROR at 739.924 ns: register 0027 reads 8080, expected 0000 under mask 00ff
                   fail synth/ and final/test=ring_reset,seed=6: watchdog (as on the base's netlists)
   PASS  frozen 9 of 9, slack 45 of 45, electrical 13 of 13, ir 2 of 2, clocks 22 of 22, drc 3 of 3, lvs 7 of 7,
         routing 6 of 6, bench 17 of 17, mutants 2 of 2, coverage 3 of 3, goals 4 of 4, and every other check

The cause is in ``eco/cones.py``: a net of the patched netlist was taken over from the layout because their random words were equal, and both were wide decodes of the register file's read that 1,024 random words never set, so equal words did not mean equal functions.
The synthesized netlist passed the same bench, so the fault is the ECO's alone.
``make eco1-equiv`` (the equivalence checker on the ECO's netlist against the patched RTL) gave no answer within its budget (exit 2): its hints are the patched synthesis's intermediate netlists, whose internal names the ECO's netlist, built on the base's synthesis, does not share, and without them it found no relation between the registers.
The same check proves the patched synthesized netlist equal to the patched RTL in about a minute.
Every own check passed on both layouts: four-state reset, floorplan (longest chain 450), clock trunks, SLVT share 1.73%, the scan shift of all 72 chains, and the ring-reset test on both netlists of each in the project's simulator.
The ECO's 16 figures that r101 wrote to ``runs/signoff.csv`` are not committed, since they belong to the faulty netlist.

Frozen figures against the ECO's targets:

.. list-table::
   :header-rows: 1

   * - Figure
     - r101
     - r102
     - Target
   * - Cells added
     - 654
     - 730
     - at most 1,000
   * - Cells removed, resized, moved
     - 176, 0, 0
     - 244, 0, 0
     - removed cells listed under ``except``
   * - Nets rerouted
     - 1,416
     - 1,552
     - at most 2,500

Before and after (sign-off at SS unless named; before is the rebuilt base, equal to r99):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (r101, = r99)
     - ECO r101
     - ECO r102
   * - Setup func SS / TT / FF, ps
     - +21.2 / +125.4 / +174.4
     - +15.0 / +125.4 / +174.7
     - +21.2 / +124.9 / +174.7
   * - Hold func SS / TT / FF, ps
     - +26.7 / +15.4 / +7.7
     - +26.7 / +15.4 / +7.7
     - +26.7 / +15.4 / +7.7
   * - Worst data transition, ps (limit 70)
     - 69.65 at ``load_slew112299/A``
     - 69.65, the same pin
     - 69.65, the same pin
   * - VDD drop, worst and at ``clkbuf_macro_29``
     - 2.9873%, 20.9 mV, at that buffer
     - 2.9873%, 20.9 mV, the same
     - not run
   * - Cell area, um2; power, mW
     - 25,728; 418.7
     - 25,770; 418.8
     - not run
   * - Clock skew (sign-off), clock slew
     - 269.8 ps, 27.9 ps
     - 269.8 ps, 28.5 ps
     - not run

Run r102
--------

With nets of rare words copied (``RARE`` in ``eco/cones.py``), the patch has 353 gates and the stage removes 244 cells; the flow reads +15.85 ps setup and +8.02 ps hold after repair.
Sign-off ran on r102 for frozen, equiv, rtl, slack and electrical only (``--only``, 12 cores):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 227 s
   PASS  frozen       9 of 9 items passed, 391 s
   PASS  electrical   13 of 13 items passed, 778 s
   PASS  rtl          7 of 7 items passed, 779 s
   PASS  slack        45 of 45 items passed, 786 s
   figures: cells_added=730 cells_removed=244 cells_resized=0 cells_moved=0 nets_rerouted=1552
   SIGNOFF PARTIAL ncd_eco1 (not signed off): 5 passed

The gate-level runs, mutants, coverage, drc, lvs, ir, power and clocks were not run on r102, nor the own checks, the views or the model check; the next work is the whole ``make signoff`` of commit 3aaf62d or later.

Skew
----

``make clock-arrivals`` gives the late arrival at every ``core_clk`` flop at SS on the flow's extraction, on the base and on r101's ECO layout:

.. code-block:: text

   registers 29981
   spread 305.0 from u_core_reset.sync$_DFF_PN0_/CLK (220.6) to u_registers.gen_cb_stage[13].word[1]$_DFF_P_/CLK (525.6)
   spread_without_first 183.4 from u_post.pcm_clipped[0]$_SDFF_PP0_/CLK (342.2)
   quantile 0.001 376.6   0.5 397.5   0.999 514.0

The early end is the core reset synchronizer's last register, clocked six buffers below the port through ``clkbuf_reset_sync`` since release 1.3, on purpose, about 170 ps ahead of a leaf.
The late end is the codebook staging words, whose gated clocks pass a five-buffer delay chain (``clknet_cb_stage_delay_*``) for the macros' hold.
Without the reset register the spread is 149.4 ps on the base (from ``u_weight_read.weight_group[274]`` at 376.2 ps) and 183.4 ps on the ECO, where the new flop ``pcm_clipped[0]`` hangs on leaf 139, whose arrival is early (342.2 ps).
Sign-off's skew figure reads 269.8 ps on both; no limit bounds it.

Timing summary and bus census
-----------------------------

``make timing-summary`` on r101's ECO layout (flow extraction, each mode and corner in its own session) reads, in func: setup +9.7 ps (SS), +125.5 (TT), +175.3 (FF); hold +26.7 (SS), +15.9 (TT), +8.0 (FF); reset recovery +192.0 ps at SS; no endpoint violates in either mode.
``make bus-census`` on the same layout counts 64,011 repeaters on 25,939 nets: setup buffers 14,836, rebuilt logic 2,200, transition 40,130, hold 6,755, port 90; 55,291 of them sit on nets whose worst sink has over 20 ps of transition margin.
The largest trees are the weight staging words (5,930 repeaters), the store buffer (4,690) and ``scan_en`` (4,045).

Landing check
-------------

The landing check now extracts the routed database as sign-off does: on r101's base routed stage it reads setup +20.5 ps and hold +8.0 ps, where the global-route estimate it used before reads +2.8 and +7.9 ps (sign-off +21.2 and +7.7).

What failed or went unchecked
-----------------------------

* r101's ECO netlist is functionally wrong in five register bits (above), so release 1.4 is not delivered.
* ``make eco1-equiv`` gives no answer on the ECO's netlists (exit 2), so the project's own equivalence check of the ECO does not pass; sign-off's equiv and rtl checks are the proofs that stand.
* r102 has had only the sign-off checks named above.
* CI took 2,044 s beside r101 on a machine loaded to about 20 runnable threads, over release 1.3's 1,797 s; alone, at commit 10420d8 (the fix and these records), it passed in 1,304 s.
* The bench's runs take 46 s together on the patched copy (sign-off aims at 40 s), most of it the wrap of the clip case.
