Hedonist-NCD interface specification
====================================

The block ``ncd`` takes one frame packet per call and frame on a 64-bit AXI4-Stream input on ``core_clk`` and returns 640 PCM samples per frame as one packet on a 64-bit AXI4-Stream output on ``pcm_clk``.
It is configured and observed through a 16-bit daisy-chained register ring on ``ring_clk``.
The three clocks are asynchronous to each other.
This specification gives what is seen at the ports and registers, bit-exact, with the outcome wherever two requests meet on one address or resource.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Parameter
     - Value
     - Meaning
   * - ``LANES``
     - 64
     - MAC lanes, 24 to 64 in steps of 8. Four drain chains of ``LANES``/4 lanes. Every figure below that depends on it is given for 64.
   * - ``RING_NODE``
     - 4'd1
     - Node number of this block on the ring.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.45 GHz (689 ps)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 200 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring domain reset, active low
   * - ``pcm_clk``
     - in
     - 1
     -
     - PCM output clock, 500 MHz
   * - ``pcm_rst_n``
     - in
     - 1
     - async
     - PCM read side reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - ``core_clk``
     - Frame packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``core_clk``
     - Beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``core_clk``
     - Last beat of a packet
   * - ``s_axis_tready``
     - out
     - 1
     - ``core_clk``
     - 1 whenever the core domain is out of reset
   * - ``m_axis_tdata``
     - out
     - 64
     - ``pcm_clk``
     - Four PCM samples
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``pcm_clk``
     - Word valid, 0 during PCM reset
   * - ``m_axis_tlast``
     - out
     - 1
     - ``pcm_clk``
     - Word 160 of a packet
   * - ``m_axis_tid``
     - out
     - 6
     - ``pcm_clk``
     - Call ID of the packet, on every word
   * - ``m_axis_tready``
     - in
     - 1
     - ``pcm_clk``
     - Receiver ready
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - Ring word from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - Word valid
   * - ``ring_in_start``
     - in
     - 1
     - ``ring_clk``
     - First word of a message
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - Ring word to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - Word valid, 0 during ring reset
   * - ``ring_out_start``
     - out
     - 1
     - ``ring_clk``
     - First word of a message
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate. 0 in functional use.
   * - ``test_mode``
     - in
     - 1
     -
     - 1 replaces every synchronized reset and flush handshake by the primary reset pin of its domain. 0 in functional use.
   * - ``scan_in``
     - in
     - 72
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 72
     -
     - Scan chain outputs. The RTL drives 0, and the scan-inserted netlist drives the chains.

Frame packet
------------

A frame packet is one beat with ``s_axis_tlast`` = 1.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits of ``s_axis_tdata``
     - Content
   * - 8s+7 to 8s, s = 0 to 5
     - Index of codebook stage s
   * - 55 to 48
     - Call ID, 0 to 63 valid
   * - 63 to 56
     - Ignored

``s_axis_tready`` is 1 whenever the core domain is out of reset, so the port never stalls.
A valid packet becomes the pending packet of its call.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Outcome
   * - Valid packet, call c has no pending packet
     - Pending for c
   * - Valid packet, call c already has a pending packet
     - Replaces it, ``OVERRUNS`` + 1
   * - Call ID of 64 or more
     - Dropped, ``FRAME_ERRORS`` + 1
   * - A beat with ``s_axis_tlast`` = 0
     - That beat and every beat up to and including the next beat with ``s_axis_tlast`` = 1 are dropped as one malformed packet, and ``FRAME_ERRORS`` + 1 once for it, at its first beat

PCM packet
----------

Every decoded frame gives exactly one packet of 160 words on ``m_axis``.
``m_axis_tlast`` is 1 on word 160 only, and ``m_axis_tid`` holds the call ID on every word.
Word i (0 to 159) holds samples 4i to 4i+3 of the frame, sample 4i+k in bits 16k+15 to 16k as a signed 16-bit value.
Samples are in time order.
The usual AXI4-Stream rules hold: ``m_axis_tvalid`` stays 1 until the word is taken with ``m_axis_tready`` = 1, and data, last and ID stay stable meanwhile.
Packets leave in the order in which their frames were decoded.

``m_axis_tready`` may stay low for any time.
Decoding then stalls, because a final-layer step is dispatched only when the PCM FIFO has room for its words and those in flight, and no sample is ever dropped.

Ring
----

The ring carries 16-bit words on ``ring_clk``.
A message is a run of consecutive words with ``valid`` = 1, with ``start`` = 1 on its first word only.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Header bits
     - Field
   * - 15 to 14
     - op. 01 write, 10 read, 11 response. 00 is reserved and forwarded unchanged like any foreign message.
   * - 13 to 10
     - node
   * - 9
     - error. Responses only, 0 in requests.
   * - 8 to 6
     - 0
   * - 5 to 0
     - len, the number of data words, 1 to 63

Word 1 of a request is the start register address.
A write carries len data words after it, for addresses addr, addr+1 and so on, wrapping from 0xFFFF to 0x0000.
A read carries no data words.

The response is ``{2'b11, RING_NODE, error, 3'b000, len}``, where len is the request's, then the address echo, then len data words for a read (zeros where the error bit is set) and none for a write.
The words of a response are contiguous.
A response starts only once the whole answer is held in the node, so a read of len words returns about 4 ``core_clk`` cycles per word after the request ends (43 ``ring_clk`` cycles from request header to response header for a 63-word read, 11 for a 4-word read).
A response is either correct with error = 0, or carries error = 1 and zero data.

Rules of the ring:

* Only one request is outstanding on the whole ring. The master sends nothing until the response to its request has returned, so a response never meets other traffic.
* The addressed node answers every request, writes included. A burst write is executed word by word in order. If any word is refused, the response has error = 1, and the other words are still executed, because refusal is per register.
* A node forwards every message that is not a request addressed to it, including every response and every reserved message, unchanged and one ``ring_clk`` cycle later, with the same gaps. It consumes its own requests. It starts a response only when no forwarded message is passing.
* Reads of unmapped addresses return 0 without error. Writes to unmapped or read-only addresses are ignored without error.

Malformed requests addressed to this node:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Request
     - Outcome
   * - len = 0
     - Dropped, no response
   * - Header without an address word
     - Dropped, no response
   * - Write that ends before len data words
     - The words received are executed, and the response has error = 1
   * - Words beyond len, or data words after a read
     - Ignored
   * - A request that arrives while this node still owes a response
     - Dropped, no response

Registers
---------

Registers are 16 bits wide at word addresses.
Bits not listed read 0 and are ignored on write.
P marks a protected register, whose writes are refused (error response and ``STATUS.REFUSED`` set) while ``STATUS.RUNNING`` is 1.
Protected registers can be read at any time, and counter writes and the write-1-to-clear of ``STATUS`` are never refused.

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 16 38

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - RO
     - 0x4E43
     - Block identifier
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 RUN. 1 decodes pending calls. Clearing it stops after the frame in progress.
   * - 0x0002
     - ``STATUS``
     - RO, W1C
     - 0
     - Bit 0 RUNNING (RUN = 1 or a frame in progress). Bit 1 BUSY (frame in progress). Bit 2 REFUSED (sticky, write 1 to clear).
   * - 0x0003
     - ``FRAME_ERRORS``
     - RW
     - 0
     - Dropped packets, wraps at 16 bits. Any write clears it.
   * - 0x0004
     - ``OVERRUNS``
     - RW
     - 0
     - Replaced pending packets. Any write clears it.
   * - 0x0005
     - ``FRAMES_DONE``
     - RW
     - 0
     - Decoded frames. Any write clears it.
   * - 0x0006
     - ``CALL_OPEN``
     - WO
     -
     - Write a call ID (bits 5 to 0) to open the call. Reads 0.
   * - 0x0007
     - ``LAYERS``
     - RW P
     - 0
     - Number of layers, 1 to 16 (bits 4 to 0)
   * - 0x0008
     - ``GATHER_SHIFT``
     - RW P
     - 0
     - Bits 3 to 0
   * - 0x0009
     - ``LATENT_ADDR``
     - RW P
     - 0
     - Activation word address of the latent vector (bits 9 to 0)
   * - 0x000A
     - ``CLIPPED_SAMPLES``
     - RW
     - 0
     - PCM samples saturated by requantization (see Clipped samples), wraps at 16 bits. Any write clears it. From release 1.4; up to release 1.3 the address is unmapped and reads 0.
   * - 0x0010 + s, s = 0 to 5
     - ``STAGE_SCALE[s]``
     - RW P
     - not reset
     - Signed 16-bit scale of stage s
   * - 0x0020 + 2e, e = 0 to 15
     - ``CONTEXT_ADDR[e]``
     - RW P
     - not reset
     - Activation word address of context run e (bits 9 to 0)
   * - 0x0021 + 2e
     - ``CONTEXT_WORDS[e]``
     - RW P
     - bits 7 to 0 = 0, bit 15 not reset
     - Bits 7 to 0 number of 64-bit words of run e (0 = unused). Bit 15 HIDDEN, this run is the GRU hidden state.
   * - 0x0100 + 16L + f
     - ``LAYER[L]`` field f, L = 0 to 15
     - RW P
     - not reset
     - See the layer table. Fields 11 to 15 read 0.
   * - 0x0200 + i, i = 0 to 31
     - ``WEIGHT_STAGE[i]``
     - RW P
     - not reset
     - Staged weight row, 32 words at every ``LANES``. Word i holds lane 2i in bits 7 to 0 and lane 2i+1 in bits 15 to 8. Words ``LANES``/2 to 31 are kept and read back but not used.
   * - 0x0220
     - ``WEIGHT_COMMIT``
     - WO P
     -
     - Write a row number (bits 10 to 0) to write the staged row into weight memory. Reads 0.
   * - 0x0240 + i, i = 0 to 15
     - ``CB_STAGE[i]``
     - RW P
     - not reset
     - Staged codebook entry. Word i holds dimension 2i in bits 7 to 0 and 2i+1 in bits 15 to 8.
   * - 0x0250
     - ``CB_COMMIT``
     - WO P
     -
     - Write ``{stage[10:8], index[7:0]}`` to write the staged entry into codebook memory. Reads 0.

Registers marked "not reset" keep their value through ``core_rst_n`` and are unknown after power-up until written.
One burst of 33 words from 0x0200 stages and commits a weight row, and 17 words from 0x0240 stage and commit a codebook entry.
Weight and codebook memories and the state memory are not reset.

Layer table
-----------

Each layer L has 16 registers at 0x0100 + 16L + f.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - f
     - Fields
   * - 0
     - Bits 1 to 0 kind (0 ACT, 1 GRU, 2 PCM). Bits 3 to 2 func (0 none, 1 ELU, 2 sigmoid, 3 tanh). Bits 6 to 4 taps-1 (K). Bits 11 to 8 stride-1 (S, output vectors per step, ACT only). Bits 15 to 12 groups-1 (row groups of ``LANES`` outputs).
   * - 1
     - Bits 9 to 0 rate, steps per frame (1 to 1023)
   * - 2
     - Bits 9 to 0 a_base, word address of input ring A. Bits 15 to 12 a_vec_words-1 (input channels / 8).
   * - 3
     - Bits 9 to 0 a_ring_words (a_len x a_vec_words). Bits 13 to 10 log2 a_len (vectors).
   * - 4
     - Bits 9 to 0 b_base (GRU, its own output ring). Bits 15 to 12 b_vec_words-1 (H / 8).
   * - 5
     - Bits 9 to 0 out_base. Bits 15 to 12 out_vec_words-1 (output channels / 8).
   * - 6
     - Bits 9 to 0 out_ring_words. Bits 13 to 10 log2 out_len.
   * - 7
     - mult, signed 16 bits
   * - 8
     - Bits 4 to 0 shift
   * - 9
     - Bits 10 to 0 wbase, first weight row
   * - 10
     - Bits 6 to 0 samples-1 (PCM, valid outputs per step, 1 to 64, outputs 0 and up of group 0)
   * - 11 to 15
     - Reserved, read 0

Step n of layer L (n = 0 to rate-1) is a matrix-vector product.
Its input columns are taken in this order, byte 0 of each vector first:

* taps t = 0 to K-1 take the input vector at time n-K+1+t of ring A. The vector at time v lives at word a_base + (v mod a_len) x a_vec_words. Negative times are the context left by the previous frame of the call.
* a GRU layer then takes b_vec_words x 8 columns from ring B at time n-1, which is its hidden state h.

The step has cols = K x a_vec_words x 8 (+ b_vec_words x 8 for GRU) columns and groups x ``LANES`` outputs.
Group g uses weight row wbase + g x cols + c for column c.
Lane l of a row holds the weight of output 4 x (l mod (``LANES``/4)) + l / (``LANES``/4) of the group (chain k = l / (``LANES``/4), position j = l mod (``LANES``/4), output 4j+k).

Layer 0 reads the latent vector, one vector of 4 words at ``LATENT_ADDR``, and its ring A fields are not used.
Its rate and taps must be 1.

Outputs by kind:

* ACT. Step n writes S vectors (times nS to nS+S-1) of out_vec_words words each to its output ring at out_base + (v mod out_len) x out_vec_words. These are groups x ``LANES`` / 8 consecutive words, wrapping at the ring end, and output o of the step is byte o mod 8 of word o / 8 of that run.
* GRU. H = groups x 16 units. Output 4j+k of group g is gate k of unit 16g+j. The new hidden state is written as one vector per step into the output ring, which is also ring B.
* PCM. Outputs 0 to samples-1 of group 0 are the step's samples, in time order, sent to the PCM packer.

Layer L+1 reads layer L's output ring as its ring A, with the same base and geometry.
The configuration must satisfy the following, and the output is not specified otherwise:

* rate(L+1) = rate(L) x S(L) after an ACT layer and rate(L+1) = rate(L) after a GRU layer.
* The PCM layer is the last, and its rate x samples = 640.
* Ring lengths are powers of two that divide the consumer's rate, so that the last K-1 vectors of a frame land in the slots of times -K+1 to -1.
* Every output ring holds at least S + K(L+1) - 1 vectors, and groups x ``LANES`` = S x out_vec_words x 8 for ACT layers.
* Weight rows of a GRU layer are zero on the lanes of the candidate's hidden part for the A columns and on the lanes of its input part for the B columns.

Steps are dispatched in an order that the ports do not show.
Whenever the dispatch engine is free, it starts a step of the deepest layer that has steps left, whose input vectors up to time n have all been written, whose outputs do not overwrite a vector that the next layer still needs, and, for the PCM layer, for which the PCM FIFO has room.
A GRU step also waits for its own previous step to complete.

Decoding
--------

While ``CONTROL.RUN`` is 1, the sequencer serves pending calls in round-robin order, taking the lowest pending call ID above the last one served and wrapping.
The call is chosen from the packets pending three ``core_clk`` cycles before the take, so a packet that arrives in those cycles waits for the next choice, unless it replaces the packet of the chosen call.
After ``core_rst_n`` the first call served is the lowest pending ID.
For each frame it takes the packet, gathers the latent vector into the 4 words at ``LATENT_ADDR``, loads the call's state, runs the layers, stores the state and adds 1 to ``FRAMES_DONE``.
``STATUS.BUSY`` is 1 from the take to the end of the store.
``FRAMES_DONE`` counts stored frames, and some of a frame's PCM words may still be in the PCM FIFO when it increments.

The state image of a call is the concatenation of context runs 0 to 15, up to 128 words of 64 bits.
Run e is ``CONTEXT_WORDS[e]`` words from activation address ``CONTEXT_ADDR[e]``.
State word w of the call (256 bits) holds image words 4w to 4w+3, image word 4w+k in bits 64k+63 to 64k.
The load writes the image into the activation memory at the runs' addresses, and the run marked HIDDEN is also loaded as the GRU hidden state.
The load of a fresh call writes zeros instead and clears the call's fresh bit.
The store reads the same addresses back after the last layer.

Writing call c to ``CALL_OPEN`` sets the fresh bit of c and drops c's pending packet without counting it.
``core_rst_n`` sets every fresh bit.

Clipped samples
~~~~~~~~~~~~~~~

``CLIPPED_SAMPLES`` (from release 1.4) counts the PCM samples that the PCM layer's requantization saturated: a sample counts when (acc x mult + rnd(shift)) >>> shift lies outside -32768 to 32767, so that sat16 gives -32768 or +32767.
A sample whose value before saturation is exactly -32768 or 32767 does not count, and saturation to int8 in ACT and GRU layers never counts.
Clipped samples are counted in the core clock domain, up to four in one ``core_clk`` cycle, whatever ``m_axis`` does.
The counter adds the number of clipped samples of that cycle, modulo 2^16.
Seen at the ports, a counter write is never lost, the counter then holds only samples requantized after the write, and no sample is counted twice.
All clipped samples of a frame are counted before ``FRAMES_DONE`` counts that frame.
A read of ``CLIPPED_SAMPLES`` that executes after a read of ``FRAMES_DONE`` has seen a frame counted includes every clipped sample of that frame, and can include samples of the frame that follows.
Samples that ``pcm_rst_n`` later discards, or that still wait in the PCM FIFO, are counted.
``core_rst_n`` clears the counter, and the frame that the reset cuts adds nothing after it.
Over one frame decoded with no counter write and no ``core_rst_n``, the counter grows by exactly the number of the frame's 640 samples that sat16 saturated, whether or not ``m_axis`` delivers them.

Arithmetic
----------

Activations are int8 with value x/32 (Q2.5).
Weights are int8 and accumulators int32, wrapping.
``>>>`` is an arithmetic shift right, and sat8 and sat16 saturate to the signed range.
For a shift s, rnd(s) is 1 << (s-1) when s > 0 and 0 otherwise.

Codebook gather, for dimension d = 0 to 31, with products and sum in 32-bit signed arithmetic:

  latent[d] = sat8((sum over s = 0 to 5 of cb[s][i_s][d] x STAGE_SCALE[s] + rnd(GATHER_SHIFT)) >>> GATHER_SHIFT)

Requantization of an accumulator, with mult signed 16 bits, a 48-bit signed product and shift 0 to 31:

  q = sat((acc x mult + rnd(shift)) >>> shift)

The saturation is to int8 for ACT and GRU layers and to int16 for PCM layers.
ACT outputs are f(q), with f given by func.

Piecewise-linear functions, for int8 q:

  s = (q >>> 5) + 4 (0 to 7), x0 = 32 x (s - 4), y = Y[s] + (((q - x0) x (Y[s+1] - Y[s]) + 16) >>> 5)

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - func
     - Y[0] to Y[8]
   * - 1, ELU
     - -31, -30, -28, -20, 0, 32, 64, 96, 128, result saturated to int8
   * - 2, sigmoid
     - 1, 2, 4, 9, 16, 23, 28, 30, 31
   * - 3, tanh
     - -32, -32, -31, -24, 0, 24, 31, 32, 32

func 0 gives y = q.

GRU combine for each unit, with chains 0 to 3 requantized to int8 with the layer's mult and shift as q0 (z), q1 (r), q2 (input part of the candidate) and q3 (hidden part):

  z = sigmoid(q0), r = sigmoid(q1), c = sat8(q2 + ((r x q3 + 16) >>> 5)), n = tanh(c)

  h_new = sat8(((32 - z) x n + z x h_old + 16) >>> 5)

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Resource
     - Requests in the same cycle
     - Outcome
   * - Pending entry of call c
     - Valid packet for c and the sequencer's take of c
     - The sequencer gets the old packet, and the new one stays pending. No overrun.
   * - Pending entry of call c
     - Valid packet for c and a ``CALL_OPEN`` write of c
     - The packet is kept pending, because it is newer. The fresh bit is set. No overrun.
   * - Pending entry of call c
     - The sequencer's take of c and a ``CALL_OPEN`` write of c
     - The open wins. The packet is dropped and not decoded, and the sequencer picks again.
   * - Fresh bit of call c
     - ``CALL_OPEN`` write of c and the state load of c
     - The open wins and the bit stays set. The frame in progress uses the bit as it was before the open, and the next frame of c loads zeros.
   * - Fresh bit of call c
     - ``CALL_OPEN`` write of c while a frame of c is being decoded
     - That frame completes and stores its state. The next frame of c loads zeros.
   * - ``FRAME_ERRORS``, ``OVERRUNS``, ``FRAMES_DONE``
     - Write and increment
     - The write wins. The counter reads 0 afterwards, and the event of that cycle is not counted.
   * - ``CLIPPED_SAMPLES``
     - Write and an increment of 1 to 4
     - The write wins. The counter reads 0 afterwards, and the increment of that cycle (1 to 4 samples) is lost.
   * - ``FRAME_ERRORS``, ``OVERRUNS``, ``FRAMES_DONE``, ``CLIPPED_SAMPLES``
     - Read and increment
     - The read returns the value before the increment.
   * - ``STATUS.REFUSED``
     - Refused write and write-1-to-clear
     - The set wins. Within one burst the words take effect in order.
   * - Weight memory, codebook memory
     - Commit over the ring and reads for decoding
     - Never meet. Commits are refused while ``STATUS.RUNNING`` is 1.
   * - Layer table, scales, context table, ``LAYERS``, ``GATHER_SHIFT``, ``LATENT_ADDR``
     - Ring write and use by the sequencer
     - Never meet. The writes are refused while ``STATUS.RUNNING`` is 1.
   * - State memory
     - State load and state store
     - Never meet. The sequencer is its only user, and a frame's store ends before the next frame's load starts.
   * - ``CONTROL.RUN``
     - Write of 0 while a frame is in progress
     - The frame completes with its PCM packet, state store, and its counts in ``FRAMES_DONE`` and ``CLIPPED_SAMPLES``. No new frame starts. RUNNING stays 1 until the frame ends.
   * - Ring output
     - This node's response and a forwarded message
     - Never meet while the master keeps one request outstanding. A response starts only when no forwarded message is passing and then holds the output until its last word.

Unprotected ring writes (``CONTROL``, the ``STATUS`` clear, the counters and ``CALL_OPEN``) are accepted while decoding runs.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a two-flop synchronizer.
Every reset must be held for at least 100 ns with all three clocks running.
100 ns is 20 cycles of ``ring_clk``, the slowest clock.
It covers the synchronizer release in every domain and a full flush request and acknowledge between any two domains, about 30 ns between ``ring_clk`` and ``core_clk``, with margin.

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` is 0 while the core domain is in reset, ``ring_in`` is ignored while the ring domain is in reset, and ``m_axis_tvalid`` is 0 while the PCM read side is in reset. Each of these outputs comes straight from a register, so it falls at the first edge of its clock after the reset is asserted. A transfer offered before that edge is not taken.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - The core stops at once. The frame in progress is lost and not counted. The pending table is emptied, every fresh bit is set, and the registers take their reset values. ``s_axis_tready`` is 0. A malformed packet in progress on ``s_axis`` ends, and beats after the release start a new packet. On ``m_axis`` the packet in progress is completed: after the reset is seen on the read side, every further word of that packet is zero, up to word 160 with ``m_axis_tlast``. Packets that had not started on ``m_axis`` are dropped. Both FIFO pointers are then zeroed through the flush handshake, and the write side accepts nothing and the read side starts no packet until the handshake ends. A ring request outstanding at this node is answered with error = 1 (zeros for read data). Requests that arrive while the core is in reset get the same answer, and so may a request whose header arrives at one of the first two rising edges of ``ring_clk`` after the release.
   * - ``pcm_rst_n``
     - ``m_axis_tvalid`` is 0. A packet in progress on ``m_axis`` is abandoned without ``m_axis_tlast``. The write side discards the rest of the current frame's samples and what the FIFO holds, and both pointers are zeroed through the flush handshake. Output restarts with the packet of the first frame taken after the flush handshake ends, which is after the read side has left reset. Decoding is not stalled by the discarded frames, and ``FRAMES_DONE`` and ``CLIPPED_SAMPLES`` still count them.
   * - ``ring_rst_n``
     - The ring node and the ring side of its FIFOs are reset. ``ring_out_valid`` is 0, and messages being forwarded are cut. A request in progress is discarded without a response. Words of a burst write that reached the core before the reset may have been executed, so the master must rewrite the registers of that request. Core registers keep their values.

Resets may be asserted together in any combination, and the effects combine.
After release the ports accept their first transfer as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - First transfer after release
   * - ``s_axis``
     - ``s_axis_tready`` rises no later than the fourth rising edge of ``core_clk`` after ``core_rst_n`` is released. A beat is taken in the first cycle in which ``s_axis_tvalid`` and ``s_axis_tready`` are both 1.
   * - ``ring_in``
     - A start word is received if it arrives at the fourth rising edge of ``ring_clk`` after ``ring_rst_n`` is released or later. An earlier start word may be ignored, and then the words of its message are ignored too.
   * - ``m_axis``
     - The first packet after ``pcm_rst_n`` is that of the first frame taken after the flush handshake ends. ``m_axis_tvalid`` stays 0 until then.
