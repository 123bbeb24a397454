r04 and r05: clock tree
=======================

The first tree (r04) left WNS at -252 ps and TNS at -241 ns.
Latencies ran from 363 to 483 ps, so the skew between the macros and the registers around them was about 120 ps, and the tree builder had spent skew on timing.
The state memory read (``g_macro[4]/rd_out[38]`` to ``state_rdata[38]``, -252 ps) and the staged weight rows into every weight macro (-232 ps) were the worst paths.

For r05 the tree is built with the resistance of M6, where its trunks are routed, and with a 30 ps skew bound.
Trunks are routed on M6 and M7 only, and the staged weight rows and codebook entries have a two-cycle path, which an assertion in the register file holds in every testbench run.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - WNS (ps)
     - -252
     - -166
   * - TNS (ps)
     - -240,939
     - -48,733
   * - Hold WNS (ps)
     - 1.7
     - 1.3

The worst paths left after r05 are the codebook byte select beside macro 5 (-166 ps), the state memory read (-150 ps) and the post-processing address counter (-141 ps).
