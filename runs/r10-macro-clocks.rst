r10 to r12: macro clocks on the register tree, rows in the channels
===================================================================

r10, r11 and r12 carry the RTL of r09 unchanged.
All three take the 42 macro clock pins off their nets before the clock tree is built and join them to the register tree afterwards, build the tree from SLVT buffers, and keep each cell's threshold voltage through every repair.

In r10 each macro clock pin was joined straight to the nearest ungated leaf net of its clock, and the bottom and top codebook tiers and the state tiers were turned so that their read data faced the street.
The macros' arrival then matched their registers', and timing closed in the flow for the first time.
Every macro clock pin broke the 45 ps clock slew, though, because the pin has 25 fF and shared a leaf with up to 30 registers, and the turned macros had their clock pin 100 to 120 um from the nearest row::

   [WARNING CTS-0989] On the wires 41 clock pin(s) of blocks pass their limit on slew, the worst
   u_codebook.gen_macro\[2\].u_sram.u_macro/clk with 211.1 ps for 45.0.

r11 gives every macro clock pin a BUFx16f buffer of its own beside the pin, fed from the net ahead of the nearest leaf buffer, and returns the macros to the orientation of r09 so that every clock pin is within about 25 um of a row.
On r10's placement that buffer held the pins facing a street to 20 to 41 ps, against 117 to 136 ps for the turned ones.
With the read data at the far end of the channel again, the codebook read was once more the worst path after the tree, and the row select of the weight path was the worst after global routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
     - r11
     - r12
   * - Clock insertion delay, core_clk (ps)
     - 445 to 468
     - 341 to 364
     - 340 to 361
     - 316 to 346
   * - WNS after the tree and its repair (ps)
     - -159
     - -74
     - -189
     - -19.9
   * - Hold buffers after the tree
     - 19,284
     - 23,403
     - 9,810
     - 10,761
   * - WNS after global-route repair (ps)
     - -110
     - -4.0
     - -152
     - +8.7
   * - TNS after global-route repair (ps)
     - -11,158
     - -5
     - -3,662
     - 0
   * - Global-route overflow (edges)
     - 1,665
     - 844
     - 677
     - 110
   * - Router violations
     - 0
     - 0
     - not read
     - 0
   * - Final report setup WNS, extracted (ps)
     - -80.6
     - +1.4
     - -119 (routed-timing ECO)
     - +10.4 (after the routed-timing ECO)
   * - SLVT share of instances
     - 0%
     - 0.95%
     - not read
     - 1.12%

Two flow faults were found on the way.
With threshold swaps allowed, the floorplan's repair turned 85,105 cells to SLVT under ideal clocks, so sizing now keeps each cell's threshold voltage and SLVT is given only to the clock buffers and, in the routed ECO, to the cells of failing paths.
The register file has only one rail's M7 strap over it, so its other rail reached it through the cell rails alone, which is the 5.9% drop of the r08 and r09 sign-off runs; the register file now has M7 straps of both rails of its own (its grid showed the missing M6 to M7 and M7 to M8 vias present in a trial grid on r11's floorplan).

r12 keeps the row pieces in the 10 um channels between facing macros (6 um between the halos), so that the read data's first gates and the macro clock buffers stand beside the pins, and gives the register file its own M7 straps.
The codebook read then closes with the clock and address pins facing the street, routing overflow falls to 110 edges, and the flow's timing meets at every stage from global routing on.
Utilization after global placement is 66.0% of the 509.38 x 339.66 um core, the figure at which the outline is fixed.
The routed-timing ECO found no failing path to swap to SLVT.

Not read in these runs: the sign-off command's own figures, which are in the record of the sign-off run on r12.
