Runs r24 to r29: where the repair cells come from
=================================================

Synthesis gives 105,751 cells, and r23 held 222,309 placed cells after the clock tree and the repairs (taps, fill and macros not counted), where the size plan had allowed 13,000 for tree, setup and hold repair together.
These runs count the cells after every stage with ``make census`` (``flow/cell_census.tcl`` and ``scripts/cell_census.py``), find the cause of each large group, and fix what can be fixed without missing a target.
Every run lays out the frozen RTL of commit e3980c1 on 8 threads, and r24 to r27 were judged at global route before they were routed.

The census names a cell's kind by the step that added it (setup rebuffering, logic rebuilt by setup repair, transition and load repair, hold repair, the clock tree, port buffers) and its place by the pins that its output reaches through other added cells, or the unit of the registers in the cone behind them.

Counts by stage
---------------

r23, the layout of the last sign-off record:

.. code-block:: text

   stage               synthesis  setup_buffer  setup_logic  transition   hold   clock  port    total
   2_1_floorplan         105,769           174            0           0      0       0     0  105,943
   3_3_place_gp          103,931        86,226            0           0      0       0   119  190,276
   3_4_place_resized     103,859        86,226            0      10,196      0       0   119  200,400
   4_1_cts               101,092        82,245        5,970       8,938 14,368   2,599   105  215,317
   5_1_grt               100,600        81,994        6,586       9,042 21,378   2,599   105  222,304
   6_final               100,600        81,994        6,586       9,047 21,378   2,599   105  222,309

r27, the flow of commit 1768645:

.. code-block:: text

   stage               synthesis  setup_buffer  setup_logic  transition   hold   clock  port    total
   2_1_floorplan         105,769           174            0           0      0       0     0  105,943
   3_3_place_gp          103,931        86,226            0           0      0       0   119  190,276
   3_4_place_resized     103,859        86,226            0      10,196      0       0   119  200,400
   4_1_cts               100,516        83,495        5,070      11,066  4,341   2,599    90  207,177
   5_1_grt                99,678        83,018        7,274      11,457  6,017   2,599    90  210,133
   6_final                99,678        83,018        7,274      11,457  6,017   2,599    90  210,133

The 174 setup buffers at the floorplan come from synthesis, and the synthesized count falls where repair rebuilds logic (setup_logic).
The routed ECO of r27 only swapped threshold voltages, so its count equals global route's.

Added cells of the final layout by place, r23 and r27:

.. code-block:: text

   place                           r23 total  of which hold   r27 total  of which hold
   clock tree                          2,599              0       2,599              0
   scan paths                         17,781         15,992       5,074          1,310
   scan enable                         3,823              0       3,739              0
   macro read data                         5              0          37              0
   macro address and write data       25,861          2,467      25,345          2,236
   MAC array                          21,810          1,166      22,110            941
   weight bus                         16,747            245      17,046            212
   activation broadcast                1,286             71       1,297             27
   post-processing                     9,704            769      10,064            687
   codebook and state                  6,769            119       6,727             77
   control                            14,899            549      16,117            527
   unattributed                          425              0         300              0

Hold repair on scan paths
-------------------------

In r23, 15,992 of the 21,378 hold buffers sat on shift paths.
Tracing each scan input back to the flop ahead of it showed the cause: of 14,981 shift paths whose two flops hang on different leaves of the clock tree, 8,032 needed hold buffers, against 9 of 13,390 paths within one leaf.
The chains had been stitched by location before the tree existed, so they crossed leaves 16,167 times.

``flow/scan_reorder.tcl`` now reorders the chains after the tree is built.
Each clock's flops are grouped by leaf net, the groups are laid in columns of equal flop count that run north and back south (so every chain keeps both ends by the south scan pins), and the chains are cut from that order at their stitched lengths; a synchronizer's first stage never ends a chain.
Leaf crossings fell to about 1,600, and hold buffers on shift paths from 15,992 to 1,310.
Long links between leaf groups took 1,900 more transition buffers, so the scan paths hold 5,074 added cells in place of 17,781.
The scan shift simulation of all 72 chains is the check of the new order.

Setup and transition repair
---------------------------

About 90,000 buffers are setup and transition repair in every run, and the census puts them on the die-wide buses: the write data and addresses of the 41 macros (25,345 in r27), the MAC lanes (22,110), the weight bus from 16 weight macros to 64 lanes (17,046), the scan enable to 30,512 flops (3,739), and the control fan-out (16,117).
These nets span up to 500 um at a 70 ps transition limit at SS, which needs a repeater every 30 to 60 um.

r24 tested whether timing-driven placement, which keeps the buffers of its repair under ideal clocks (86,226 in r23), was the cause: with ``GPL_KEEP_OVERFLOW = 0`` placement kept none, the placement repair added 42,252 for transitions and the repair after the tree 81,005, so global route held 205,267 cells, 4,866 fewer than r27 with the same other changes, but the buffers that placement had spread were then crowded at the macro channels (292 gcell edges over capacity against 18).
The setting was not kept, since the overflow outweighed 2% of the cells.

r26 repeated r25's post-tree repair with the repair set to give slack beyond the target back for area and power.
It inserted 18,253 buffers against 17,778 and resized 78,791 cells against 84,794, with a better worst slack at the end of that step (-36.9 against -52.5 ps before global route) but 62 endpoints missing against 34; it bought no cells back, and the setting was not kept.

Power recovery runs as a step after global route (``flow/post_grt.tcl``, ``repair_timing -recover_power 100`` with 10 ps of setup margin).
On r24, r25 and r27 it took nothing back: every pass was undone, also with a vectorless power test set, so it removes no buffer in this flow.
The flow's own power recovery (``RECOVER_POWER``) stopped with an error under two corners, because it reports power without naming a corner.

r28 let the hold repair after the tree use the delay cells (HB1xp67 to HB4xp67), because the hold chains to the write data of the two westmost weight macros, five buffers a pin, stood in the channel where global routing overflowed in r27.
Post-tree hold cells fell from 4,341 to 2,546, but setup repair took another 7,600 cells in the same step (216,065 placed in all against 210,133), and the overflow rose from 18 to 36 edges.
r29 ran the setup repair first with buffers alone and then the hold repair with the delay cells as well: hold cells after the tree fell to 2,465, the westmost channel still held 21 of the 23 edges that the congestion report lists, and the change was not kept either.

Global-route overflow
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change against r23's flow
     - Overflow at global route (edges)
     - Placed cells
     - Setup, hold after the routed ECO (ps)
   * - r23
     - none
     - 16
     - 222,309
     - +15.2, +7.0
   * - r24
     - placement keeps no buffers, scan reorder, clock spacing after every legalization
     - 292
     - 205,267 at global route
     - not routed
   * - r25
     - r24's scan reorder and clock spacing, soft placement blockages over the eight weight channels
     - 149
     - 217,297
     - +19.0, +8.0
   * - r27
     - r24's scan reorder and clock spacing
     - 18
     - 210,133
     - +20.8, +7.8
   * - r28
     - r27 and delay cells for hold after the tree
     - 36
     - 216,065
     - +30.7, +7.8
   * - r29
     - r27 and delay cells for the hold repair after the tree alone
     - 24
     - see the table of runs
     - see the table of runs

The overflow of r27 lies in gcell edges over their adjusted capacity by one track each, all with free tracks, 17 of the 18 in the channel between the two westmost pairs of weight macros (x 141 to 153 um, near y 75 and y 265) and one beside the activation macros.
The soft blockages of r25 emptied the channels, but global placement then lengthened the wires by 22% (HPWL 1.64 to 2.00 mm) and the overflow moved to the channel mouths.
More congestion rounds (30 to 200) left r28's first route at 45 edges; a region adjustment can only take capacity away (385 edges with 10% taken in the channels).
The detailed router cleared every such edge in r23 to r28 with no violation.
Overflow before detailed routing stays open.

Clock trunks
------------

The clock spacing pass now runs after the last legalization of the tree step and again after global-route repair, and tries further places (along the row, on the driver's other side, rows above and below) when legalization puts a cell back.
On r25 and r27 every one of 974 and 1,064 trunk nets is at 100% on M6 and M7.
