Fixes of the release 1.3 candidate: runs r96 to r98
===================================================

Release candidate r94 (commit 2742169) failed sign-off on the gate-level ring-reset test and on eight reset-bypass transitions (``runs/r94-release-candidate.rst``).
Commit 701db6f left the ring node's enables ungated as a guess at the first, and commit 346ec69 lifted the case analysis on ``test_mode`` for the transition repair after global routing for the second.
Neither had been run when CI took commit 90c1b48, which holds both, and failed its landing checks after 1,639 s::

   setup_wns_ps -71.0117
   setup_tns_ps -17047.8
   hold_wns_ps 8.0027
   grt_overflow_edges 0
   ROUTE CHECKS FAIL: setup WNS -71.0 ps

Every run below is a clean build of the flow at 7 threads (6 for r97b) in a folder of its own; the flow is deterministic, and r96 repeats CI's failure.

r96: the ring node ungated (commit 90c1b48)
-------------------------------------------

Synthesis without the ring node's clock gates changes the netlist, and the layout moved with it: the first timing repair after global routing met 767 failing endpoints (r94: 4) and ended at -73.1 ps; after the unbuffering and repairs, global routing ended at -75.6 ps.
The worst path runs from the core reset synchronizer's last register, ``u_core_reset.sync``, through the test bypass and about 600 ps of buffers across 250 um, to a synchronous reset in the codebook::

   u_core_reset.sync$_DFF_PN0_/CLK        clock 461.7 ps (a leaf at the end of a 15-buffer branch)
   u_codebook.read_dim[0]$_SDFFE_PP0P_/D   data 1131.9 ps, clock 373.2 + 689 ps
   slack -79.7 ps

318 of the 849 worst paths from that register failed. In r94 the register stood at (224, 172) um with its clock at 404 ps, and its worst path had +42.1 ps; in r96 it stood at (258, 127) um with its clock at 462 ps.
A change of the ring node's clock gates thus moved one register and cost 80 ps, so the layout's timing depends on where placement puts a few registers; the reset register's tree clock (below) removes this for that register alone.
The other failures (to -71.0 ps) are short paths whose launch clocks arrive at 460 to 470 ps and capture clocks at 365 to 376 ps, the tree's usual spread.

Sign-off's gate-level check of r96's synthesized netlist ran all four starts of the ring-reset test for six minutes without an end, where a passing run takes about 20 s; it was stopped. Ungating the ring node does not cure the hang, and commit 3c7cd0b gates it again.

The ring-reset hang
-------------------

The gate-level build of sign-off's check on r94's synthesized netlist was repeated outside the project with a copy of the bench that prints its state every 200 ns and a line at the start of the process that releases an injected ring reset (``always @(negedge ring_rst_n)``).
The bench pulls ``ring_rst_n`` low at about 1.9 us; the bench's other process on that edge counts it (``ring_reset_count`` becomes 1), but the release process never prints its first line, so ``ring_rst_n`` stays low until the watchdog ends the run at 2 ms.
A process that a netlist cannot reach never starts on an edge that another process sees, so this is a fault of the simulator as that check builds it, not of the netlist.

The same bench, test and seed on the same synthesized netlist in the project's simulator, two-state from a random start with the kit's cell models, pass with the RTL run's notes at the same times (3,718.003, 12,968.205, 14,733.003, 14,823.003 and 16,573.003 ns) and ``BENCH PASS``, in about 9 minutes.
``make ring-reset-gates`` now runs that test on the synthesized and the final netlist from two random starts each and stands in for the two pending items (``signoff/pending``); it was seen to fail on a copy of the synthesized netlist in which the inverter on ``ring_out_valid`` is a buffer (errors from 138 ns on, ``ring_out word c60a without a start word``).
This stand-in covers that one test and its start-state model, not the other eleven tests, which sign-off's gate-level runs pass.

E1, r97 and r97b: the reset register's clock
--------------------------------------------

The core reset's synchronous fan-out (about 850 registers over the whole die) starts at one register on a leaf of the tree, so its slack follows where placement and the tree put that register.
Since commit be3896d the tree stage clocks it from the tree six buffers below the port through a buffer of its own beside it (``flow/post_cts.tcl``): in r97 its clock arrives at 231 ps at SS after global routing, against 404 ps on its leaf in r94, and the worst of its 849 paths has +21.0 ps. Its paths keep their hold, since each crosses the die through a buffered reset tree, and the synchronizer's own first stage gains setup.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Reset register's clock
     - Setup at global route, ps
     - Setup after the routed ECO, ps
     - Hold after it, ps
   * - r96
     - ring node ungated
     - leaf
     - -75.6
     - 
     - 
   * - E1 (from the tree stage of r96)
     - ring node ungated
     - tapped
     - -66.3 (183,237 cells)
     - 
     - 
   * - r97b (commit 3c7cd0b)
     - r94's
     - leaf
     - +18.6
     - -6.8 (TNS -13.1)
     - +7.6
   * - r97
     - r94's
     - tapped
     - +12.4
     - +12.4
     - +7.7

Every run ended global routing with no gcell edge over capacity and detailed routing with no violation.
r97b shows that the r94 netlist with commit 346ec69 alone misses setup after routing; r97 passes the landing checks.

r98: a clean sign-off run of commit f84663d
-------------------------------------------

Run r98 is ``make signoff THREADS=8 SIGNOFF_JOBS=10`` in a clean checkout of commit f84663d (r97's flow, with the stand-in check and the pending rows) with an empty build folder, beside a CI run of the same commit, which passed in 1,963 s.
Its layout equals r97's. The sign-off command was stopped after 69 minutes, before drc, goals and record had reported, once the IR check had failed and the cause below was found; its log up to then reads::

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       22 of 22 items passed
   PASS  power        5 of 5 items passed
   PASS  routing      6 of 6 items passed
   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 3.0096 % (at most 3), 21.1 mV at clkbuf_macro_29 (373.464, 257.31)
   OPEN  gatesim      22 of 24 items passed   (the two pending ring-reset items)

and every other check that ran passed (lock, size, design, bench, structure, placement, coverage, crossings, equiv, grid, lvs, parasitics, corners, rtl, exceptions, constrained, sdc, macros, mutants).
The reset-bypass pins that failed in r94 now pass the transition limit: the repair after global routing sees them with the case analysis lifted (commit 346ec69).
The own checks all passed, ``make ring-reset-gates`` on both netlists from two starts each among them, and the hand-off views were built and read back, and ``make model-check`` passed on them (reset bound +0.04 to +0.19 ps).

The census shows why the drop rose: r98 placed 181,833 cells (r94: 167,124), with 23,546 setup buffers (r94: 8,805).
The unbuffering after global routing took off 40,933 setup buffers with over 50 ps of slack, as in r94, but among them the buffers that split wide control nets, and the transition repair rebuilt those nets as chains of load buffers; setup after it read -180.9 ps from ``u_sequencer.select[3]`` through four such buffers in series (fan-outs 9 to 14), with 495 endpoints failing (r94: -98.6 ps, 236).
Setup repair then added 15,873 buffers (r94: 734).

X1 and X2: keeping the buffers of wide nets
-------------------------------------------

From r98's tree stage, the unbuffering kept each setup buffer whose removal would leave a net of more loads than a bound; the bound is the fan-out of a net that one small driver still takes under the transition limit.

.. list-table::
   :header-rows: 1

   * - Run
     - Bound
     - Kept, removed
     - Transition and setup buffers added after
     - Cells at global route
     - Setup after repair, at the end of global routing, ps
   * - r98
     - none
     - 0, 40,933
     - 31,437 and 15,873
     - 181,427
     - +18.2, +12.4
   * - X1
     - 12 loads
     - 5,300, 36,107
     - 24,876 and 794
     - 168,796
     - +16.5, +2.8
   * - X2
     - 24 loads
     - 305, 40,634
     - 31,168 and 673
     - 169,997
     - +14.3, +8.5

X1 ended global routing after 1 relief round and X2 after 8, both with no edge over capacity.
X1 routed with setup +2.8 ps and hold +7.9 ps on the flow's figures after the routed ECO, no router violation and no unrouted net, and was kept (commit db0838b) for its cell count; the 13.7 ps that its setup lost between the repair and the end of global routing go to hold repair and the legalization and relief moves after it, and were not traced further.
A clean sign-off run of that commit is release 1.3's run r99 (``r99-release.rst``).
