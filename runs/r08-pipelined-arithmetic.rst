r08: pipelined arithmetic, fixed scan ports, trunks held to M6 and M7
=====================================================================

r08 is the first layout of the RTL with the codebook multiply, the requantization and the PWL pipelined, the state memory read registered beside its pairs, the ring node holding whole responses, and the reset bypass as one kept cell.
Synthesis gave 99,956 cells and 27,379 registers.
The core domain then held 26,777 flops, more than the 56 chains of 450 that the first port plan gave it, and the stitch stopped with an error; the ports were split again as 60 core chains, one PCM chain and three ring chains.
Before global routing every trunk net (1,426) was held to M6 and M7.
Routing took 9 minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - WNS, global-route parasitics (ps)
     - -119
     - -98
   * - TNS (ps)
     - -49,273
     - -29,773
   * - Hold WNS (ps)
     - 1.0
     - 2.7
   * - Global-route overflow (edges)
     - 1,675
     - 881
   * - Router violations
     - 0
     - 0
   * - Utilization of the core
     - 66.0% after placement
     - 68.2% after routing
   * - RVT cells
     - 37,447
     - 0

The landing checks of the routed layout pass with the setup miss listed, and the floorplan check passes (64 chains of at most 447 flops).
The clock trunk report finds 1,294 trunk nets with 38.8 mm of wire, all but 0.01% of it on M6 and M7, but 203 nets still fail: each joins a clock gate's output to the root buffer of its tree beside it with 0.1 to 0.6 um of M2 or M4 and no wire on M6 or M7.
The router does not lift nets that short, so the root buffer must stand further from its gate, or the gate must drive its registers directly.
