Runs r42 to r63: global-route overflow to zero
==============================================

Release 1.1 (r41) started detailed routing with 17 gcell edges over their adjusted capacity, each by one track and each with free tracks, 10 of them in the north mouth of the westmost weight channel.
Runs r42 to r62 lay out the RTL of e3980c1 from the release flow on 4 to 8 threads, and r63 is the release build of commit 7d0eb33 from a clean checkout.
A rebuild of 353e51d (r42) gave r41's DEF byte for byte.

Cause
-----

The global router's rounds stop on a rule of their own, not on the overflow left.
On r41's tree database, with the stage's own call, the rounds read as follows, and the same stop came at layer adjustments of 0.20 and 0.30 on M2 to M5, with timing weights off, and with 100 rounds allowed (runs of the router alone, not listed):

.. code-block:: text

   Overflow: 1697 tracks on 1581 gcell edges, 38 edges short of tracks.
   Start extra iteration 1/30 ... Overflow: 533 tracks on 529 gcell edges, 4 edges short of tracks.
   Start extra iteration 3/30 ... Overflow: 115 tracks on 115 gcell edges, 0 edges short of tracks.
   Start extra iteration 5/30 ... Overflow: 36 tracks on 36 gcell edges, 0 edges short of tracks.
   Start extra iteration 6/30
   GRT-9010 36 gcell edges exceed the adjusted capacity by 36 tracks; all have free tracks.

After the fifth round the router stops as soon as no edge lacks a real track, so what is left scales with the overflow of its first pass (21 edges at an adjustment of 0.20, 72 at 0.30), and the incremental routes after each repair end the same way (3 passes each).
The edges left sit where routing is full: the mouths of the weight channels, whose 6 um of rows hold about 800 repeaters each between two walls of macro pins, the state-memory channel, and the gcell rows under the M6 straps at the middle of both band edges, where the weight bus runs east and west.
In r41, 935 cells (109 um2 of the 115 um2 between the halos) stand in the lowest 19 um of the westmost north channel, against 751 in the second channel.

Fix
---

``flow/congestion_relief.tcl`` runs after the last incremental route of the global-route stage.
Each round thins out the routing cells of every edge still over capacity: their three smallest movable cells (no clock cell, no region member) move 2 um across vertical congestion or four rows across horizontal, the detailed placer legalizes them, the clock spacing pass runs again, and the incremental route reroutes the nets around them.
A round that gains nothing reaches up to 2.85 um from the edge, moves its cells further, pulls the drivers of the edges' nets up to 2 um toward their loads every sixth round, and then moves the next smallest cells.
The rounds walk on from whatever each leaves, since a round can add edges that later rounds clear, and a trial opened at each new best takes the design back to the best at the end.
The count is the router's own (GRT-9010, printed whenever an edge is over), because its report can list an edge fewer and, with no edge over, still holds the markers of an earlier route (GRT-1279).
The stage writes the figure to ``congestion_final.txt``, which ``scripts/route_checks.py`` reads in CI and fails on when it is missing or above zero (seen to fail on a copy with one edge and on a missing file).

.. code-block:: text

   congestion relief: round 1, 40 cells moved within 0.0 um and 0 toward their nets, 11 edges over capacity (best 11)
   congestion relief: round 4, 22 cells moved within 0.57 um and 17 toward their nets, 4 edges over capacity (best 4)
   congestion relief: round 7, 0 cells moved within 0.0 um and 0 toward their nets, 2 edges over capacity (best 2)
   congestion relief: round 8, 3 cells moved within 0.57 um and 0 toward their nets, 0 edges over capacity (best 0)
   congestion relief: 0 gcell edges over their adjusted capacity after 8 rounds

Changes tried
-------------

Overflow is the count at the end of the global-route stage; slack is the stage's own at SS after its repairs.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against r41's flow
     - Overflow (edges)
     - Setup, hold (ps)
     - Kept
   * - r42
     - none (rebuild)
     - 17
     - +13.1, +7.5
     - reference
   * - r43
     - global placement aims its routing demand at 0.9 of capacity; seeds 1, 2, 3
     - 9, 24, 31
     - +17.2, +9.4, +15.1 (setup)
     - no
   * - r44
     - relief rounds, three smallest cells per edge, 12 rounds
     - 2
     - +13.1, +7.5
     - no
   * - r45
     - rounds that gain nothing reach and move further, 20 rounds
     - 1
     - +13.1, +7.5
     - no
   * - r46
     - r45, every cell of an edge's nets pulled toward its net
     - 2
     - +13.1, +7.5
     - no
   * - r47
     - r45, only drivers pulled, at edges that stay
     - 1
     - +13.1, +7.5
     - no
   * - r48
     - r47, more cells per edge on a stall, 30 rounds
     - 1
     - +13.1, +7.5
     - no
   * - r49
     - r48, M7 straps at a 25.5 um pitch clear of the four weight channels
     - 11 before relief, 2 after
     - +7.5, +5.2
     - no
   * - r50
     - r48, westmost channel 2.16 um wider, taken from the east street
     - 32 before relief, 1 after
     - -11.2, +6.2
     - no
   * - r51
     - r48, a full global route and a second relief after the first
     - 1
     - +5.1, +6.9
     - no
   * - r52, r53
     - r48 with placement seeds 2 and 3
     - 4 before relief, 2 after; 3 before, 1 after
     - +19.3, +7.3; -7.6, +5.2
     - no
   * - r54
     - each round a trial, taken back when it leaves more edges than the best
     - 0 after 11 rounds; seeds 2 and 3 (r55, r56): 0 and 3
     - +13.1, +7.5
     - no
   * - r57
     - r54 with the cells and reach cycled on a stall
     - 0 after 8 rounds; seeds 2 and 3 (r58, r59): 0 and 3
     - +13.1, +7.5
     - no
   * - r60
     - rounds walk on, and the design goes back to the best at the end (commit 7d0eb33)
     - 0 after 8 rounds; seeds 2 and 3 (r61, r62): 0 after 6 and after 3 rounds
     - +13.1, +7.5
     - yes

Cell moves alone (padding the cells around each edge, or moving each edge's drivers back and forth) and a stricter reserve of 0.35 on M2 to M5 in the macro channels (711 edges) were tried in sessions of the router alone on r41's tree database and gave no gain.
In r56 and r59, seed 3 started the rounds at 3 edges and every trial added edges, so they were all taken back; r60 lets such a round stand until a better one comes.
Seed 3 misses setup at global route by 7.6 ps before the routed ECO in r53 and in r62 alike, which the seed, not the relief, decides.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - r41
     - r60
   * - Edges over adjusted capacity before detailed routing
     - 17
     - 0
   * - Router violations after detailed routing
     - 0
     - 0
   * - Setup, hold after the routed ECO (flow, SS and FF)
     - +15.5, +7.5 ps
     - +16.5, +7.3 ps
   * - Placed cells at global route and final (taps and fill apart)
     - 207,642
     - 207,642
   * - Design area
     - 116,108 um2 (67%)
     - 116,108 um2 (67%)

The relief moves cells and adds none, so the census by stage and kind is r41's.
The sign-off figures of the release build r63 are in ``r63-release.rst``.
After the release, r60's flow was placed with seeds 4 and 5 as well (r64 and r65, not taken past routing): seed 4 came to the rounds with 7 edges and ended with none after 15 rounds, and seed 5, the worst draw so far (113 edges after the stage's first route, 89 before the rounds, setup -15.5 ps at global route), ended with none only in round 39 of 40.
Nothing here shows that the relief reaches zero on every placement: it did on the five seeds tried, the last with one round to spare.
