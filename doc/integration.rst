Hedonist-NCD integration notes
==============================

``ncd`` is one flat hard block with top module ``ncd`` on ASAP7, a die of 511.56 x 341.82 um with its origin at the lower left corner.
It holds 41 SRAM macros and, in layout run r63, 207,642 placed standard cells after the clock tree and timing repair, taps and fill not counted.
It takes three asynchronous clocks and one reset per clock, and it meets 1.45 GHz on ``core_clk`` at the slow corner with the 15-year aging derates.
Signals use M1 to M7, and M8 and M9 carry only the supply straps, which are the block's supply pins.
What the ports do is given in the interface specification, and the port budgets, the floorplan and the power grid in the specification.
The timing, clock, drop and power figures below come from the whole sign-off run r63 of release 1.2, which passed, unless another run is named; the next three sections give releases 1.6, 1.5 and 1.3.

Release 1.6 (clock-path transitions, not signed off)
----------------------------------------------------

Release 1.6 is release 1.5 with the clock tree mended to the 45 ps clock-path transition limit at SS that the hand-off sheet (section Targets) sets and the constraints hold at every corner; release 1.5's layouts broke it at SS (26 pins of the base and 43 of the ECO on the flow's extraction, up to 65 ps), and the sign-off command's electrical check does not report clock-path pins.
It is not signed off: in its release run r111 the sign-off command gives ``SIGNOFF OPEN`` on both layouts with the same open items as release 1.5, and the own clock-path report on the sign-off's parasitics finds one pin of the ECO's layout over the limit, ``clkbuf_leaf_2__038805_/A`` at 45.74 ps at SS, a leaf buffer of the base whose input the ECO's wiring beside it raised (record of run r111).
The chip should keep release 1.3's views until a release passes its whole run.
As built, it differs from release 1.5 as follows:

* Base clock tree: the routed stage swaps 14 clock gates to the SLVT flavour of the same outline and 2 to ICGx2, takes 7 clock buffers one size up (placed in free sites nearby), and adds 2 clock buffers (BUFx12f) beside their drivers, one taking the core reset synchronizer's clock buffer off a 59 um trunk net; worst setup and hold slack at sign-off are release 1.3's (+21.2 ps at SS, +7.7 ps at FF).
* ECO clock tree: the new clock gates' root buffers are BUFx12f, and two new clock buffers (BUFx4f) beside ``clkbuf_12_66__f_core_clk`` and ``clkbuf_12_64__f_core_clk`` drive the ECO's sibling leaf buffers, which had loaded those base nets to 65 ps.
* Timing at sign-off (r111, ECO): setup +8.1 ps at SS, +120.7 ps at TT and +173.2 ps at FF in ``func``; hold +10.8, +5.3 and +1.6 ps; worst data transition 69.65 ps at SS; clock-path transitions at most 44.45 ps at SS on the base and 45.74 ps on the ECO (one pin), under 40 ps at TT and FF.
* Drop and power: VDD 2.9997% (21.0 mV) on the ECO's layout, at the 3% limit, and 419.4 mW in the workload run at TT.
* Views: ``make handoff`` built the 11 views of r111's ECO layout and read each back (201 GDS cells, 480,885 netlist instances), and ``make model-check`` passes on them (reset checks +0.08 to +0.22 ps pessimistic; largest optimism 1.29 ps at FF, hold of ``scan_in[44]``).

Release 1.5 (functional ECO 1 with four mends, not signed off)
--------------------------------------------------------------

Release 1.5 is release 1.3's layout carrying, by a functional ECO, the register ``CLIPPED_SAMPLES`` at ring address 0x000A (interface specification, sections Registers and Clipped samples) and four mends of the RTL: the ring node answers correctly after a ring reset that cut a multi-word read, a GRU may have up to 128 units, GRU groups of ``LANES``/4 units are written in place at every ``LANES``, and a GRU whose output ring holds one vector reads h(n-1) whole.
Ports, pins, outline, macro places, the supply grid on M8 and M9 and the clock tree of release 1.3 stay, and every other cell keeps its place; the ECO adds about 7,200 cells and removes 1,501, in the west of the band by the register file and sequencer and in the east by post-processing.
It is not signed off: in its release run r110 (layout of commit 5cf8430) the sign-off command gives ``SIGNOFF OPEN`` on the ECO's layout, open only on the gate-level runs of the ring-reset test, which hang in that check's simulator and pass in the project's (pending with a ``tool:`` reason), and the own clock-trunk report fails on 450 of its 1,715 trunk nets (record of runs r109 and r110).
The chip should keep release 1.3's views until a release of the ECO passes its whole run.
As built, the ECO's layout differs from release 1.3 as follows:

* Function: ``CLIPPED_SAMPLES`` counts the PCM samples that requantization saturated, up to four a cycle, and is cleared by any write and by ``core_rst_n``; release 1.3 reads 0 there. A GRU with a ring of one vector takes about 33 cycles more a step.
* Scan: 713 new flops sit in the ``core_clk`` chains after the nearest flop with room, and 14 flops of release 1.3 that the patched RTL no longer has are taken out, which fills chains to 500 flops, the hand-off sheet's bound (release 1.3: 440 at most).
* Clocks: eight new clock gates of the hidden store (ICGx3) sit beside the nearest gate of the same store and take its clock, each with a root buffer amid its registers and leaf buffers; new or moved registers that would have added more than four loads to a leaf of release 1.3 take leaf buffers of their own on that leaf's input net (nine leaves); 18 registers of release 1.3 moved from their clock gate to an ungated leaf with a hold multiplexer, and the two gates and two root buffers that this left without loads are removed.
* Last fix: after the ECO's route, 19 signal nets take a buffer in a free site and 139 cells of late paths are swapped to the faster threshold voltage of the same outline, none on the clock tree, with every routed cell held in place (SLVT share 1.79%).
* Timing at sign-off (r110): setup +13.7 ps at SS, +123.8 ps at TT and +173.2 ps at FF in ``func``; hold +16.1, +8.2 and +3.7 ps; no pin over the 70 ps transition limit (worst 69.65 ps at SS); clock-pin slew at most 32.6 ps; ``core_clk`` port registers within 21.5 ps of their mean arrival of 364 ps at SS.
* Drop: sign-off reads 2.9993% on VDD (21.0 mV) with the bump array of the specification, at the 3% limit, and 419.4 mW in the workload run at TT.
* Clock trunks: the clock-trunk report finds wire below M6 on 450 of 1,715 trunk nets (59.4 um of 29,605.7 um, 99.80% on M6 and M7): landing pieces longer than a track pitch on climbs from pins, the three clock ports' pieces before their first via, and up to 1.4 um a net on ``clknet_leaf_37_core_clk`` (1.398 um below M6) and on the nets from the new clock gates of the hidden store to their root buffers and leaves.
* Views: ``make handoff`` built the 11 views of r110's ECO layout and read each back (a GDS of 48 layers, each named in the kit's layer table, and 186 cells; a netlist of 480,515 instances), and ``make model-check`` passes on them: the reset checks +0.09 to +0.22 ps pessimistic at SS and +0.08 to +0.16 ps at FF under the reset bound, and the largest optimism 1.26 ps at SS (hold of ``scan_in[45]``) and 1.28 ps at FF (hold of ``scan_in[44]``), within the 2 ps bound. Each corner's model is written in a session that loads that corner's libraries alone.

Release 1.3 (run r99, not signed off)
-------------------------------------

Release 1.3 (commit db0838b, layout run r99) cuts the repeaters of release 1.2 and is not signed off: the sign-off command returns ``SIGNOFF OPEN``, with the cell area goal (25,728 of 25,000 um2) and sign-off's gate-level runs of the ring-reset test open (the latter hang in that check's simulator; the same test passes on both netlists in the project's simulator).
Everything after this section gives release 1.2's figures unless it names r99. For the chip, release 1.3 differs as follows, each figure from run r99:

* Size and power: 169,279 placed standard cells (207,642), 101,394 from synthesis, cell area 25,728 um2, and 418.7 mW in the workload run at TT (426.9), of which 367.5 mW is the macros'. Synthesis adds 553 ``ICGx1`` clock gates over 3,095 register bits, with their test enable on ``scan_en``.
* Timing at sign-off: setup +21.2 ps at SS, +125.4 ps at TT and +174.4 ps at FF in ``func`` (+900 ps at SS in ``shift``); hold +26.7, +15.4 and +7.7 ps. Worst data transition 69.65 ps at SS, of a 70 ps limit.
* Clocks: clock-pin slew at most 27.9 ps; ``core_clk`` port registers within 20.0 ps of their mean arrival of 361 ps at SS (window 34.45 ps); skew 270 ps. The core reset synchronizer's last register is clocked from the tree about 170 ps ahead of a leaf, on purpose; its worst recovery check inside the block has +218 ps at SS.
* Drop: VDD 2.99% (20.9 mV at a macro clock buffer in the east of the band), VSS 2.54%, with the bump array of the specification; the VDD figure leaves 0.013 points of the 3% limit, so the chip's own grid must not add drop at the block's straps beyond what the bump model assumes.
* GDS: the flow no longer draws the placement regions, and the read-back of r99's GDS finds 48 layers, each named in the kit's layer table; the chip's merge needs no layer left out.
* Liberty models: the checks of the reset pins are raised to the flat requirement, and ``make model-check`` on r99's views reads them +0.09 to +0.22 ps pessimistic at SS and +0.08 to +0.16 ps at FF under the reset bound (release 1.2's models: 108 to 311 ps optimistic). Over all ports the largest optimism is 1.25 ps at SS (hold of ``scan_in[45]``) and 1.28 ps at FF (hold of ``scan_in[44]``), within the 2 ps bound, not traced. Each corner's model is written in a session that loads that corner's libraries alone.
* Margins: besides the drop and transition figures above, the placed cells read 169,279 of the 170,000 target, and the flow's landing figure for setup is +2.8 ps (sign-off +21.2 ps). A layout change of a few percent in cells can cross these limits, as r98 crossed the drop limit at 181,833 cells.
* Views: ``make handoff`` built the 11 views of r99 and read each back. The timing summary, the pin places and the clock-trunk figures below were not made again for r99; the clock-trunk report's present rule, run on this layout as r110 rebuilt it (with r99's sign-off figures), finds 432 of 1,701 trunk nets with wire below M6 (99.82% of 28,883.9 um on M6 and M7).

Hand-off views
--------------

``make handoff`` builds every view from the final routed database of one layout into ``build/handoff``, and reads each back in the tool that takes it.
It fails when a view is missing, empty or not read back.
The delivered views are those of release 1.2 (commit 7d0eb33, layout run r63), built by ``make handoff`` on the release build r63 itself.
The figures below name the run that made them: the views, the Liberty comparison, the timing summary, the clock trunks and the pin places are of r63, and figures that name r41 were not made again for r63.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - Content
     - How it is made
   * - GDS (``ncd.gds``)
     - Routed layout of the block, merged with the cell layouts, every metal and via layer from M1 to M9
     - Written by the layout flow at its last stage. After release 1.2 the flow leaves out the floorplan's placement regions, because the kit's layer table has no layer for them. The kit's macros have no layout, so their cells are empty in it and must be replaced in the chip's merge.
   * - LEF (``ncd.lef``)
     - Abstract of the die with the signal pins on their edges, VDD and VSS as pins on their M8 and M9 straps, and obstructions over the whole die on M1 to M7
     - Written from the final database by the layout tool, with the M8 and M9 obstructions taken out so that the supply straps stay pins
   * - Liberty (``ncd_SS.lib``, ``ncd_FF.lib``)
     - Timing models of the ports at SS and FF, built with the macros' typical views
     - One layout-tool session per corner, with that corner's parasitics and the block's constraints without the port driving cell, so that the chip times its own driver, after which the setup checks of the reset pins are raised to the reset bound (see below)
   * - Netlist (``ncd.v``, ``ncd_logic.v``)
     - Verilog of the routed block, once with the physical cells (taps, fill and decap) and supply pins and once with the logic cells only
     - Written from the final database by the layout tool
   * - SPEF (``ncd_SS.spef``, ``ncd_TT.spef``, ``ncd_FF.spef``)
     - Parasitics of the routed block at SS, TT and FF
     - Extracted from the final database with the kit's rules, which hold one model, so the three files are the same
   * - SDC (``ncd_func.sdc``, ``ncd_shift.sdc``)
     - Constraints of the ``func`` and ``shift`` modes as written after the clock tree, with the clocks propagated
     - The committed constraints read in each mode on the final layout with the SS and FF parasitics, and written back by the timer

The models' clock-to-output arcs carry no derates, while their input setup and hold checks do.

The layout tool writes each input check relative to the clock at the port, with the clock insertion delay taken off, and it counts only the checks at registers.
For the reset pins this is optimistic, because the block bounds them by a path delay of 2 ns that ignores clock latency, and because the latest path under that bound ends at the bypass input of each reset synchronizer, which ``test_mode`` = 0 blocks, and not at a synchronizer flop.
The hand-off flow therefore rewrites the setup check of each reset pin after the model is written.
The same session measures the flat requirement of the pin under the bound, which is the latest arrival plus recovery time over the endpoints from the pin, for a rising and a falling edge at every input transition of the pin's table.
Every entry of the rising table is raised to the requirement of its column, rounded up to 0.01 ps, and never lowered, and a falling table is added in the same way.
The raised checks no longer depend on the clock transition.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Reset pin
     - Corner
     - Written check, rising, ps
     - Raised check, rising, ps
     - Raised check, falling, ps
   * - ``core_rst_n``
     - SS
     - -93.77 to -71.96
     - 214.10 to 226.35
     - 222.55 to 239.27
   * - ``ring_rst_n``
     - SS
     - 20.33 to 42.19
     - 151.50 to 163.83
     - 157.42 to 174.16
   * - ``pcm_rst_n``
     - SS
     - -29.89 to -8.04
     - 81.23 to 93.51
     - 83.97 to 100.66
   * - ``core_rst_n``
     - FF
     - -82.79 to -69.80
     - 123.06 to 130.47
     - 125.47 to 138.60
   * - ``ring_rst_n``
     - FF
     - -1.75 to 11.24
     - 85.30 to 92.73
     - 86.69 to 99.85
   * - ``pcm_rst_n``
     - FF
     - -27.51 to -14.36
     - 46.01 to 53.43
     - 46.41 to 59.52

These are the tables of the models made from the views of r63, over their range of clock and reset transitions.
The written checks are the same as those of the models delivered with release 1.2.

``make model-check`` compares the models of a hand-off folder with flat timing of the block, one timer session for each view and corner.
One session times a wrapper that holds the model, the other the logic netlist with its SPEF and the corner's libraries.
Both read the block's constraints with the same cell derates (1.113 late and 0.9215 early) and the same port driving cell and loads, with every port delay on the clock at the port, because the wrapper has no register inside the block to refer to.
The memory-load multicycle paths are left out, since they name cells inside the block and no port path passes them.
The reset pins are compared twice, once under the 2 ns bound of the constraints and once against their own clocks with the bound lifted, where flat timing checks recovery at the synchronizers.
The check fails when a session fails, when the bound is missing from a reset pin or still in force after it is lifted, when a port has a figure in one view only or in neither, or when the model is optimistic by more than 2 ps (a quarter of the 8 ps hold uncertainty, so that the chip's own uncertainty still covers it) on any port.
It also fails when the model is pessimistic by more than 10 ps (1.5% of the ``core_clk`` period) on any port except the reset pins timed against their clocks, where the raised checks are pessimistic by about the clock insertion delay.
Nine ports have no figure in either view (``test_mode``, held at 0, and ``s_axis_tdata[63:56]``, which nothing reads), and the reset pins have no hold or removal check, because the constraints declare them false paths.

On layout r63, the delivered one, the models remade with raised reset checks differed from flat timing as follows, given as flat slack minus model slack, so that a positive figure means the model is pessimistic.

.. list-table::
   :header-rows: 1
   :widths: 22 8 35 35

   * - Check
     - Ports
     - SS (ps)
     - FF (ps)
   * - Clock to output, max
     - 163
     - +1.66 (``m_axis_tlast``) to +6.59 (``scan_out[35]``)
     - +1.44 (``m_axis_tvalid``) to +6.38 (``scan_out[47]``)
   * - Clock to output, min
     - 163
     - +0.45 (``m_axis_tvalid``) to +3.13 (``scan_out[47]``)
     - +0.45 (``m_axis_tlast``) to +3.06 (``scan_out[47]``)
   * - Input setup
     - 150
     - -0.13 (``ring_in_data[7]``) to +0.70 (``scan_in[31]``)
     - -0.29 (``scan_en``) to +0.50 (``scan_in[70]``)
   * - Input hold
     - 150
     - -0.52 (``scan_in[70]``) to +0.47 (``ring_in_data[9]``)
     - -0.42 (``scan_in[31]``) to +0.23 (``ring_in_data[3]``)
   * - Reset pins under the 2 ns bound
     - 3
     - +0.23 (``ring_rst_n``) to +0.37 (``pcm_rst_n``)
     - +0.16 (``ring_rst_n``) to +0.26 (``pcm_rst_n``)
   * - Reset pins against their clocks
     - 3
     - +108.41 (``pcm_rst_n``) to +310.98 (``core_rst_n``)
     - +70.01 (``pcm_rst_n``) to +204.49 (``core_rst_n``)

The output arcs are pessimistic at every port, as expected, because the chip's cell derate also acts on the wire inside each arc, which the flat timing derates by 1.05 late and 0.95 early.
The largest optimism, 0.52 ps on the hold check of ``scan_in[70]`` at SS (0.51 ps on ``scan_in[31]`` in r41, 0.99 ps on ``scan_in[70]`` in the trial layout r36), has not been traced to its cause.
The report (``model_check.txt`` in the comparison folder) also gives these figures by port group.
The chip must therefore apply the qualification derates to the block's models itself.

The models delivered with release 1.2 hold the written reset checks, and ``make model-check`` fails on them at every reset pin under the bound.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Reset pin
     - Corner
     - Flat slack under the bound, ps
     - Release 1.2 model, ps
     - Raised model, ps
   * - ``core_rst_n``
     - SS
     - 1,769.80
     - -310.72
     - +0.26
   * - ``ring_rst_n``
     - SS
     - 1,834.58
     - -131.67
     - +0.23
   * - ``pcm_rst_n``
     - SS
     - 1,906.12
     - -107.95
     - +0.37
   * - ``core_rst_n``
     - FF
     - 1,871.19
     - -204.32
     - +0.20
   * - ``ring_rst_n``
     - FF
     - 1,909.79
     - -84.59
     - +0.16
   * - ``pcm_rst_n``
     - FF
     - 1,949.25
     - -69.74
     - +0.26

The model columns are flat slack minus model slack, both on layout r63.
Against their clocks the release models agree with flat timing at the reset pins to within 0.05 ps, and the raised ones read 70 to 311 ps pessimistic.
The chip can time the reset pins of the raised models under a bound of its own that ignores clock latency, or against their clocks, and in neither case is the model optimistic.
Every figure that rests on macro timing is an estimate, because the kit's macros have typical-only views (see the section Estimates).

The views of r63 read back as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - View
     - Read back by
     - Read-back on r63
   * - GDS
     - KLayout
     - Opens with top cell ``ncd`` and 154 cells, and draws all 18 checked layers (M1 to M9 and V0 to V8). Its extent is the die, 511.56 x 341.82 um. The delivered file also holds the 26 placement-region outlines of the floorplan on layer 31/0, inside the die, and so fails the read-back, which accepts only the layers that the kit's layer map and layer properties name. That layer must be left out of the chip's merge. Merged again from the final DEF of r63 by the flow that leaves the regions out, the GDS reads back with 48 layers, each named by the kit, and has the same shape count and extent as the delivered file on every one of them.
   * - Netlist
     - The layout tool (linked), OpenSTA (timing reads)
     - Links to the cell and macro abstracts with 512,210 instances, 304,527 of them fill, tap or decap, with VDD and VSS on each
   * - LEF and Liberty
     - The layout tool, linking the block as a macro in a wrapper
     - Link together as one instance in a wrapper, 511.56 x 341.82 um, with 328 signal pins on the edges (84 on M4, 108 on M5, 60 on M6, 76 on M7) and VDD and VSS on M8 and M9
   * - Liberty, SS and FF
     - The layout tool, with the LEF in the same wrapper
     - 328 pins with capacitance, clocks ``core_clk``, ``pcm_clk`` and ``ring_clk``, 153 inputs with setup checks (150 with hold), 163 outputs with clock arcs, and 9 ports listed as untimed (``test_mode`` and ``s_axis_tdata[63:56]``)
   * - SDC, both modes
     - OpenSTA on the logic netlist
     - Three clocks on the logic netlist, with no unmatched object
   * - SPEF, every corner
     - OpenSTA
     - No driver with loads left unannotated (1,580 drivers without loads have no wire)

Two reports go with the views.
The derated timing summary (``make timing-summary``) gives setup and hold slack by mode, corner and path group with the five worst endpoints of each group.
On r63, with the sign-off parasitics, it agrees with the sign-off slack check to within 0.16 ps in setup at SS and TT and in hold at TT, and reads 0.6 ps better in hold at SS and 1.3 ps better in setup and 1.2 ps better in hold at FF; these differences have not been traced (on r41 it read 0.9 and 1.0 ps worse at FF and 1.75 ps better in hold at SS).
The clock trunk report (``scripts/clock_trunks.py``) lists each clock net above the last buffer-to-register level with its wire by layer, its share on M6 and M7 and its wire below M6; it leaves out only the via stack of a pin, its vias and, between two stacked vias, a landing piece of at most one track pitch of its layer.
It has not been run on r63 under this rule; on r110's layouts it finds 432 of 1,701 trunk nets of the base and 450 of 1,715 of the ECO with wire below M6, landings of more than a pitch and the clock ports' pieces before their first via (section Release 1.5).

Pins
----

Every pin lies on the die edge, where standard-cell rows reach it, so the first buffer of each port stands beside it.
The regions along the edges are fixed by the layout, and the place of a pin within its region can move from one layout to the next.
Pins on the west and east edges are on M4 and M6, and pins on the north and south edges on M5 and M7.
A pin shape reaches 0.084 um into the die and is 0.024 um wide on M4 and M5, and reaches 0.069 um in and is 0.032 um wide on M6 and M7.

.. list-table::
   :header-rows: 1
   :widths: 22 34 8 14 14 8

   * - Interface
     - Ports
     - Edge
     - Region, um
     - Place in r63, um
     - Layers
   * - Core clock and reset
     - ``core_clk``, ``core_rst_n``
     - West
     - y 86.08 to 127.91
     - y 127.88, 127.89
     - M4, M6
   * - Frame input
     - ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - West
     - y 213.91 to 255.74
     - y 214.00 to 255.66
     - M4, M6
   * - PCM clock, reset and handshake
     - ``pcm_clk``, ``pcm_rst_n``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - East
     - y 86.08 to 127.91
     - ``pcm_clk`` y 117.52, the others y 127.76 to 127.89
     - M4, M6
   * - PCM data
     - ``m_axis_tdata[63:0]``, ``m_axis_tid[5:0]``
     - East
     - y 213.91 to 255.74
     - y 214.00 to 217.74
     - M4, M6
   * - Ring, with its clock and reset
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - North
     - x 88.96 to 106.96
     - x 104.94 to 106.96, ``ring_clk`` at 106.96
     - M5, M7
   * - Test inputs and the west chains
     - ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` of chains 0 to 33 and 69 to 71
     - South
     - x 88.96 to 106.96
     - x 88.98 to 106.96, ``scan_en`` 92.84, ``test_mode`` 103.60
     - M5, M7
   * - East chains
     - ``scan_in`` and ``scan_out`` of chains 34 to 68
     - South
     - x 414.96 to 432.96
     - x 414.99 to 432.91
     - M5, M7

Every input is timed as driven by a BUFx4 and every output as driving 10 fF.
The port budgets count from the mean clock arrival at the block's port registers (specification, section Port budgets), so the chip's timing of an interface must add the block's insertion delay, which the Liberty models carry.

Clocks
------

Each clock comes from its own port, and no clock is generated or divided inside the block.
The clocks must come from sources that are asynchronous to each other or treated so, because every crossing inside the block is synchronized.
The clock slew limit of 45 ps starts at the port, so the chip must drive each clock port with no more than the transition of a BUFx4.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 12 24 24

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Domain
     - Mean arrival at the port registers, SS, TT, FF (r63)
   * - ``core_clk``
     - West, y 127.88, M4
     - 689 ps
     - 10 ns
     - Everything but the ring side of the ring node and the read side of the PCM FIFO
     - 331, 259, 221 ps
   * - ``ring_clk``
     - North, x 106.96, M5
     - 5 ns
     - 10 ns
     - Ring node, ring side
     - 125, 98, 83 ps
   * - ``pcm_clk``
     - East, y 117.52, M6
     - 2 ns
     - 10 ns
     - PCM FIFO read side and the PCM output
     - 100, 77, 66 ps

Setup uncertainty is 20 ps and hold uncertainty 8 ps on every clock.
In r63 the worst clock pin slew is 27.3 ps at TT, and the port registers of ``core_clk`` lie within 17.3 ps of their mean arrival at SS (331, 259 and 221 ps at SS, TT and FF).
The skew is 120 ps, because the 544 weight and 272 codebook staging registers are clocked about 80 ps (SS) late on purpose, through five buffers after each word's clock gate, for the hold of their two-cycle paths to the macros; no scan chain begins or ends on one, so no port register is among them.
The worst setup slack of r63 is +18.8 ps at SS, +121.0 ps at TT and +173.5 ps at FF in ``func``, and the worst hold slack +3.6 ps at FF, +10.4 ps at TT and +21.9 ps at SS in both modes.
Paths from or to a macro are estimates (see the section Estimates).

Resets
------

The resets are active low, may be asserted asynchronously, alone or together, and are released through a two-flop synchronizer in their own domain, so a release needs no alignment to any clock.
Each must be held for at least 100 ns with all three clocks running, which is 20 cycles of ``ring_clk`` and covers the synchronizer release and a flush handshake between any two domains.
The reset ports are timed only by a bound of 2 ns from the port, with no hold check.
The Liberty models carry this bound as setup checks on both edges of each reset pin (section Hand-off views).

.. list-table::
   :header-rows: 1
   :widths: 14 12 54 20

   * - Reset
     - Domain
     - Clears
     - After release
   * - ``core_rst_n``
     - ``core_clk``
     - The core and its registers (to their reset values) and the pending table, and every call becomes fresh. The PCM packet in progress is completed with zero words, later packets are dropped, and the FIFO is emptied through its flush handshake. A ring request outstanding at this node is answered with error = 1. The memories and the registers marked "not reset" keep their contents.
     - ``s_axis_tready`` high by the fourth rising edge of ``core_clk``
   * - ``ring_rst_n``
     - ``ring_clk``
     - The ring node and the ring side of its FIFOs. Messages being forwarded are cut, and a request in progress is dropped without a response. Core registers keep their values.
     - A start word is received from the fourth rising edge of ``ring_clk``
   * - ``pcm_rst_n``
     - ``pcm_clk``
     - The PCM read side. A packet in progress is abandoned without ``m_axis_tlast``, and the FIFO's contents and the rest of the frame are discarded through the flush handshake. Decoding goes on.
     - Output restarts with the packet of the first frame taken after the flush handshake ends

The interface specification, section Resets, gives the outcome of each reset at the ports in full.
The chip's reset controller must hold ``test_mode`` at 0 in functional use, because ``test_mode`` = 1 bypasses the reset synchronizers.

Ring
----

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Parameter
     - Value in this block
     - Note
   * - ``RING_NODE``
     - 4'd1
     - Node number on the ring. Every node on one ring must have its own number. The hard block is built with this value, so another number needs a rebuild of the block.
   * - ``LANES``
     - 64
     - Fixed in the hard block.

The ring is a daisy chain.
``ring_in_*`` connects to the previous node's ``ring_out_*`` and ``ring_out_*`` to the next node's ``ring_in_*``.
Each node adds one ``ring_clk`` cycle to forwarded messages, and a node held in ring reset breaks the ring until it is released.
The ring master must keep at most one request outstanding on the whole ring and send nothing until the response to it has returned, because a node starts its response only when no forwarded message is passing and a response must never meet other traffic (interface specification, section Ring).

Scan
----

The block has 72 scan chains, each inside one clock domain, so no lockup latches are needed.
The chains are stitched after placement and reordered by clock-tree leaf once the tree is built, so their order, their lengths and which of them invert change with every layout.
The layout flow writes a chain record with each chain's flops in order, its length and its number of inversions, at the clock tree stage after the reorder.
The chain record is not one of the hand-off views.
It is ``build/flow/results/asap7/ncd/base/scan_chains.json``, written by the layout flow, and it must be taken from the same build as the views, because another layout orders the chains differently.
``scan_chains_stitch.json`` beside it holds the order before the reorder and does not match the delivered netlist.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use
   * - ``scan_en``
     - 1 selects scan shift. It is also the test enable of every clock gate, so every gated clock runs during shift.
   * - ``test_mode``
     - 1 during every test mode. Every synchronized reset and flush handshake then follows the primary reset pin of its domain, so that shifting never resets a flop.
   * - ``scan_in[71:0]``
     - Chain inputs
   * - ``scan_out[71:0]``
     - Chain outputs, driven from the last flop of each chain

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Flops in r63
   * - 0 to 67
     - ``core_clk``
     - 439 or 440 each
   * - 68
     - ``pcm_clk``
     - 119
   * - 69 to 71
     - ``ring_clk``
     - 131 each

No chain holds more than 450 flops.
In r63, as in r41, 14 of the 72 chains pass an odd number of inversions, so their data come out inverted, and the pattern source must take each chain's inversions from the chain record.
The 90 flops of the reset and pointer synchronizers are not scanned, because the kit has no scan flop with an asynchronous reset.

Shift runs with ``test_mode`` = 1, ``scan_en`` = 1, all three resets held high and every clock port at 100 MHz.
In ``shift`` every port, the scan ports included, is timed with 3 ns outside the block of the 10 ns period, each scan port against the clock of its chain and the other ports against ``core_clk``.
``func`` is timed with ``scan_en`` and ``test_mode`` at 0, so capture with ``test_mode`` at 1 is in neither sign-off mode and its timing is unchecked.
Every chain of r63 shifts exactly in a gate-level simulation of the routed netlist.

Power
-----

The supply pins are the block's VDD and VSS straps, 1.6 um wide, on a 12.5 um pitch for each rail, with the two rails 6.25 um apart.
On M9 they run north-south over the whole die, VSS at x = 3.08 + 12.5 k (41 straps) and VDD at x = 9.33 + 12.5 k (41 straps).
On M8 they run east-west over the whole die, VSS at y = 3.08 + 12.5 k (28 straps) and VDD at y = 9.33 + 12.5 k (27 straps).
Below them, straps on M7, M6 and M5 and the cell rails on M1 and M2 carry the supply to the cells and to the macros' M4 supply pins.

The IR analysis assumes the chip's bump array over the block, with its centres measured from the die origin:

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 34

   * - Rail
     - Bump centres, um
     - Bumps
     - Source points
   * - VDD
     - (25 + 50 i, 25 + 50 j)
     - 70 (10 x 7)
     - 210
   * - VSS
     - (50 i, 50 j)
     - 77 (11 x 7), cut where a pad crosses the die edge
     - 220

Each bump is a 16 um pad, modelled as source points on every M9 strap of its rail within 8 um of its centre, at its centre and 6 um to either side along the strap.
A bump array with a larger pitch, or bumps away from these places, invalidates the block's drop figure.

.. list-table::
   :header-rows: 1
   :widths: 16 18 30 36

   * - Rail
     - Limit
     - Static drop in r63, estimated
     - Left to the limit
   * - VDD
     - 3% (21 mV of the 0.7 V that the analysis uses)
     - 2.61% (18.2 mV), at the PCM register file at (483, 106.94)
     - 0.39% (2.8 mV)
   * - VSS
     - 3% (21 mV)
     - 2.49% (17.4 mV), at a macro clock buffer at (377.89, 212.22)
     - 0.51% (3.6 mV)

The drop in the package, the bumps and the chip's own metal above the block adds to the block's and belongs to the chip's budget (specification, section Power grid).
In r63 the block draws an estimated 426.9 mW in the workload run at TT, of which 367.5 mW is the macros'.
The drop and power figures are estimates because they rest on the macros' typical views and specified power (see the section Estimates).

Halos and keep-outs
-------------------

The abstract blocks M1 to M7 over the whole die, and M8 and M9 hold only the block's supply straps, so the chip routes no signal over the block.
The core lies 1.08 um inside the die edge on every side, and no cell or macro of the block stands in that margin.
Inside the block every macro keeps a 2 um halo, rows stop 2.3 um above and below each macro, the power grid keeps its own 2 um halo around the macros, and the channels between facing macros keep 6 um of rows (specification, section Floorplan).
These are fixed in the layout and ask nothing of the chip.

Estimates
---------

The following figures rest on estimates and should be read as such.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Estimate
     - Figures that rest on it
   * - The macros have typical-only timing views, used at every corner with a further 10% derate (1.224 late, 0.829 early)
     - Every path from or to a macro (11,014 endpoints, worst setup +33.0 ps at SS and worst hold +8.8 ps at FF in the derated timing summary of r63), the macros' minimum period, and the macro arcs inside the Liberty models
   * - The macros' power is what their typical views and the specified figures (6, 4, 2 and 1 mW by size) give
     - The block's power (426.9 mW in r63, 367.5 mW of it the macros') and both static drop figures
   * - The kit's extraction rules hold one model
     - The SS, TT and FF parasitics are the same, so wire spread between corners is not modelled
   * - The standard-cell activity comes from a simulation without cell delays
     - Glitch power is left out of the power and drop figures
   * - The macros have no layout in the kit
     - Layout rule and connectivity checks see the macros only as their LEF pins
