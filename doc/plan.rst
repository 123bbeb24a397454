Hedonist-NCD specification
==========================

Hedonist-NCD is the neural speech-codec decoder of the voice-gateway chip.
Every call sends one packet per 40 ms frame with six 8-bit residual vector-quantization indices, and the block turns each packet into 640 samples of 16-bit PCM at 16 kHz.
One instance serves up to 64 calls.
The block is one flat level named ``ncd`` with top module ``ncd``.
It is implemented on ASAP7 at 1.45 GHz at the slow corner (SS, 0.63 V, 100 C) with the 15-year aging derates, 41 SRAM macros and, in the plan, about 80,000 placed standard cells (the final layout of release 1.3 holds 169,279, counted under Units).

What is seen at the ports and registers is specified in the interface specification.
This document gives the units, the schedule, the timing, the memories, the floorplan and the clock and power structure, with the budgets that size them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Unit
     - Modules
     - Function
   * - Frame intake
     - ``ncd_frame_in``
     - Accepts one-beat packets on the west AXI4-Stream port, checks them and holds each call's pending packet and fresh bit in a 64-entry flop table.
   * - Codebook gather
     - ``ncd_codebook``
     - Reads the six stages in one cycle from 12 macros and sums them with the stage scales into the 32-dimension latent vector.
   * - Sequencer
     - ``ncd_sequencer``
     - Picks the next pending call, loads its state (zeros for a fresh call), runs the layer table, stores the state and drives the weight and activation addresses. The only control-heavy unit.
   * - Weight read
     - ``ncd_weight_read``
     - Reads a pair of weight macros every cycle and delivers 64 weights on the 512-bit weight bus. Writes committed rows.
   * - Activation buffer
     - ``ncd_activation``
     - Four activation macros, the write queue from post-processing and the root of the activation broadcast.
   * - MAC array
     - ``ncd_mac_array``, ``ncd_mac_lane``
     - ``LANES`` lanes, each an INT8 by INT8 multiply into a 32-bit accumulator, and four drain chains of ``LANES``/4.
   * - State memory
     - ``ncd_state_memory``
     - 1 KB per call on 8 macros, holding the convolution left context and the GRU hidden state.
   * - Post-processing
     - ``ncd_post``, ``ncd_requant``, ``ncd_pwl``
     - Requantization, piecewise-linear ELU, sigmoid and tanh, the GRU gate combine with the current call's hidden state, and PCM packing.
   * - PCM output
     - ``ncd_pcm_fifo``
     - Two-clock FIFO on the 64x64 register file, a packet descriptor FIFO pushed with each packet's first word, and the east AXI4-Stream port on ``pcm_clk``.
   * - Ring node and registers
     - ``ncd_ring_node``, ``ncd_registers``, ``ncd_async_fifo``
     - 16-bit daisy-chained ring on ``ring_clk``, request and response FIFOs to ``core_clk``, and the register map.
   * - Wrappers
     - ``ncd_sram_*``, ``ncd_clock_gate``, ``ncd_synchronizer``, ``ncd_reset_sync``
     - Every macro, synchronizer cell and clock gate of the RTL is instantiated through these only. Synthesis adds clock gates of its own (see Clock tree).

``LANES`` is the sizing parameter, 24 to 64 in steps of 8, and is 64 in this implementation.
The throughput target needs at least 48 MACs a cycle, which the reference network reaches at 64 lanes only (see Throughput).
If the first synthesis is far from the planned size at 64 lanes, the size plan is corrected here and the lane count stays.

The planned budget was 67,000 synthesized cells and 80,000 placed, with 13,000 for the clock tree and all repair.
The measured counts below replace it; they come from ``make census`` on run r99, release 1.3, the flow of commit db0838b on the frozen RTL of commit e3980c1, with clock gates from synthesis (release 1.2, run r63: 105,751 synthesized and 207,642 placed).
Unnamed synthesized cells are counted with the unit of the registers that they feed.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Synthesized cells
     - Of which registers
   * - MAC array, 64 lanes
     - 38,398
     - 10,503
   * - Post-processing
     - 18,142
     - 3,890
   * - Sequencer
     - 8,885
     - 1,935
   * - Weight read path
     - 8,721
     - 3,472
   * - Core registers
     - 6,756
     - 3,590
   * - Codebook gather
     - 6,341
     - 1,090
   * - Ring node
     - 4,077
     - 1,576
   * - Frame intake with the pending table
     - 5,925
     - 3,375
   * - State memory
     - 1,967
     - 387
   * - Activation memory
     - 1,303
     - 469
   * - PCM FIFO, reset synchronizers, and 90 cells the census ties to no unit
     - 879
     - 225
   * - Total synthesized
     - 101,394
     - 30,512

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cells added by the layout, by kind
     - After the tree
     - After global route
     - Final
   * - Setup buffers (placement and repair)
     - 78,741
     - 14,670
     - 14,670
   * - Logic rebuilt by setup repair
     - 6,037
     - 10,437
     - 10,437
   * - Transition and load repair
     - 9,926
     - 39,822
     - 39,978
   * - Hold repair
     - 3,057
     - 6,409
     - 6,736
   * - Clock tree
     - 2,846
     - 2,846
     - 2,846
   * - Port buffers
     - 90
     - 90
     - 90
   * - Total placed (taps and fill apart)
     - 196,321
     - 168,796
     - 169,279

The growth is repair of die-wide nets.
In the final layout of r99 the 41 macros take 17,813 added cells on their address and write-data pins, the MAC array 13,537, the control nets 9,465, the weight bus from the 16 weight macros to the 64 lanes 9,252, post-processing 7,693, and the scan enable to every flop 3,119 (r63: 22,928 on the macros, 21,528 in the lanes, 16,807 on the weight bus, 3,840 on the scan enable).
After global routing, setup buffers with over 50 ps of slack are taken off unless a net of over 12 loads would be left, and the transition repair then rebuilds the long nets with fewer, wider-spaced repeaters on the routed layers; this cut the setup buffers from 81,797 (r63) to 14,670, while transition repair grew from 11,333 to 39,978.
These nets run up to 500 um under a 70 ps transition limit at SS, which needs a repeater every 30 to 60 um, and the plan's allowance had assumed local wiring.
Hold buffers, planned at under 4,000, end at 6,736 in r99 (5,332 in r63) once the scan chains follow the leaves of the clock tree and the staging registers launch late, and 1,667 of them are on macro write-data and address pins, most on the state memory's single-cycle write data.

Decoding schedule
-----------------

Lanes hold output channels.
Every cycle the sequencer dispatches one weight row (one weight per lane) and one activation byte, which is broadcast to every lane.
A layer step is a matrix-vector product that accumulates over its input columns (input channels times taps) and then hands the accumulators to the drain chains while the next group starts.
A step dispatches its groups back to back, and every group lasts at least ``LANES``/4 cycles, the length of a drain chain.
Shorter groups are padded with idle cycles.

Output 4j+k of a group sits in drain chain k at position j, and weight rows are stored in that lane order.
Every drain cycle then gives four consecutive outputs, which fill one PCM word a cycle or one activation word every two cycles.
A GRU step puts the z gate, the r gate and the input and hidden parts of the candidate for the same 16 units on the four chains, so that the four values reach the gate combine together.
The lanes of the input part are idle while the hidden state is broadcast and the reverse, so GRU steps run at 75% occupancy.

The sequencer dispatches, whenever the dispatch engine is free, one step of the deepest layer that is ready.
A step is ready when its input vectors have been written, its output does not overwrite a vector that the next layer still needs, and, for the PCM layer, the PCM FIFO credit covers its words and those already in flight.
Layers therefore run depth-first over small batches of time steps, and the bubble between dependent layers (about 30 cycles) is spread over several hundred cycles of accumulation.
The exact readiness rules and the layer table are given in the interface specification.

Per frame the sequencer takes the next pending packet in round-robin order, gathers the latent vector, loads the call's state, runs the layers, stores the state and counts the frame.
The final layer has one output channel.
It runs at stride 1 with one useful lane and 63 idle lanes, and the wide layers before it run at 640 steps a frame.
The idle lanes are counted in the throughput budget below.

Reference network
-----------------

The reference network is defined by the Python model and shown below.
Dispatch cycles are groups times the larger of the column count and ``LANES``/4, times the rate, at 64 lanes.

.. list-table::
   :header-rows: 1

   * - Layer
     - Kind
     - Inputs
     - Taps
     - Outputs
     - Stride
     - Steps a frame
     - Weight rows
     - MACs a frame
     - Dispatch cycles a frame
   * - 0
     - ACT, transposed, ELU
     - 32 (latent)
     - 1
     - 32
     - 8
     - 1
     - 128
     - 8,192
     - 128
   * - 1
     - ACT, transposed, ELU
     - 32
     - 1
     - 32
     - 8
     - 8
     - 128
     - 65,536
     - 1,024
   * - 2
     - GRU, 32 units
     - 32
     - 1
     - 32
     - 1
     - 64
     - 128
     - 393,216
     - 8,192
   * - 3
     - ACT, transposed, ELU
     - 32
     - 1
     - 32
     - 10
     - 64
     - 160
     - 655,360
     - 10,240
   * - 4
     - ACT, ELU
     - 32
     - 5
     - 64
     - 1
     - 640
     - 160
     - 6,553,600
     - 102,400
   * - 5 to 8, each
     - ACT, ELU
     - 64
     - 3
     - 64
     - 1
     - 640
     - 192
     - 7,864,320
     - 122,880
   * - 9
     - PCM
     - 64
     - 1
     - 1 sample
     - 1
     - 640
     - 64
     - 40,960
     - 40,960
   * - Total
     -
     -
     -
     -
     -
     -
     - 1,536
     - 39,174,144
     - 654,464

The weights take 1,536 of the 2,048 rows (96 KB of 128 KB).
The state of one call is the left context of layers 4 to 8 (the last taps minus one input vectors, 128 bytes each) and the GRU hidden state (32 bytes), 672 bytes of the 1 KB per call.
Loading or storing it moves 84 activation words.
These figures are the model's report (``python3 model/report.py``).

Throughput
----------

The hand-off sheet asks for at least 48 MACs a cycle over any 50,000 cycles of decoding.
That is 2.4 million MACs in every 50,000-cycle window.
At 64 lanes a window holds 3.2 million lane-cycles, so at most 25% of the lane capacity can be idle.
The 25% has to cover every idle lane, including the idle lanes of GRU steps and of the final layer, the padding of short groups, dependency bubbles, the state load and store, the latent gather and call switching.

A frame of 40 million MACs therefore takes at most 833,000 cycles, inside the 850,000 cycles allowed per frame.
For scale, 64 calls with one frame each per 40 ms give 906,000 cycles a frame at 1.45 GHz.

The model's schedule estimate gives the following for the reference network at 64 lanes.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Reference network at 64 lanes
     - Value
   * - MACs a frame
     - 39.17 million
   * - Dispatch cycles a frame
     - 654,464
   * - Lane occupancy while dispatching
     - 93.5%
   * - Call switch, gather, state load and store a frame
     - 192 cycles
   * - Frame length, back to back
     - 654,776 cycles
   * - Lowest MACs per 1,000 cycles over 50,000-cycle windows, as dispatched
     - 59,361
   * - The same, as seen at the PCM port
     - 58,388
   * - Limit
     - 48,000
   * - Frames per 40 ms at 1.45 GHz
     - 88.6

Of the 2.71 million idle lane-cycles a frame while dispatching, the final layer accounts for 2.58 million and the GRU for 0.13 million.
The GRU steps alone run at exactly 48 MACs a cycle, and the dispatch rule (deepest ready layer first) interleaves them with the wide layers, so no window falls near the limit.
Below 64 lanes the 64-output layers of the reference network take two groups each, and 32 to 56 lanes give only about 31 MACs a cycle.
With this network the target is therefore met at 64 lanes only.
The workload run of the testbench measures the windowed minimum at the ports (see Verification).

Calls and state
---------------

The frame intake keeps one pending packet per call in a table of 64 entries of 48 index bits and a valid bit, in flops, so the state memory has a single owner.
A second packet for a call whose packet is still pending replaces it and is counted as an overrun.
A packet with a call ID of 64 or more, or one that is not a single beat, is dropped and counted as a frame error.
The sequencer serves pending calls in round-robin order, so a packet waits for at most 63 other frames.

Every call has a fresh bit, set by ``core_rst_n`` and by a write of its ID to ``CALL_OPEN``.
The state load of a fresh call writes zeros instead of the stored state, and the load clears the bit.
An open that meets the load of the same call in one cycle wins, so the bit stays set.
A call opened while its previous session is being decoded therefore starts its first frame from zero state, even though the frame in progress still stores the old state.
The open also drops the call's pending packet, which belongs to the old session.
The store of a frame ends before the next frame's load starts, so a call decoded twice in a row loads what it stored.

Call c owns state words 32c to 32c+31 of 256 bits.
The context runs of the layer table give the order of the state image, which the interface specification defines.

Pipeline timing
---------------

The clock period is 689 ps.
The weight path from the weight address register to the lane operand is five cycles, in lockstep with the activation path.
Edge 0 is the registered output of the sequencer.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Edge
     - Weight path
     - Activation path
   * - 0
     - Weight address register (sequencer)
     - Activation address register (sequencer)
   * - 1
     - Address sampled by the pair of weight macros
     - Address sampled by the activation macro
   * - 2
     - Pair register, 2:1 between facing macros, at the band edge below their channel
     - Byte select register (broadcast root)
   * - 3
     - Row register, 4:1 across the row, at the band edge
     - Delay register
   * - 4
     - Group register, one per 8 lanes
     - Group register, one per 8 lanes
   * - 5
     - Lane weight operand
     - Lane activation operand

Inside a lane the multiply takes three stages (edges 6 to 8): four 8x2 digit products, two 12-bit sums, then the 16-bit product.
The 32-bit accumulate with its clear multiplexer closes in one cycle at edge 9, as a 16-bit add whose upper half is chosen from the base, the base plus one or the base minus one by the lower carry and the product's sign.
The first product of a group loads the accumulator instead of adding, and the drain register loads at edge 10.
Every register on the broadcast and weight trees drives at most 8 loads, so that the 70 ps data slew is met without long buffer chains.
Four drain chains of ``LANES``/4 lanes feed four requantization pipelines, so a step with 16 or more columns never waits for the drain.

Period budget
^^^^^^^^^^^^^

Late delays at SS carry the 5% OCV derate times the 6% aging derate on cells (1.05 x 1.06 = 1.113) and 5% on nets.
The macros have only a typical view, and their delays get a further 10% (1.113 x 1.10 = 1.224).
The library figures below are read from the kit's SS tables at an input slew of 20 ps.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Register to register, standard cells
     - ps
   * - Clock period
     - 689
   * - Setup uncertainty
     - 20
   * - Available
     - 669
   * - Flop clock-to-output, 71 ps at SS, derated
     - 79
   * - Flop setup
     - 15
   * - Skew and derate on the clock path below the common point, allowance
     - 40
   * - Left for logic and wire
     - 535
   * - Gate level at fanout 2 to 3, about 35 ps at SS, derated
     - 39
   * - Gate levels per stage
     - 12 to 14

A 32-bit add with its 2:1 multiplexer is the largest stage that fits, which is why the accumulator loop closes in one cycle and the product takes two.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Macro paths
     - ps
   * - Macro clock-to-output, 218 ps typical, derated by 1.224
     - 267
   * - Left after it for wire, logic, setup and the clock allowance
     - 402
   * - Macro setup, 50 ps typical, with the 10%
     - 55
   * - Left before it for clock-to-output, logic and wire, after the clock allowance
     - 574

Weight path budget
^^^^^^^^^^^^^^^^^^

Buffered wire on M4 and M5 is planned at 0.8 ps a um after derates, from the kit's wire estimates (about 20 ohm and 0.19 fF a um) driven by BUFx4 cells.
The figures are estimates before placement and include the 40 ps clock allowance.

.. list-table::
   :header-rows: 1
   :widths: 12 54 17 17

   * - Stage
     - Path
     - Estimate, ps
     - Slack, ps
   * - 0 to 1
     - Address register at the band centre, two buffer levels, up to 240 um to the farthest macro, macro setup
     - 350
     - 320
   * - 1 to 2
     - Macro output, up to 84 um to the band edge, 2:1 multiplexer, pair register
     - 420
     - 250
   * - 2 to 3
     - Pair register, up to 115 um along the band edge, 4:1 multiplexer, row register
     - 300
     - 370
   * - 3 to 4
     - Row register, up to 150 um to a lane group, group register
     - 250
     - 420
   * - 4 to 5
     - Group register, 8 lanes within 40 um, lane operand
     - 180
     - 490

Stage 1 to 2 is the critical one, because it starts with the derated macro clock-to-output and crosses the full channel length.
The activation path has the same shape, with the byte select (an 8:1 multiplexer) after the activation macro as its longest stage, at about 420 ps.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Words x bits
     - Size, um
     - Area, um2
     - Organization
   * - Weights
     - ``fakeram7_256x256``
     - 16
     - 256 x 256
     - 33.25 x 84
     - 44,688
     - Pair p is macros 2p (lanes 0 to 31) and 2p+1 (lanes 32 to 63). 2,048 rows of 64 weights.
   * - Codebooks
     - ``fakeram_256x128``
     - 12
     - 256 x 128
     - 16.72 x 84
     - 16,854
     - Stage s in macros 2s (dimensions 0 to 15) and 2s+1 (16 to 31), addressed by the index.
   * - Per-call state
     - ``fakeram7_256x256``
     - 8
     - 256 x 256
     - 33.25 x 84
     - 22,344
     - Call c owns 32 words.
   * - Activations
     - ``fakeram_256x64``
     - 4
     - 256 x 64
     - 16.72 x 42
     - 2,809
     - Two ping-pong pairs, 8 activations a word, 1,024 words in all.
   * - PCM FIFO
     - ``fakeregfile_64x64``
     - 1
     - 64 x 64, 1R1W
     - 8.36 x 28
     - 234
     - Write on ``core_clk``, read on ``pcm_clk``, 4 samples a word.
   * - Total
     -
     - 41
     -
     -
     - 86,929
     -

Every macro is a black-box abstract of the kit with typical-only timing, so every figure that depends on macro timing is an estimate.
The kit ships a Liberty view of the 64x64 register file (typical only), which is used as it is.
Its Verilog model is not usable for the two-clock behaviour, so the project writes only the simulation model, with the pins taken from the LEF.
The write mask of the register file is tied to all ones.

Weight and codebook rows, the layer table and the scales are written only while decoding is stopped, because the read ports are busy every cycle while it runs.
A write that arrives while decoding runs is refused with an error response and a sticky status bit, and never waits in the ring's request FIFO.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - ``core_clk``
     - 1.45 GHz (689 ps)
     - Everything but the ring side of the ring node and the read side of the PCM FIFO
   * - ``ring_clk``
     - 200 MHz (5 ns)
     - Ring node, ring side
   * - ``pcm_clk``
     - 500 MHz (2 ns)
     - PCM FIFO read side and the AXI4-Stream output

The three clocks are asynchronous to each other.
Crossings use Gray-coded pointers in two-clock FIFOs (PCM data, packet descriptors, ring requests and ring responses) and two-flop synchronizers for single bits.
Every synchronized pointer is compared only two cycles after it leaves its synchronizer, so that a pointer can never overtake a flush request that was sent before it.

Each domain has an active-low reset (``core_rst_n``, ``ring_rst_n``, ``pcm_rst_n``), asserted asynchronously and released through ``ncd_reset_sync``.
Flops that need a reset use the synchronized reset synchronously, because the ASAP7 scan flops have no asynchronous reset.
Datapath registers (weights, operands, products, accumulators and drain data) have no reset, and only their valid and control bits do.

Each side of a two-clock FIFO is reset only by its own domain's reset.
The other side's reset reaches it as a flush request through a synchronizer and is handled at a packet boundary, so that framing survives.
Both sides close, both pointers are zeroed, and the FIFO opens again after the acknowledge.
What each reset alone does, and each reset's minimum length, are given in the interface specification.

The sign-off modes are ``func`` and ``shift``.
In ``shift`` every clock port runs at 100 MHz, ``scan_en`` and ``test_mode`` are 1, and each chain stays inside one clock domain, so no lockup latches are needed.
While ``test_mode`` is 1, every synchronized reset and every flush request or acknowledge is replaced by the primary reset pin of its domain, so that shifting never resets a flop.
The layout flow times the functional setting with ``test_mode`` held at 0, which leaves the nets behind it without a transition in its timer; the transition limits hold on them all the same, so after the tree is built the case is lifted for one repair of transition and capacitance (in run r15 an INVx1 behind ``test_mode`` drove 12.7 fF at 164 ps).

Port budgets
^^^^^^^^^^^^

The budgets count from the mean clock arrival at the port registers, so the insertion delay of the tree cancels.
Every input is driven by a BUFx4 and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - Frame input (``s_axis_*``)
     - ``core_clk``
     - 300 ps
     - 310 ps on ``s_axis_tready``
   * - PCM output (``m_axis_*``)
     - ``pcm_clk``
     - 0.8 ns on ``m_axis_tready``
     - 0.8 ns
   * - Ring (``ring_in_*``, ``ring_out_*``)
     - ``ring_clk``
     - 2.5 ns
     - 2.5 ns
   * - Every port in ``shift``
     - 100 MHz
     - 3 ns
     - 3 ns

Floorplan
---------

The outline is 3:2 with the long side east-west.
With the planned cell area the 66% rule gives about 151,400 um2 of core, 477 x 318 um, which is the planned 480 x 320 um.
The macros take 86,929 um2 and the standard cells about 13,000 um2 (80,000 cells at about 0.16 um2).
The macro groups and the two vertical streets between them need 509 um across, which sets the core at 509.38 x 339.66 um, in which the macros and the planned cells would fill 58%.
Reaching 66% at that width takes about 27,000 um2 of cells and taps.
The RTL is frozen at commit e3980c1, and a later change needs a reason from a report, a review or a failing test.
The frozen RTL gives 27,800 um2 of cells and taps after global placement, 66.0% of that core with the macros (run r12), so the outline stays as it is and is fixed.

.. list-table::
   :header-rows: 1

   * - Fixed outline (RTL freeze)
     - Value
   * - Die
     - 511.56 x 341.82 um, 174,861 um2
   * - Core
     - 509.38 x 339.66 um (1.08 um margin), 173,017 um2
   * - Utilization after global placement
     - 66.0% (cells, taps and macros, run r12)

The data flow sets the arrangement.
The weight macros feed the lanes every cycle and form two rows along the north and south edges, with the MAC array in the band between them.
The codebooks feed the latent gather next to the frame input on the west, and the state macros and the PCM FIFO sit at the east end next to post-processing and the PCM output.

.. list-table::
   :header-rows: 1
   :widths: 18 12 34 36

   * - Group
     - Macros
     - Place
     - Orientation and pins
   * - North weight row
     - 8 weight (even macros of each pair, lanes 0 to 31)
     - Flush with the north edge, four facing pairs across 10 um channels, backs abutting
     - R180 and MX, alternating, so the clock and address pins are next to the band
   * - South weight row
     - 8 weight (odd macros, lanes 32 to 63)
     - Flush with the south edge, mirror image of the north row
     - MY and R0, alternating, pins next to the band
   * - Codebook group
     - 12 codebook
     - West end, three tiers of two facing pairs across 10 um channels, with a street of 44 um between the tiers
     - Bottom and middle tiers MY and R0, top tier R180 and MX, so every tier faces its clock and address pins toward a street
   * - State group
     - 8 state
     - East end, three tiers of one facing pair, and the fourth pair in the band at the east end of the rows
     - Bottom and middle tiers and the band pair MY and R0, top tier R180 and MX
   * - Activation macros
     - 4 activation
     - Centre of the band, two facing pairs, beside the sequencer and the broadcast root
     - MY and R0
   * - PCM FIFO
     - 1 register file
     - East edge, in the lower street of the state group, next to the PCM pins
     - R0, pins facing west

Every macro of the kit has all its signal pins on its west edge on M4, with the clock, address and enables at the top of that edge in R0 and the read data at its bottom.
Mirroring brings the clock and address pins to the side that faces the logic, which keeps each macro clock pin within about 25 um of a row.
Read data then leaves at the far end of the channel, up to 84 um from the registers, which the read's cycle allows once the macro clock matches its registers'.
The macro clock pin has 25 fF, so a wire of 80 um or more to it cannot meet the 45 ps clock slew, and turning the read data toward the street instead (tried in run r10) failed the clock slew at every such macro.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - East-west
     - um
   * - Codebook group, 4 macros of 16.72 and 2 channels of 10
     - 86.9
   * - West street
     - 20
   * - Weight row, 8 macros of 33.25 and 4 channels of 10
     - 306
   * - East street
     - 20
   * - State group, 2 macros of 33.25 and a channel of 10
     - 76.5
   * - Total
     - 509.4

North-south the end groups take three tiers of 84 um and two streets of 43.8 um, and the weight rows leave a central band of 171.7 um.
The MAC array fills the band, lanes 0 to 31 in its north half and 32 to 63 in its south half, with the sequencer, the activation macros and the broadcast root at its centre.
Post-processing is east of the lanes, and the frame intake and the gather logic are in the codebook streets.
The ring node sits at the north-west corner of the band, beside the west street.

Every macro keeps a 2 um halo, and the rows between halos are kept down to pieces of 4 um.
Above and below a macro the rows stop 2.3 um away, one row past the power grid's own 2 um macro halo, because the rail of a row that ended at the halo's edge had no strap via along the macro's width (a clock root buffer on such a rail read 3.57% of static drop, run r17).
The vertical streets keep 16 um of rows between the halos, so rows reach the north and south edges there.
The channels between facing macros keep 6 um of rows between the halos, so the first gates and buffers of the read data and the macro clock buffers stand beside the pins (the macro obstructions reach M4 only, so M5 to M7 also run over the macros).
Without those rows, read data had to cross a macro to reach a row, and the codebook read missed by up to 189 ps after the tree (run r11); with them it closes (run r12).
The pair registers stay at the band edge below each channel, held there by their regions.
The band edges below the channels get soft blockages, 8 um deep and 6 um wider than the channel on each side, so that the placer leaves room for the pair registers and the trunk buffers.
The rows have no central channel, because the backs of the two middle macros of each row abut at its centre.

The channel mouths and the band edges under the M6 straps are the crowded places of global routing.
The router ends its congestion rounds once every gcell edge over its adjusted capacity has a free track, which left 17 such edges in run r41, so after its last route the flow moves the smallest cells out of the routing cells of each such edge, in rounds, until none is left, and detailed routing starts with none (runs r42 to r63).

Pins
^^^^

Every pin, and every clock port in particular, is placed where rows reach the core edge, and the first buffer of each clock stands beside its port.
A clock port over a macro row would be at least 84 um from the first possible buffer.
A BUFx4 (the port driver that the limits assume) driving 84 um of wire, about 12 to 15 fF, already has an output transition of 45 to 50 ps in the SS tables, before the wire resistance adds to it, against the 45 ps limit on clock nets.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Interface
     - Ports
     - Edge and place
   * - Core clock and reset
     - ``core_clk``, ``core_rst_n``
     - West, lower codebook street
   * - Frame input
     - ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - West, upper codebook street
   * - PCM clock, reset and handshake
     - ``pcm_clk``, ``pcm_rst_n``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - East, lower street of the state group, beside the PCM FIFO
   * - PCM data
     - ``m_axis_tdata[63:0]``, ``m_axis_tid[5:0]``
     - East, upper street of the state group
   * - Ring, with its clock and reset
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_data[15:0]``, ``ring_in_valid``, ``ring_in_start``, ``ring_out_data[15:0]``, ``ring_out_valid``, ``ring_out_start``
     - North, above the west street
   * - Test inputs
     - ``scan_en``, ``test_mode``, ``scan_in[71:0]``
     - South, below the west street
   * - Test outputs
     - ``scan_out[71:0]``
     - South, below the east street

Signals use M1 to M7, and M8 and M9 carry power only.

Power grid
----------

M1 and M2 follow the cell rails.
M5 straps run over the macros to reach their M4 supply pins, and sparse M6 and M7 straps join them to the M8 and M9 mesh, which carries nothing but power.
The block's supply pins are its M9 straps.

IR analysis feeds each rail at discrete points where the chip's bump array lands, not along whole straps.
The assumed bump array has each rail's bumps 50 um apart, the two rails staggered by 25 um in both directions, each bump modelled as source points on the M9 straps under a 16 um pad.
Each macro is charged its specified power (6, 4, 2 and 1 mW by size).
The register file draws 1 mW on 234 um2, the densest load of the die, so it stands in its street with its centre about 20 um from the nearest bump of each rail rather than at the core's east edge, where it was 36 um from the nearest VDD bump and read 3.59% of static drop (run r15).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - IR budget
     - Value
   * - Macro power, 24 large, 12 codebook, 4 activation and 1 register file
     - 201 mW
   * - Macro power density over the 509 x 340 um core
     - 1.16 W/mm2
   * - Total with the standard cells, estimate
     - about 230 mW (1.33 W/mm2)
   * - Current at 0.63 V
     - about 365 mA
   * - Bumps per rail over the core, 50 um pitch (10 x 7)
     - 70
   * - Current per bump
     - about 5.2 mA
   * - Limit per rail, 3% of 0.63 V
     - 19 mV
   * - Resistance allowed from a source point to the farthest cell
     - about 3.6 ohm

The limit is 3% static drop per rail at this level, and the chip budgets the package, the bumps and its own top metal separately, because the drops of the levels add.
The kit's views give M8 and M9 no resistance, so the analysis spends the whole 3% in the straps, rails and vias from M7 down.
The standard-cell power comes from the activity of the workload run.

Clock tree
----------

``core_clk`` enters on the west edge in the lower codebook street, and its first trunk buffer stands beside the port.
The trunk runs east along the street on M6 into the band and forms a spine on M6 along the band centre.
M7 branches reach the band edges under the weight rows and the streets of both end groups.
Trunk buffers are placed by script at the branch points, in sites reserved at the band edges and in the streets, because 41 macros leave few sites near the lanes and the channels only narrow ones.
Every macro clock pin gets a buffer of its own within about 25 um, because its 25 fF on a shared leaf pushed the slew at the pin to 211 ps (run r10).

Every clock net above the final buffer-to-flop level is routed on M6 and M7 only.
A tree buffer or clock gate whose input stands within 1.5 um of its driver moves 2 um away before legalization, since the router joined such pins below M6 (84 trunk nets in run r18, one in run r23).
The clock buffers whose loads read over 36 ps on the placement estimate take the next size up after the tree is built.
Macro clock pins hang on the register tree rather than a separate macro tree, to keep the hold repair at the macro inputs small.
They are taken off their net before the tree is built, since the tree builder would otherwise give them a tree of their own.
Afterwards each gets a buffer beside its pin, driven from the net that feeds the nearest ungated leaf buffer of its own clock, so the macro is clocked one buffer below the same branch as its registers.
The registers on port paths are kept within the clock check's window of the mean arrival, because the port budgets count from that mean.
The last register of the core reset synchronizer, whose synchronous reset reaches about 850 registers across the die through a buffered tree, is clocked from the tree six buffers below the port through a buffer of its own, about 170 ps ahead of a leaf, so that its far paths do not depend on where placement and the tree put it.

``ring_clk`` enters on the north edge above the west street, with its first buffer beside the port, and has a small local tree for the ring node at the north-west corner of the band.
``pcm_clk`` enters on the east edge in the lower street of the state group and has a small local tree for the read side of the PCM FIFO.
Clock gates (``ICGx*`` cells through ``ncd_clock_gate``) sit at the lane groups, the codebook gather and post-processing, and their test enable is ``scan_en``.
Synthesis also turns the enables of registers that hold into ``ICGx1`` gates, 553 of them over 3,095 register bits: the sequencer's per-call counters and store buffer, the register file's layer tables, the ring node's response FIFO words and address register, post-processing's pack word and smaller sets.
Synthesis ties their test enable low, and the layout connects it to ``scan_en`` after the floorplan, as for the gates of the RTL.
The RTL is unchanged, and the equivalence check proves the gated netlist with ``scan_en`` and ``test_mode`` at 0.
These registers held their value through a multiplexer and took a clock edge every cycle at about 1.8 uW each in the workload run of release 1.2.

Qualification overlay
---------------------

The 15-year grade is built by a script from the installed kit at build time and only tightens it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Late cell derate at SS, clock and data
     - 1.05 x 1.06 = 1.113
   * - Early cell derate at FF, clock and data
     - 0.95 x 0.97 = 0.9215
   * - Net derate
     - 5% (OCV)
   * - Macros with a typical view only
     - a further 10%
   * - Maximum transition at SS
     - 70 ps on data, 45 ps on clock
   * - Setup and hold uncertainty
     - 20 ps and 8 ps
   * - Clock trunk layers
     - M6 and M7 only

Verification
------------

The interface specification and the Python reference model (``model/``) come before the RTL.
The model writes the test inputs and the expected outputs into ``tests/cases``, and the self-checking testbench ``ncd_tb`` reads them.
The testbench is written from the interface specification, independently of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - basic
     - A small network on three calls, one of them over four frames with its GRU state carried, PCM bit-exact against the model.
   * - fresh
     - First frame after reset, state carried to a second frame, and ``CALL_OPEN`` followed by the same packet, which must give the first frame's PCM again, on a three-layer network. Then all 64 call IDs pending at once, the calls with an even count of set ID bits opened again, and every call decoded again, so that opening one call never makes another fresh.
   * - errors
     - Bad call IDs, multi-beat packets, overruns, ``CALL_OPEN`` dropping a pending packet, counter reads and clears, then decoding of the surviving packets.
   * - registers
     - Reset values, write and read back of every register, read-only and unmapped addresses, malformed requests, forwarding of foreign messages, and refused writes while decoding runs with the output checked.
   * - backpressure
     - The basic case with long and random ``m_axis_tready`` stalls, checking every packet's length, ``tid`` and samples.
   * - workload
     - Calls decoded back to back for more than 50,000 cycles with the reference layer shapes. Prints ``FIGURE macs_per_kcycle N``, the lowest count of MACs per 1,000 core cycles over its 50,000-cycle windows, with the MAC count from the model and the cycles from what the ports show. Gives the activity for power.
   * - deep
     - An eleven-layer network whose weight rows straddle pair boundaries so that all 16 weight macros are read with distinct rows, with a GRU ring read twice, a wide input spread on every piecewise-linear function, and PCM stalls at every word count modulo 20, so that the PCM FIFO fills in every pointer alignment.
   * - unused_layers
     - The short case with every layer-table entry at or past ``LAYERS`` written as a PCM layer of one sample, which the sequencer must ignore.
   * - core_reset, ring_reset, pcm_reset
     - Each reset alone in mid-traffic, then an access in the first cycle that the port accepts. The core reset also lands on a packet held back by ``m_axis_tready``, with a new frame started during the flush.
   * - reset_min
     - Every reset at its minimum length of 100 ns, alone and together, from a random start state.
   * - reset_sweep
     - Each reset swept over every cycle of a ring read and of the first and last words of a packet, which covers every cycle of a transfer between clocks.

The project's own scripts add a scan shift simulation through every chain on the scan-inserted netlist and a short four-state simulation in which no control output is unknown after reset.
Mutants run in CI once the testbench passes, and coverage from RTL freeze.

Sign-off
--------

``signoff/ncd.toml`` includes the locked ``signoff/ncd.limits.toml``, and the fixed outline above is ready to join the limits.
The design is signed off when one ``make signoff`` run from a clean checkout gives SIGNOFF PASS and the project's own scripts pass.
Those scripts check what the ``signoff`` command does not: global-route overflow, utilization and outline, pin sides, macro orientation and keep-outs, chain lengths, the SLVT share (25% of instances at most), the trunk layer report, the qualification derates, scan shift through every chain, the four-state reset check and equivalence of the last netlist.
Until then each miss stands in ``signoff/pending`` with its figure.
