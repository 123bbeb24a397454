r09: the last failing stages shortened
======================================

r09 carries the RTL of the final commit: the lane multiply in three stages with a carry-select accumulate, the codebook's nibble products, a registered register read, a carry-save requantization, copies of the state-memory address beside its macros, and the hidden-state byte write with constant byte selects.
Synthesis gave 106,271 cells and 30,512 registers, so the scan ports grew to 72 (68 core chains of at most 440 flops, one PCM chain, three ring chains).
Routing took 10 minutes on 8 threads and left no violation and no unrouted net.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - WNS, global-route parasitics (ps)
     - -98
     - -115
   * - TNS (ps)
     - -29,773
     - -12,077
   * - Failing endpoints (core_clk, of the worst 60 reported)
     - 61
     - 61
   * - Hold WNS (ps)
     - 2.7
     - 4.3
   * - Global-route overflow (edges)
     - 881
     - 1,665
   * - Utilization after placement
     - 66.0% (r07)
     - 66.9%

TNS fell by 60%, but the worst path grew.
It is now the codebook macro's read into its byte register, where the macro's clock arrives 111 ps after the register's (516 ps against 405 ps), so the skew between the macros and the registers around them decides it::

   Startpoint: u_codebook.gen_macro[1].u_sram.u_macro
   Endpoint: u_codebook.macro_byte[1][3]$_DFF_P_
            516   516   clock network delay (propagated)
      1   267   782 v u_codebook.gen_macro[1].u_sram.u_macro/rd_out[75] (fakeram_256x128)
            405  1094   clock network delay (propagated)
                 -115   slack (VIOLATED)

The tree builder puts the macros' clock pins on a tree of their own.
The next step is the plan's: take the macro clock pins off before the tree is built and hang them on the register tree after it, which also moves the weight macros' address inputs (12 of the failing endpoints) and the row registers behind them.
The clock trunk report finds the same kind of stubs as in r08 (216 of 1,194 trunk nets).

The routed netlist of r09 holds 242,100 cells without fill and taps, against 106,300 from synthesis: setup repair added 57,900 buffers and 35,900 inverters (``rebuffer*``), hold repair 27,400 buffers and transition repair 12,200.
The plan assumed about 80,000 placed cells.
The rebuffering comes from repair chasing misses that are set by logic depth and macro skew, so the cell count should fall once those are mended; the next run should also hold repair back with an area price before the tree.
