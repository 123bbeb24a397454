Sign-off run on layout r09
==========================

The sign-off command ran on the routed layout of run r09, the layout of the final RTL (``signoff run signoff/ncd.toml -j 4 -D layout=... -D synth=...``), from 23:27 UTC.
The session ended while it was still running, so only the checks below have results, with the IR drop read from its log (VDD 5.93%, at the same register file macro pin as on r08); drc, routing, macros, gatesim, mutants, clocks, sdc, constrained, exceptions, goals and record were not finished on r09 and have no result here.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, placement, coverage, equiv, crossings, grid, rtl, lvs, parasitics, corners, power
     - pass
   * - slack
     - fail: setup in func at SS, -86 ps over 291 of 69,655 endpoints (-5.7 ns in all); hold at TT and FF, -4.6 ps on 2 endpoints from ``s_axis_tdata[48]``
   * - electrical
     - fail: 30 pins over the 70 ps transition limit at SS (worst 162 ps), 8 at TT, 7 at FF

From the reports::

   FAIL  slack        40 of 45 items passed
           fail setup/func/SS: -0.08586 ns (at least 0), u_codebook.gen_macro[1].u_sram.u_macro/rd_out[75] to u_codebook.macro_byte[1][3]$_DFF_P_/D; 291 of 69655 endpoints miss, by 5.667 ns in all
           fail hold/func/FF: -0.004589 ns (at least 0), s_axis_tdata[48] to u_frame_in.beat_entry[27]$_DFF_P_/D; 2 of 69610 endpoints miss, by 0.00733 ns in all
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 30 pins over; worst load_slew246468/A 0.1615 ns (at most 0.07), _121729_/A1 0.1567 ns (at most 0.07)

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - Setup WNS at SS (ps)
     - -92
     - -86
   * - Setup TNS at SS (ns)
     - -18.9
     - -5.7
   * - Failing setup endpoints
     - 801
     - 291
   * - Hold
     - every item passes
     - 2 endpoints, -4.6 ps
   * - Pins over the transition limit at SS
     - 61
     - 30

The worst setup path is the codebook macro's read into its byte register, where the macro's clock arrives about 110 ps after the register's, as the flow's own timing of r09 showed.
The hold misses are the one-hot decode of the frame's call ID, which now registers straight from the input port, with the port's minimum input delay of 0.
