Area and power recovery: runs r66 to r93 and r95
================================================

Release 1.2 (r63) placed 207,642 standard cells after the tree and repairs against 105,751 from synthesis, with a cell area of 28,546 um2 and 426.9 mW on the workload run (59.4 mW of it standard cells).
The targets of release 1.3 are a cell area of at most 25,000 um2 and a workload power of at most 421.0 mW (both goals in ``signoff/ncd.toml``), and at most 170,000 placed cells, in the same outline and under every locked limit.

Census of r63
-------------

``make bus-census`` follows each synthesized driver through the buffers and inverters that the layout added to its synthesized sinks, and reports each tree's span, routed length by layer, repeaters and the worst transition at its sinks at SS.
On the routed database of r63 (with the hand-off SPEF of r63) it counts 99,477 repeaters on 42,970 trees.

.. code-block:: text

   place                            nets   sinks  span um routed um  M2-M3  M4-M5  M6-M7  setup  trans   hold repeaters   a net  /100um   slew  margin
   MAC array                       16664   84128      7.7      10.7   59.8   34.6    5.6  22342    949   1243     24534    1.47   19.13   55.7    14.3
   macro address and write data     1559   10862    217.6     270.0   22.9   28.9   48.1  16865   5096   1503     23464   15.05    6.92   61.4     8.7
   control                          9204   58505     20.0      25.8   40.6   44.2   15.2  13614   2066   1373     17137    1.86    9.29   55.0    15.0
   weight bus                       5107   15632     71.6      79.5   29.3   44.4   26.4  14530   2186    195     16911    3.31    4.62   59.5    10.5
   post-processing                  6624   24580      9.5      10.6   47.3   39.7   12.9   7885    359    695      8939    1.35   14.14   48.8    21.2
   codebook and state               3129   12997     29.9      33.3   33.4   45.9   20.8   5585    485    170      6240    1.99    6.66   55.6    14.4
   activation broadcast              559    2997     40.2      44.4   27.5   49.8   22.7   1264     81     94      1439    2.57    6.40   49.3    20.7
   scan paths                         89     104    164.2     169.6   29.8   46.0   24.2    555     78     59       696    7.82    4.76   48.0    22.1
   all                             42970  209845     28.3      34.0   34.2   38.7   27.2  82722  11333   5332     99477    2.32    8.19   61.4     8.7

The largest trees were the outputs of the weight pair registers (7,559 repeaters on 2,014 nets of 77 um), the weight staging word to the weight macros (7,201 on 507 nets of 241 um, 62.8% of the wire on M6 and M7), the inputs of the pair registers (6,572), the sequencer's store buffer to the state macros (5,679) and the scan enable (4,298).

Three readings decided the work.

* 98,817 of the 99,477 repeaters (99.3%) sit on trees whose worst sink has over 20 ps of transition margin, and 82,722 are setup buffers, so the repeaters were bought for delay, not for the transition limit.
* On global-route parasitics of r63 most ends near these trees have 100 to 300 ps of setup slack (the weight row registers 100 to 300 ps, the pair registers 150 to 250 ps), and 65,742 of the 81,797 setup buffers drive paths with over 100 ps.
* Long trees run mostly on M4 to M7 (nets of 200 to 400 um: 23% of their wire on M2 and M3, 30% on M4 and M5, 47% on M6 and M7), yet carry a repeater every 12 to 20 um of span.

Timing-driven global placement inserts the setup buffers (86,226 at 3_3 in r63) in two repair passes on an unfinished placement and the platform's single wire resistance, and nothing later takes them out: the power recovery after global routing (``repair_timing -recover_power 100``, with a setup margin of 10 ps or of 0) changed no cell on r63's database, and neither did setup repair with spare slack given to area.

Standard-cell power of r63 by kind, from the sign-off power report: registers 29.2 mW, clock tree 17.3 mW, setup buffers 6.8 mW, synthesized logic 4.4 mW, transition buffers 0.9 mW, rebuilt logic 0.4 mW, hold buffers 0.3 mW, clock gates 0.2 mW.
Buffers alone could not give the 5.9 mW asked for; 1,024 ring-node FIFO bits and about 2,000 sequencer, register-file and post-processing bits that hold behind an enable were clocked every cycle at 1.8 uW each.

What was kept
-------------

**Clock gates from synthesis.** Synthesis turns register enables into ``ICGx1`` clock gates: 553 gates over 3,095 register bits (the ring node's response FIFO, the sequencer's per-call counters and store buffer, the register file's layer tables, post-processing's pack word and more), with no gate for 1,112 bits in small sets and 338 with late or untimed enables.
It removes 4,316 cells of enable multiplexers (101,435 synthesized cells against 105,751).
The gates' test enable is tied low by synthesis, and the floorplan stage connects it to ``scan_en``, as the RTL's own gates are (``flow/scan_swap.tcl``), so that every register shifts in scan mode.
The routed netlist of r72 was proved equivalent to the RTL with ``scan_en`` and ``test_mode`` at 0, and the scan shift of all 72 chains, the floorplan, clock trunk, SLVT share and four-state reset checks passed on it.
The RTL is unchanged.

**Unbuffering after global routing** (``flow/post_grt.tcl``).
On global-route parasitics, every repeater tree that holds inverters goes whole when each of its cells has over 120 ps of setup slack (its loads of even parity join the driver's net, the others one new inverter), then every setup buffer with over 50 ps of slack goes.
The nets are buffered again for the transition limit with 5% in hand, and setup (10 ps in hand) and hold (5 ps) are repaired.
Trees with inverters go only above 120 ps because at 50 ps setup repair had to put 15,252 buffers back (r79).

Runs
----

Runs r66 to r71 and r74 to r81 and r84 to r90 stop after global routing; the others are taken to GDS.
Placed cells are the census's count after global routing (and final, where reached), taps and fill apart; area is the standard-cell area of the final database, or the design area that global routing reports (macros and taps included; r63: 116,108 um2).
Slack is the flow's own, in ps, after global routing and, where reached, after the routed ECO.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from r63
     - Placed cells
     - Area
     - Setup, hold
     - Kept
   * - r66
     - Timing-driven placement keeps none of its repairs
     - 204,660
     - 116,108 at global route
     - +16.4, +8.0; 77 edges over capacity
     - no: the placement repair then buffers 42,252 nets for transition and the tree repair adds 53,710 setup buffers
   * - r67
     - Wire resistance for estimates given through the platform's setting
     - 207,642
     - equal to r63
     - +13.1, +7.5
     - no: the flow reads the platform's own file, so this was r63 again; it showed the flow repeats exactly
   * - r68
     - Spare slack given to area in placement
     - 208,733
     - 
     - +8.1, +7.7
     - no
   * - r69
     - Signal wires priced at 0.0215 kOhm/um before routing (the layer mix of long nets)
     - 200,681
     - 115,778 at global route
     - +18.5, +8.1
     - no, see r77
   * - r70
     - Timing-driven placement keeps only its second repair pass
     - 203,752
     - 115,906 at global route
     - +17.4, +8.5
     - no, see r78
   * - r71
     - Clock gates from synthesis
     - 197,248
     - 115,429 at global route
     - +21.3, +7.1
     - yes
   * - r72
     - r71 with unbuffering of setup buffers over 50 ps
     - 173,500; final 173,628
     - 25,791 um2
     - +16.8, +7.2; +20.3, +7.9 after the ECO
     - yes; sign-off power 418.77 mW, setup +24.2 ps, hold +5.3 ps, transition check passed; equivalence and own checks passed
   * - r73
     - Unbuffering alone, without clock gates
     - 194,554; final 194,660
     - 27,258 um2
     - +17.9, +7.1; +29.1, +5.9
     - no
   * - r74 to r76
     - r72 with thresholds 30 or 50 ps and transition margins 5 or 0%, placement transition buffers included
     - 
     - 113,252 to 113,319 at global route (r72: 113,346)
     - 
     - no: under 0.1%
   * - r77
     - r72 with the wire resistance of r69 in placement and the tree
     - final 187,529
     - 26,852 um2
     - +4.7, +7.5; +11.7, +8.9
     - no: repair after global routing found more to mend
   * - r78
     - r72 with the placement repair of r70
     - final 171,247
     - 25,578 um2
     - -133.9; -109.2 after the ECO
     - no: the tree stage left the post-processing pack address 132 ps short
   * - r79
     - r72 with whole inverter trees over 50 ps taken off
     - 176,444
     - 113,781 at global route
     - +24.4, +7.8
     - no: setup repair put 15,252 buffers back
   * - r80, r81
     - Inverter trees over 120 ps (r80) or 200 ps (r81)
     - 166,664 (r80), 170,507 (r81)
     - 113,078 (r80), 113,262 (r81) at global route
     - +17.7, +7.5 (r80); +13.4, +7.3 (r81)
     - r80
   * - r82
     - r80 taken to GDS (the flow of commit 015ff0a)
     - 166,664; final 167,124
     - 25,540 um2
     - +17.7, +7.5; +22.6, +8.2 after the ECO
     - yes
   * - r83
     - r82 with a lower price of area per period for the repairs, given through the environment
     - final 167,124
     - 25,540 um2
     - equal to r82
     - no: the netlist came out identical, so the setting was not taken
   * - r84 to r86
     - r82 with transition margin 0% or setup margin 5 ps after global routing
     - 165,774 to 166,605
     - 112,985 to 113,077 at global route (r82: 113,078)
     - +17.6 to +23.1
     - no: under 0.1%
   * - r87 to r90
     - r82 with placement seeds 2, 3, 4 and 5
     - see Congestion relief
     - 
     - -40.8, -4.1, -30.3, +9.6 (hold +7.3 to +8.2)
     - 
   * - r91
     - r82 on 8 threads (r82 ran on 7)
     - equal to r82 at every stage
     - equal
     - equal
     - the flow repeats at either thread count
   * - r92
     - r82 buffering for transition after global routing by planning every net anew
     - 167,054
     - 113,102 at global route
     - +19.1, +7.4
     - no
   * - r93
     - r82 with the kit's hold delay cells (HB1 to HB4) free for the hold repair after global routing
     - 169,813
     - 113,269 at global route
     - +9.5, +7.5
     - no

Congestion relief
-----------------

The relief rounds after global routing (``r42-r63-overflow.rst``) were kept, because four of five placement seeds of the 1.3 flow still come to them with gcell edges over capacity:

.. list-table::
   :header-rows: 1

   * - Seed
     - Run
     - Relief rounds
     - Edges over capacity after them
     - Setup at global route (ps)
   * - 1
     - r82
     - 1
     - 0
     - +17.7
   * - 2
     - r87
     - 40 (all)
     - 1
     - -40.8
   * - 3
     - r88
     - 0
     - 0
     - -4.1
   * - 4
     - r89
     - 18
     - 0
     - -30.3
   * - 5
     - r90
     - 10
     - 0
     - +9.6

Seed 2 ends with one edge over capacity, which would fail the landing checks, so the relief does not reach zero on every placement; the release draws seed 1.
These seeds were not run again with the flow of r99.
Seeds 2 and 4 reach global routing with the post-processing pack address short by 31 and 33 ps after the tree stage, and setup repair after unbuffering then spends 15,000 to 16,000 buffers and still misses; the seeds of release 1.2 ranged from -15.5 to +23.8 ps at global route.

After these, r95 left the scan flops free for sizing in the layout (the flops drive many of the long write-data and pair-register nets through one buffer): global routing came to 113,784 um2 of design area (r82: 113,078) at +5.1 ps, and the run was stopped there.
