Clock trunks of layout r27
==========================

The clock trunk report (``scripts/clock_trunks.py``) was run on the final DEF of r27, the frozen RTL of commit e3980c1 laid out by the flow of commit 1768645.
A trunk is a clock net none of whose sinks is the clock pin of a register or a macro, so the clock-gate outputs, the tree's upper levels and the leaf buffers that feed clock gates all count as trunks, and the three clock ports as well.
Wire is summed by layer from the routed segments, vias are left out, and so is pin access (a piece below M6 shorter than 0.5 um that joins a pin to its via stack).

Every one of the 1,064 trunk nets has all of its wire on M6 and M7, 29,026 um in all (about 11,910 um on M6 and 17,120 um on M7 when the per-net figures are summed), and the report passes.
``clknet_7_0_0_core_clk``, the net that still failed in r23 with 0.22 um below M6, now has 3.0 um on M6 and M7 alone.
Trunk nets run from 1.3 um to 158.8 um, with a median of 8.8 um, and the longest are the roots of the gated clocks of the frame input entries (``u_frame_in``) and the codebook.

Summary lines and a sample of the per-net lines of ``clock_trunks.txt`` (wire in um), with the verdict that the script prints when it is run again on the same DEF:

.. code-block:: text

   net  wire_um  on_M6_M7_pct  by_layer
   _038513_  2.9  100.00  M6:2.0 M7:1.0
   _038514_  5.9  100.00  M6:3.9 M7:2.0
   _038521_  3.9  100.00  M6:3.9
   _038547_  2.9  100.00  M6:0.2 M7:2.6
   ...
   clknet_0__038766_  158.8  100.00  M6:61.7 M7:97.1
   clknet_0__038768_  146.0  100.00  M6:31.3 M7:114.8
   clknet_0_core_clk  83.0  100.00  M6:61.8 M7:21.2
   clknet_0_pcm_clk  67.3  100.00  M6:40.5 M7:26.8
   clknet_0_ring_clk  77.7  100.00  M6:0.7 M7:77.0
   clknet_1_0_0_pcm_clk  112.9  100.00  M6:69.6 M7:43.3
   clknet_1_0_0_ring_clk  77.6  100.00  M6:28.8 M7:48.8
   clknet_5_13__f__038628_  139.4  100.00  M6:85.0 M7:54.4
   clknet_7_0_0_core_clk  3.0  100.00  M6:2.1 M7:0.9
   clknet_7_2_0_core_clk  153.3  100.00  M6:80.2 M7:73.1
   ...
   clknet_leaf_51_core_clk  59.2  100.00  M6:31.8 M7:27.4
   clknet_leaf_52_core_clk  1.4  100.00  M6:0.7 M7:0.7
   clknet_leaf_54_core_clk  82.2  100.00  M6:43.5 M7:38.7
   clknet_leaf_5_core_clk  90.1  100.00  M6:39.9 M7:50.2
   clknet_leaf_9_core_clk  2.1  100.00  M6:2.1
   core_clk  2.7  100.00  M6:1.0 M7:1.7
   pcm_clk  2.2  100.00  M6:2.2
   ring_clk  4.2  100.00  M6:2.6 M7:1.7
   1064 trunk nets, 1866 leaf nets; trunk wire 29026.1 um, 100.00% on M6 and M7
   CLOCK TRUNKS PASS

The flow holds the same 1,064 nets to M6 and M7 before global routing (``flow/pre_grt.tcl``, ``trunk nets held to M6 and M7: 1064``).
The 1,866 leaf nets, which reach register clock pins, are not judged by the report and may use any layer.
