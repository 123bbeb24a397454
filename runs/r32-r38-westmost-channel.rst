Runs r32 to r38: the overflow of the westmost weight channel
===========================================================

Global routing of r31 left 18 gcell edges over their adjusted capacity, each by one track with free tracks, and 17 of them lay in the channel between the two westmost pairs of weight macros (x 141 to 151 um).
A rebuild of r31's commit on the machine of these runs gave the same figures (18 edges, +20.8 ps setup and +7.8 ps hold after the routed ECO, 210,133 placed cells).
The router ends its congestion rounds once every edge over its adjusted capacity has a free track, which is why more rounds changed nothing in r28.
Every run lays out the RTL of e3980c1 on 4 or 8 threads; r36 is the flow of commit c948013.

Cause
-----

The westmost channel held far more hold buffers than the other channels, and weight staging registers besides (cells in the channel halves on the global-route database of the r31 rebuild):

.. list-table::
   :header-rows: 1

   * - Channel half
     - Cells
     - Hold buffers
     - Weight staging registers
   * - westmost, north
     - 3,175
     - 465
     - 90
   * - westmost, south
     - 2,903
     - 221
     - 5
   * - second, north
     - 2,547
     - 10
     - 0
   * - second, south
     - 2,604
     - 12
     - 0

The 544 weight staging registers (32 words of 17 bits) drive the write data of all 16 weight macros, and the placer puts them at the west end of the band, toward the ring port, where several words landed inside the channel.
Sorted by the macro pin at the end of each chain, the 6,017 hold cells of r31 protect weight write data (612), codebook write data (165), state memory write data (896), activation write data (183) and other macro pins (182), scan inputs (1,322) and register inputs (2,550).
The staging words' gated clocks reach their flops well before the macro clock pins, and the macros ask for 50 ps of hold, while the same paths have a two-cycle setup (global-route parasitics, FF for hold and SS for setup):

.. code-block:: text

   187.8 ^ u_registers.gen_weight_stage[0].u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
   201.8 ^ u_registers.gen_weight_stage[0].word[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   293.9 v u_weight_read.gen_macro[0].u_sram.u_macro/wd_in[10] (fakeram7_256x256)
   260.0 ^ u_weight_read.gen_macro[0].u_sram.u_macro/clk (fakeram7_256x256)
    50.0   library hold time
    15.6   slack (MET), after three setup buffers on the way
   macro 0 setup slack 895.2, macro 15 hold slack 89.9

Where a staging register stands beside a westmost macro, the path is too short, and hold repair strings up to seven buffers on each of its pins in the channel.
The other channels lie 80 um and more from the registers, and their wire gives the hold.

Changes tried
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change against r31's flow
     - Overflow (edges)
     - Setup, hold after the routed ECO (ps)
     - Placed cells
   * - r31
     - none (rebuild)
     - 18
     - +20.8, +7.8
     - 210,133
   * - r32
     - staging registers held to a 30 x 30 um box in the middle of the band, 60 um east of the west street
     - 95
     - -49.2, -4.4
     - not counted
   * - r33
     - the same box 40 um further east, beside the activation macros
     - 97
     - +23.0, +5.6
     - 217,534
   * - r34
     - the box at the west end of the band, 16 um clear of both rows (163 edges with r35 as well)
     - 166
     - -40.7, +3.8
     - not counted
   * - r35
     - westmost channel 2.16 um (40 sites) wider, taken from the west street
     - 18
     - +17.9, -1.2
     - 209,662
   * - r36
     - each staging word's gated clock through five BUFx2 (SLVT) ahead of its flops (kept)
     - 8
     - +20.3, +7.8
     - 207,890
   * - r37
     - r36 and r35
     - 2
     - +4.8, +7.1
     - 206,877
   * - r38
     - r37, and the west street's pin span narrowed by the same 2.16 um
     - 36
     - +16.6, +6.8
     - not counted

The boxes took the hold chains out of the westmost channel but lengthened the broadcast to the far macros: in r33 the cells on macro address and write data rose from 25,345 to 28,271, and the overflow moved to the channel nearest the box (26 edges in the second channel).

The count moves with the placement draw, so r31's flow, r36, r37 and r38 were placed again with other seeds of the global placer:

.. list-table::
   :header-rows: 1

   * - Flow
     - Seed 1
     - Seed 2
     - Seed 3
   * - r31
     - 18
     - 20
     - 8
   * - r36
     - 8
     - 10
     - 15
   * - r37
     - 2
     - 68
     - not run
   * - r38
     - 36
     - 47
     - not run

The wider channel cleared the westmost channel in each draw, but overflow then gathered at the middle of both rows' inner edges, where the pair registers of the four channels meet at the row registers of the weight bus, and its count ranged from 2 to 68.
It was not kept, and neither was r38, which a wider channel would need so that no ring pin lands over the corner of a macro.

Result
------

r36 was kept (commit c948013).
The five buffers delay each word's clock by 45.8 ps at FF, which is spent from the two-cycle setup of the staging paths.
At global route, the worst setup slack from the staging registers to the register read-back rose from +51.2 to +92.9 ps at SS, because the hold buffers on those nets went, into the staging registers it fell from +76.9 to +65.0 ps, and their worst hold slack from +17.3 to +15.4 ps at FF.
Hold buffers on weight write data fell from 612 to 82 and on codebook write data from 165 to 3, the westmost channel halves hold 94 and 6 hold buffers, and the tree has 240 more cells (2,839 in all).

.. code-block:: text

   stage               synthesis  setup_buffer  setup_logic  transition   hold   clock  port    total
   4_1_cts                99,754        81,930        6,547      11,090  3,832   2,839    90  206,082
   5_1_grt                99,445        82,175        6,798      11,231  5,312   2,839    90  207,890
   6_final                99,445        82,175        6,798      11,231  5,312   2,839    90  207,890

The overflow is not closed.
Six of r36's eight edges lie in the north half of the westmost channel, where 90 staging registers still stand, and two in the channel of the middle state memory tier (x 470 um), whose write data from the sequencer's store buffer carries 901 hold buffers.
Those state memory paths are single-cycle with 32 ps of setup slack at the nearest macros, so their launch cannot be moved as the staging words' was.
The detailed router left no violation in any of these runs.

The release flow adds two rules to r36, found in the sign-off builds r39 and r40: clock tree cells and clock gates keep off the M6 supply straps, and no scan chain begins or ends on a staging register (``r39-r41-release.rst``).
Its layout, r41, has 17 edges over their adjusted capacity at global route (10 in the north half of the westmost channel, 3 in the state memory channel at the east end, 4 elsewhere), and 207,642 placed cells with 5,332 hold cells.
