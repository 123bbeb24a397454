Runs r19 to r23: clock trunk nets below M6
==========================================

Every run lays out the frozen RTL of commit e3980c1 with the flow of r18 and one change to the post-CTS hook.
The figures are the flow's own after the routed ECO and the clock trunk report (``scripts/clock_trunks.py``) on the final DEF, counted by the report as corrected in commit 9392983.

On r18 the report failed on 84 of 980 trunk nets.
Each failing net joined two pins that stood within a cell's width of each other, such as a clock gate's output and the input of its first tree buffer 0.09 um away, with a few tenths of a micron of M2 and M3 and no wire on M6 or M7: the global router saw such a net inside one routing cell, so it gave it no guide on the trunk layers.

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Change in the post-CTS hook
     - Setup, hold (ps)
     - Overflow
     - Trunk nets failing
   * - r19
     - 4
     - a clock gate's first tree buffer within 1.5 um of the gate moves 2 um away along its row (259 moved)
     - +19.5, +6.9
     - 33
     - 44 of 1,020
   * - r20
     - 4
     - every tree buffer within 1.5 um of its driver moves (394)
     - +17.4, +5.7
     - 15
     - 8 of 1,056, all nets that feed a clock gate from a tree buffer
   * - r21
     - 4
     - clock gates too, repeated until nothing moves (481, then 34)
     - +15.2, +7.0
     - 16
     - 1 of 1,063
   * - r22
     - 8
     - r21, and the moves repeated after the clock buffers are sized (24 cells moved back and forth for four rounds)
     - +6.0, +6.3
     - 30
     - 2; not kept
   * - r23
     - 8
     - r21's hook (commit 5a836df)
     - +15.2, +7.0
     - 16
     - 1 of 1,063

r23 on 8 threads gave the same figures as r21 on 4.
The net left, ``clknet_7_0_0_core_clk``, joins two tree buffers that legalization put side by side after the move, with 0.22 um of wire below M6; it stays in ``signoff/pending``.
Router DRC was 0 in every run.
