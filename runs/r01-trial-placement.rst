r01 and r02: trial placement
============================

The first full-size netlist (94,000 to 108,000 cells, 25,000 flops) was placed on the planned floorplan with scan flops swapped in and 57 chains stitched.
Placed WNS was -727 ps, and the second run, with the constraints changed, read -1,122 ps.

The failing paths had three causes.

* Every flop's scan enable was timed from ``scan_en`` with a 340 ps input delay through a 25,000-pin tree. Scan enable is static in functional mode, so it now has no outside delay there, and the flow alone bounds it to half a shift period.
* The weight pair registers sat next to their lanes, up to 1 ns of wire from the macros (``gen_macro[11]/rd_out[8]`` to ``gen_lane[33].pair_lane[2][0]``, 1,289 ps of arrival). The codebook's 32:1 byte select crossed the west end in one cycle (-726 ps).
* The macro placement script read the index of each macro from its name, but the database escapes brackets (``gen_macro\[12\]``), so every index read as 0 and the weight rows were placed in database order. The pair registers held below the channels then faced the wrong macros (-1,020 ps).

::

   u_weight_read.gen_lane[13].pair_lane[3][1]$_DFF_P_/D   -1020.6
   u_codebook.dim_value[3][4]$_DFF_P_/D                    -1122.1

The fixes went into r03: the name pattern accepts escaped brackets, the pair registers and their selects are held in regions at the band edge below their channel, the codebook byte is selected and registered beside each macro, and the activation control port is registered beside its macros.

A further fault was found here: the layout flow kept its own copy of the synthesized netlist and did not rebuild it when the netlist changed, so the first runs after an RTL change still placed the old netlist. The build now removes that copy whenever the netlist or the constraints change.
