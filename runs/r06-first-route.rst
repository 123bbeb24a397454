r06 and r07: first routed layouts
=================================

r06 took the clock-tree database of r05 through global and detailed routing in about 13 minutes on 12 threads.
Every net was routed, and the router left 5 violations, all on M4 where the two tiers of activation macros abutted (pins at the top edge of one macro against the other's obstruction)::

   violation type: Short
     srcs: net:_027787_ inst:u_activation.gen_macro\[2\].u_sram.u_macro
     bbox = (255.9250, 170.9760) - (255.9600, 171.0000) on Layer M4

The tiers now stand 4 um apart.
r07 also holds the state memory pair registers and the frame input registers in regions, splits the scan pins by chain half, and has the state memory read pipelined.
It routed with no violation and no unrouted net.

Global routing left an overflow on 1,675 gcell edges, most of it on M6 (892 edges, at most 2 tracks each), which carries the clock trunks and the M6 power straps; the tightest area is at the north band edge below a weight channel.
Detailed routing cleared it, so this run went to detailed routing with overflow, against the rule of judging at global route; the next floorplan change should remove it first.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - Router violations
     - 5
     - 0
   * - WNS, global-route parasitics (ps)
     - -241
     - -119
   * - TNS (ps)
     - -34,660
     - -49,273
   * - Hold WNS (ps)
     - 0.7
     - 1.0
   * - Utilization after placement
     - 68%
     - 66.0%

The worst paths of r07 are arithmetic stages: the codebook's 8x16 scale multiply (``dim_value`` to ``scaled``, 21 levels, -119 ps), the requantization partial products in post-processing (26 endpoints) and the PWL stage.
Skew inside the codebook's gated clock was about 97 ps (447 ps at launch, 350 ps at capture), which the 30 ps bound of the tree builder did not hold for gated branches.
The floorplan check passes on r07 (core 509.38 x 339.66 um, utilization 66.0%, 60 chains of at most 446 flops).
