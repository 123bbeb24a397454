Design review
=============

The specification was reviewed against the hand-off sheet before design work, by working concrete cases through it and recomputing its budgets.
R1 to R12 are the faults found in that review, and S1 to S5 the faults found when the specification was reviewed again after later changes.
Each row gives the failing case, the fix now in the specification (or the reason for none) and the test or run that covers it.
The testbench runs are those of the specification, section Verification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R1
     - High
     - The first frame after reset, or after a call ID is reused, loads state words that were never written, so the GRU and convolution contexts start from unknown values or from another call's history.
     - A fresh bit per call, set by ``core_rst_n`` and by ``CALL_OPEN``. The state load writes zeros while it is set.
     - fresh (passes in the sign-off bench check)
   * - R2
     - High
     - The GRU combine needs z, r, both candidate parts and h(t-1) together, but post-processing sees only the drain chains and cannot read h(t-1) from the single-port activation macro.
     - The four drain chains carry z, r and the two candidate parts of the same 16 units. Post-processing holds the current call's hidden state, loaded and stored with the call state. GRU steps run at 75% occupancy.
     - registers and backpressure on the basic case, bit-exact over four frames of one call, and workload (passes in the sign-off bench check)
   * - R3
     - High
     - A pending packet kept in state word 0 either shrinks the state or is overwritten by the end-of-frame store when the call's next packet arrives during its decode, since the macro has no write mask.
     - Pending packets live in a 64-entry flop table in the frame intake. A second packet replaces a pending one and counts as an overrun.
     - errors, fresh (passes in the sign-off bench check)
   * - R4
     - Medium
     - Draining lanes 0, 16, 32 and 48 together puts samples 0, 16, 32 and 48 in one PCM word and scrambles the PCM and the activation words.
     - Output 4j+k sits in chain k at position j, and weight rows are stored in that lane order.
     - backpressure, registers and workload, PCM bit-exact against the model (passes in the sign-off bench check)
   * - R5
     - High
     - With ``m_axis_tready`` low for about 110 ``pcm_clk`` cycles the 64-word FIFO fills, drained results are overwritten, packets shrink and every later ``tid`` and ``tlast`` is wrong.
     - A final-layer step is dispatched only when the synchronized free count covers its words and those in flight. The descriptor is pushed with the first word.
     - backpressure (passes in the sign-off bench check)
   * - R6
     - High
     - A two-clock FIFO held in reset by either reset drops ``m_axis_tvalid`` mid-packet on ``core_rst_n`` alone and leaves words without a descriptor on ``pcm_rst_n`` alone, so later packets carry another call's ``tid``. A ring request is lost on ``core_rst_n``.
     - Each FIFO side is reset only by its own reset, and the other reset arrives as a flush handled at a packet boundary. The ring node answers an orphaned request with an error.
     - core_reset, ring_reset, pcm_reset, reset_sweep (passes in the sign-off bench check)
   * - R7
     - Medium
     - In scan shift, a value shifted through a reset synchronizer or a flush request from another domain resets flops in mid-shift.
     - With ``test_mode`` at 1, every synchronized reset and flush handshake is replaced by its primary reset pin. The ``shift`` mode holds ``test_mode`` at 1.
     - Scan shift simulation through every chain of the routed netlist (all 72 chains of the release layout r63 shift exactly, as did those of r27, r30, r31 and r41)
   * - R8
     - Medium
     - A weight row, layer entry or scale written while decoding runs either blocks the ring's request FIFO, since the ring has no ready, or lets the sequencer read a half-written layer entry.
     - Such writes are refused while decoding runs, with an error response and a sticky status bit.
     - registers (passes in the sign-off bench check)
   * - R9
     - High
     - Channels of 10 um between facing macros, less the halos, hold no rows, so the pair registers and trunk buffers planned there cannot be placed.
     - The pair registers sit at the band edge, 47 to 84 um from the pins. The channels keep 6 um of rows between the halos for the read data's first gates and the macro clock buffers (from run r12).
     - Layout run with the floorplan check and timing at SS (floorplan check passes on run r12; the flow's routed timing meets there, see the run records)
   * - R10
     - High
     - A north-row macro in R0 has its clock pin on the core edge, about 86 um from the nearest row, and the wire alone gives about 80 ps of slew against 45 ps.
     - North-row and top-tier macros are mirrored (MX and R180) so that clock and address pins face the band or a street.
     - Floorplan check of macro orientation, and the electrical and clocks checks at SS after the clock tree (both pass on the release layout r63; worst clock-pin slew 27.3 ps)
   * - R11
     - Medium
     - The frame ready output was budgeted against the full insertion delay of about 360 ps and found about 90 ps short.
     - None needed. The port budgets count from the mean clock arrival at the registers, so the insertion delay cancels, and port registers are kept within the clock check's window of that mean.
     - Sign-off timing in both modes, with the port skew check (slack and clocks pass on the release layout r63; ``core_clk`` port registers within 17.3 ps of the mean arrival, window 34.5 ps, with no scan chain ending on the late-clocked staging registers)
   * - R12
     - Medium
     - 850,000 cycles per 40-million-MAC frame is 47.1 MACs a cycle, below 48, and a frame average does not bound every 50,000-cycle window.
     - The budget is 2.4 million MACs in every 50,000-cycle window, so at most 833,000 cycles per frame.
     - workload, held by the goal on ``bench_macs_per_kcycle``, and the model's cycle estimate (passes: 53,632 MACs per 1,000 cycles in the workload run; the model gives 58,388 over three whole frames)
   * - S1
     - High
     - With every step required to produce a multiple of ``LANES`` outputs, the single-channel final layer forced a low rate on the layers before it, and a frame could hold only about 1.3 million MACs against the 40 million that the throughput target assumes.
     - The final layer runs at stride 1 with one useful lane and 63 idle lanes, and the wide layers run at 640 steps a frame. The idle lanes are counted in the 25% idle budget.
     - workload, and the model's cycle estimate (passes, as R12)
   * - S2
     - High
     - A call opened while its ID is still being decoded starts its first frame from the old session's state, because the store at the end of the frame in progress cleared the fresh bit.
     - The fresh bit is cleared at the state load, not at the store. An open wins over a load in the same cycle and drops the call's pending packet.
     - fresh, with a call reopened while its own frame decodes (passes in the sign-off bench check)
   * - S3
     - High
     - A reset of one side of the PCM FIFO leaves the two pointers unequal, so stale words are sent as a packet after the reset.
     - A flush handshake zeroes both pointers with both sides closed. Synchronized pointers are compared only two cycles after the flush request, so a pointer cannot overtake it.
     - core_reset, pcm_reset, reset_min, reset_sweep (passes in the sign-off bench check). The bench's synchronizers have equal delays, so the case of a pointer crossing a cycle before the flush request is held by the two-cycle delay in the design and is not simulated.
   * - S4
     - High
     - Ring responses collide with forwarded traffic when several requests are on the ring at once.
     - Only one request is outstanding on the whole ring, and every request is answered, writes included.
     - registers, with the testbench as the only master keeping one request outstanding (passes in the sign-off bench check)
   * - S5
     - High
     - A clock port in the middle of the south edge lands on the south weight row, which is flush with the edge and has no central channel, so the port is 84 um from the first possible buffer. Its BUFx4 port driver alone reaches the 45 ps clock slew limit on that wire.
     - Clock ports are placed where rows reach the core edge (``core_clk`` in the lower codebook street on the west edge, ``ring_clk`` above the west street on the north edge, ``pcm_clk`` in the lower street of the state group on the east edge), with the first trunk buffer beside each port.
     - Floorplan check of pin sides, and the electrical check at SS after the clock tree (floorplan check passes on run r09; the first buffer stands 2.4 um from ``core_clk``, 3.2 um from ``ring_clk`` and 16.8 um from ``pcm_clk`` in run r08; for the electrical check see the sign-off record)
   * - V1
     - High
     - The sequencer took the PCM sample count of every PCM-kind entry of the layer table, active or not, so a stale entry past ``LAYERS`` loosened the PCM credit and overflowed the PCM FIFO (found by the testbench).
     - Only active layers set the PCM step size (commit e3980c1).
     - unused_layers (passes in the sign-off bench check)
   * - V2
     - Medium
     - ``m_axis_tlast`` was unknown after reset until the first word, because its register had no reset (found by the four-state reset check).
     - It clears with ``pcm_rst_n`` (commit c8bfc64).
     - ``make reset-x`` (passes)
   * - V3
     - High
     - The macros sat on a clock tree of their own, clocked up to 111 ps after their registers, and the codebook reads missed setup; the macro clock pin's 25 fF then broke the 45 ps clock slew on a shared leaf.
     - Macro clock pins join the register tree after it is built, each through a buffer of its own beside the pin, fed from the net ahead of the nearest ungated leaf buffer.
     - Layout runs r10 to r15 and the sign-off slack and clocks checks (see the run records)

   * - V4
     - Medium
     - Scan chains stitched by location before the clock tree crossed between its leaves 16,167 times, and hold repair put 16,000 buffers on those shift paths (run r23).
     - After the tree, each chain visits the flops of one leaf net in a row, keeping its ends by the south scan pins (about 1,600 crossings, 1,310 hold buffers on shift paths in r27).
     - Scan shift simulation of all 72 chains and the sign-off slack check in ``shift`` mode (both pass on r27, r31, r41 and the release layout r63; 1,822 crossings and 1,382 hold buffers on shift paths in r41, and the same hold buffers in r63)
   * - V5
     - High
     - The core reset synchronizer's last register starts the synchronous reset of about 850 registers across the die from one leaf of the clock tree, so its far paths follow where placement and the tree put it: a change of clock gates elsewhere moved it and its paths missed setup by 79.7 ps (run r96).
     - The tree stage clocks that register from the tree six buffers below the port, through a buffer of its own, about 170 ps ahead of a leaf (commit be3896d).
     - Sign-off slack check (passes on r99: worst of its paths +21.0 ps at global route, worst recovery check, from it, +218 ps at SS), and the landing checks in CI
   * - V6
     - High
     - The unbuffering after global routing took off the buffers that split wide control nets, whose transition repair then rebuilt them as chains of load buffers; setup repair added 15,873 buffers, and the 181,833 cells broke the 3% drop limit (run r98, 3.0096%).
     - The unbuffering keeps each setup buffer whose removal would leave a net of over 12 loads (commit db0838b).
     - Census and sign-off IR check (pass on r99: 169,279 cells, VDD drop 2.99%)
   * - V7
     - Medium
     - Sign-off's gate-level runs of the ring-reset test hang on both netlists with clock gates from synthesis: the bench's process that releases an injected ring reset never starts in that check's simulator, though another process on the same edge runs (runs r94, r98, r99). Ungating the ring node did not change it (r96).
     - None in the design. The two items are pending with a ``tool:`` reason, and ``make ring-reset-gates`` runs the test on both netlists in the project's simulator in their place.
     - ``make ring-reset-gates`` (passes on r99 from two random starts on each netlist; fails on a synthesized netlist with the inverter on ``ring_out_valid`` made a buffer)
   * - V8
     - Medium
     - The landing check in CI timed the routed database on global-route estimates: +2.8 ps of setup on r99's routed stage, where sign-off read +21.2 ps on extracted wires, so CI's verdict rested on an estimate about 18 ps more pessimistic than the wires.
     - The landing check extracts the routed database and times it as sign-off does, and keeps the estimate beside it: +20.5 ps setup and +8.0 ps hold extracted, +2.8 and +7.9 estimated, on the rebuilt base's routed stage (equal to r99's).
     - ``scripts/route_checks.py`` in CI (``route_figures.txt`` gives both figures)
   * - V9
     - Low
     - The skew figure rose from 119 ps (r63) to 270 ps (r99) and was not traced.
     - Traced on release 1.4's layout (``runs/r100-r101-eco1.rst``, section Skew): the late-arrival spread of the 29,981 ``core_clk`` flops is 305.0 ps, from the core reset register, clocked six buffers below the port on purpose (220.6 ps), to the codebook staging words behind their five-buffer delay chain (525.6 ps); without the reset register it is 183.4 ps. No limit bounds it.
     - ``make clock-arrivals`` on both layouts
   * - V10
     - Low
     - The derated timing summary and the bus census were not run on the release run.
     - Both run on release 1.4's layout (``runs/r100-r101-eco1.rst``).
     - ``make timing-summary``, ``make bus-census``
   * - V11
     - Low
     - The README had grown past 250 lines, with run narratives, long open items and the table of views.
     - The README keeps the design, the picture, the targets and release tables, one line an item and the test command; the rest moved to the integration notes and the run records.
     - Reading
   * - V12
     - Low
     - Comments in the clock-tree hook run to paragraphs of six lines, where the team writes labels and a sentence or two.
     - The base flow is frozen in this job, so the hook stays; the ECO's scripts are written with labels and short notes.
     - Reading

V1 to V7 were found by tests and layout runs after the specification reviews, and V8 to V12 in the review of release 1.3.

IR drop could not be recomputed from the specification in the first review, because the kit gives M8 and M9 no resistance and no bump pitch was given.
The specification now states the assumed bump array, and the IR check of the sign-off runs feeds each rail there (see the sign-off record of r15).

Functional ECO 1: clipped-sample counter
----------------------------------------

The change that adds ``CLIPPED_SAMPLES`` (release 1.4) was reviewed against the hand-off sheet and the interface specification, by working cases through the specification and then through the patched RTL.
The tests are the review testbenches run by ``make clipped-review`` on the patched copy, with the ECO patch whose clipped flags carry the valid, kind and sample-count terms at stage 7.
Two drive the register file and the post-processing unit cycle by cycle in four states, and one watches the counter in the top-level testbench's basic, core_reset and pcm_reset tests with the fit flags of the four requantizers held low, so that every PCM sample counts.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - E1
     - Low
     - The specification counts a sample "when it is requantized, before it enters the PCM FIFO", and a counter write meets an increment "in the same cycle". The count reaches the register two cycles after the requantized result, at the same edge at which the word completed by those samples is written into the PCM FIFO, so "before" is not met. Neither cycle is visible at a port, so a testbench cannot align a ring write to one.
     - Fixed in the specification (section Clipped samples): samples count in the core clock domain whatever ``m_axis`` does, a write meets the counter's own increment, and the section states what the ports show of it.
     - ``make clipped-review``: the register-file testbench (a write and a read meeting increments of 1 to 4 at the counter) and the post-processing testbench (the count against the samples packed, every cycle)
   * - E2
     - Low
     - "Over one frame decoded with no counter write or reset, the counter grows by the number of samples of that frame's PCM packet that sat16 saturated." A frame whose packet ``pcm_rst_n`` cuts or drops has no whole packet, and its 640 samples still count. Whether "reset" includes ``pcm_rst_n`` and ``ring_rst_n`` is not stated.
     - Fixed in the specification: the sentence names ``core_rst_n`` and counts the frame's 640 samples whether or not ``m_axis`` delivers them.
     - ``make clipped-review``, top-level pcm_reset test (10 frames of 640 counted samples each, with three packets cut by ``pcm_rst_n``)
   * - E3
     - Low
     - "A read that sees the frame counted sees its clipped samples too" holds only for a read of ``CLIPPED_SAMPLES`` that executes after the read of ``FRAMES_DONE``. That read can also include samples of the next frame, and a read in the other order has no bound.
     - Fixed in the specification: a read of ``CLIPPED_SAMPLES`` that executes after a read of ``FRAMES_DONE`` has seen the frame includes its samples, and can include the next frame's.
     - ``make clipped-review``, top-level tests (no count after ``FRAMES_DONE`` counts its frame, at least 40 cycles between a frame's last count and ``FRAMES_DONE``)
   * - E4
     - Medium
     - No case of the top-level testbench clips a PCM sample, so ``CLIPPED_SAMPLES`` stays 0 in every bench run (basic 8 frames, deep 6, core_reset 9, pcm_reset 10). The bench check and the mutant runs of sign-off therefore cannot see a fault of the counter.
     - Fixed in the ECO's bench patch: the generated case clip (in the errors run) clips about 43% of samples at one gain and every word at another, and each frame's count is checked against the reference model and against its own PCM stream.
     - Sign-off bench on the patched copy (the errors run), seen failing on copies where the increment beats a write and where lane 3 is not counted; the top-level review testbench without its held fit flags still fails with "no frame clipped", since its tests use the frozen cases

The following cases showed no fault: a counter write meeting an increment of 1, 2, 3 and 4, and increments in the cycles before and after it; a read meeting an increment of 1 to 4; wrap from 0xFFFD by 4 to 0x0001; writes while running (never refused, and only 0x000A clears the counter); a frame that clips all 640 samples; count and PCM stream agreeing sample for sample, including values of exactly -32768 and 32767 before saturation (not counted), the widest product (mult -32768, shift 31), rounding at the limit, outputs past the step's sample count and PCM groups other than 0; int8 saturation in ACT and GRU layers (not counted); samples that ``pcm_rst_n`` discards (counted); a core reset in mid-frame, with a read in the first cycle after it (0) and no count from the cut frame afterwards; and the counter's value when ``FRAMES_DONE`` counts each frame.
Each review testbench was seen to fail on a copy of the patched RTL with one fault put in: the increment winning over a write and the read returning the incremented value (register file), no clear on core reset (all three), limit values counted as clipped (post-processing), the valid, kind or sample-count term dropped from the clipped flags (post-processing and top level), and the count delayed by 64 cycles (post-processing and top level).
