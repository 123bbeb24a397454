Runs r17 and r18: transitions behind test_mode, the register file's drop, unfed rails at macro halos
=====================================================================================================

Both runs lay out the frozen RTL of commit e3980c1 from synthesis to GDS on 8 threads.

Run r17 (commit 0b9177f) answered the three misses of the sign-off run on r15:

* Transitions: the post-CTS hook lifts the case analysis on ``test_mode`` for one call of the slew and capacitance repair, with the margins of the routed ECO (20% and 10%), and sets it again before timing repair.
  With the case lifted the flow's timer saw 1,601 slew violations on the nets behind ``test_mode`` (up to 1.34 ns at the reset bypass cells, on the port's own net), and the repair resized 1,130 cells and added 848 buffers.
  The same hook sizes a clock buffer one step up wherever a load of its net reads over 36 ps on the placement estimate (66 buffers in two rounds), for the 80 um net that read 73.6 ps in r15.
  The sign-off electrical check on r17 found no pin over a limit at any corner, and its slack check passed in both modes at SS, TT and FF with +21.4 ps of setup and +6.7 ps of hold.
* The register file moved from the core's east edge into its street with its centre about 20 um from the nearest bump of each rail.
  VDD fell from 3.59% to 2.66% in the sign-off IR check.
* M6 and M7 keep 15% of their tracks in hand in global routing, in place of 25%; overflow fell from 403 gcell edges to 32.

The IR check on r17 then failed VSS at 3.57% (25 mV), on the clock root buffer ``clkbuf_0_core_clk`` (a BUFx24 drawing 32 uW) at the west edge.
Its row ended 2.03 um below a codebook macro, so the row was kept by the 2 um row cut while the power grid's straps stopped at the grid's own 2 um macro halo: the row's upper rail had no strap via along the macro's 17 um width and was fed from its east end only.
Only that rail segment read over 2.8%; on r15 the worst VSS point (2.95%) also lay on a rail beside a macro halo.

Run r18 (commit 156eb4c) cuts rows 2.3 um above and below each macro, one row past the grid's halo.
The flow's figures: setup +5.4 ps at global route and +21.3 ps after the routed ECO, hold +6.6 and +7.0 ps, global-route overflow 22 gcell edges (all with free tracks), router DRC 0.
Own checks on r18: the routed netlist is equivalent to the RTL (``make equiv``), the floorplan check passes (72 chains, longest 440), all 72 chains shift exactly, the SLVT share is 1.22%, and the clock trunk report fails on 84 of 980 trunk nets (short joins below M6 between a clock gate or tree buffer and the next tree buffer, with no wire on M6 or M7; the report as first run counted 142, see commit 9392983).
The sign-off run on r18 is recorded in ``r18-signoff.rst``.
