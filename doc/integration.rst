Hedonist-NCD integration notes
==============================

``ncd`` is one flat hard block with top module ``ncd``.
It takes three asynchronous clocks, one reset per clock, the frame input on the west edge, the PCM output on the east edge and the register ring on the north edge.
The ports and their behaviour are given in the interface specification, and the pin places, port budgets and floorplan in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Clock
     - Reset
     - Enters
   * - ``core_clk``
     - ``core_rst_n``
     - West edge, lower street of the codebook group
   * - ``ring_clk``
     - ``ring_rst_n``
     - North edge, above the street between the codebook group and the weight rows, with the ring ports
   * - ``pcm_clk``
     - ``pcm_rst_n``
     - East edge, lower street of the state group, with the PCM handshake ports

The clocks must come from sources that are asynchronous to each other or treated so, because every crossing inside the block is synchronized.
No clock is divided inside the block, and every port is timed against its own clock port.
The clock ports are placed where standard-cell rows reach the core edge, and the first buffer of each tree stands beside its port.
The chip must drive each clock port with no more than the transition of a BUFx4, because the 45 ps clock slew limit starts at the port.

The resets are active low and may be asserted asynchronously.
Each must be held for the minimum length given in the interface specification, section Resets, with all three clocks running, and each may be asserted alone or together with the others.
A release needs no alignment to any clock.
The chip's reset controller must keep ``test_mode`` at 0 in functional use, because ``test_mode`` = 1 bypasses the reset synchronizers.

Parameters
----------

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
The ring master must keep exactly one request outstanding on the whole ring.

Power
-----

The block's supply pins are its VDD and VSS straps on M9.
M8 and M9 carry power only, and signals use M1 to M7.

The IR analysis of the block assumes the chip's bump array, with each rail's bumps 50 um apart and the two rails staggered by 25 um in both directions.
Each bump is modelled as source points on the M9 straps under a 16 um pad.
The block's limit is 3% static drop per rail at this level, measured from those source points.
The drop in the package, the bumps and the chip's own metal above the block adds to it and belongs to the chip's budget.
A bump array with a larger pitch invalidates the block's IR result.

The macros are charged their specified power, and the standard cells the power of the workload run's activity.
The power figures are in the specification, section Power grid.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use
   * - ``scan_en``
     - 1 selects scan shift. It is also the test enable of every clock gate.
   * - ``test_mode``
     - 1 during every test mode. Every synchronized reset and flush handshake then follows the primary reset pin of its domain, so that shifting never resets a flop.
   * - ``scan_in[71:0]``
     - Inputs of the 72 scan chains (0 to 67 on core_clk, 68 on pcm_clk, 69 to 71 on ring_clk)
   * - ``scan_out[71:0]``
     - Outputs of the 72 scan chains

The chains are stitched after placement.
No chain holds more than 450 flops, and each chain stays inside one clock domain, so no lockup latches are needed.
The chain order and the domain of each chain are reported by the scan stage of the flow.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Conditions
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0, every clock at its functional frequency
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1, every clock port at 100 MHz

Hand-off views
--------------

The Makefile builds every view from the final routed database.
Every figure that rests on macro timing is an estimate, because the kit's macros have typical-only timing.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - Routed layout of the block
   * - LEF
     - Abstract with the pins on their sides, the M9 supply straps and obstructions up to M7
   * - Liberty
     - Timing model of the block's ports at SS and FF with the qualification derates
   * - Netlist
     - Scan-inserted Verilog netlist of the routed block
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes
   * - Timing summary
     - Derated setup and hold summary per mode and corner
   * - Trunk report
     - Per-net report that every clock net above the final buffer-to-flop level is routed on M6 and M7, excluding pin-access vias
