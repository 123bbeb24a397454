Layout runs
===========

Every run is at full size (64 lanes, 41 macros) on the 509.4 x 339.7 um core, with the real clock.
r12 ran on 5 threads, r19 to r21 on 4, every other run on 8. A run stopped before routing (r14, the RTL of e3980c1 with r13's flow) is not listed, nor r16, a routed ECO on r15's database with the case analysis on ``test_mode`` lifted, which was not kept (``r15-signoff.rst``).
Slack is the flow's own timing at the slow corner (``make timing STAGE=...``), in ps, with placement parasitics before routing and global-route parasitics after.
Area is the design area that the flow reports (cells, taps and macros), with its utilization of the core.
A record of each run that decided something is beside this table.
From r24 on, slack and overflow are those that the global-route stage reports after its repairs (``flow/post_grt.tcl``), and r24 to r29 are recorded in ``r24-r29-repair-growth.rst``.
r27, r30 and r31 have the same final netlist (equal checksums).
r32 to r38 are recorded in ``r32-r38-westmost-channel.rst``, r39 to r41 in ``r39-r41-release.rst``, r42 to r62 in ``r42-r63-overflow.rst``, r63 in ``r63-release.rst``, r66 to r93 and r95 in ``r66-r93-area-power.rst`` and r94 in ``r94-release-candidate.rst``, with r64 and r65 in the first; r43 with seeds 2 and 3, r44 to r53, the seed runs of r54 to r62, and r64 and r65 were not taken past routing, and their slack is the global-route stage's; for r32 to r34, whose databases were not kept, slack is that after the routed ECO.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2, util)
   * - r01
     - 5372760
     - placement
     - -727
     - -6,426,479
     - 4.7
     - not run
     - not run
     - 116,866 (68%)
   * - r02
     - 5372760
     - placement
     - -1,122
     - -7,774,492
     - -7.6
     - not run
     - not run
     - 116,9xx (68%)
   * - r03
     - b0f782e
     - placement
     - -386
     - -180,357
     - 6.2
     - not run
     - not run
     - 68%
   * - r04
     - 71e4e3a
     - clock tree
     - -252
     - -240,939
     - 1.7
     - not run
     - not run
     - 68%
   * - r05
     - 85ba4c8
     - clock tree
     - -166
     - -48,733
     - 1.3
     - not run
     - not run
     - 68%
   * - r06
     - 85ba4c8
     - detailed routing
     - -241
     - -34,660
     - 0.7
     - 1,973
     - 5
     - 68%
   * - r07
     - 7d43683
     - final (fill, GDS)
     - -119
     - -49,273
     - 1.0
     - 1,675
     - 0
     - 66.0% after placement
   * - r08
     - 8675708
     - final (fill, GDS)
     - -98
     - -29,773
     - 2.7
     - 881
     - 0
     - 68.2% after routing
   * - r09
     - bfc302b
     - final (fill, GDS)
     - -115
     - -12,077
     - 4.3
     - 1,665
     - 0
     - 66.9% after placement, 69.1% after routing
   * - r10
     - 8f617fa
     - final (fill, GDS)
     - -4.0
     - -5
     - 4.8
     - 844
     - 0
     - 66.3% after placement, 69.2% after routing
   * - r11
     - 8f617fa with the clock buffers and orientation of b0922da, without its channel rows
     - routed-timing ECO
     - -152
     - -3,662
     - 7.0
     - 677
     - not read
     - not read
   * - r12
     - b0922da
     - final (fill, GDS)
     - +8.7
     - 0
     - 6.8
     - 110
     - 0
     - 66.0% after placement, 67.6% after routing
   * - r13
     - a182976
     - final (fill, GDS)
     - +23.5
     - 0
     - 6.6
     - 215
     - 0
     - 65.9% after placement, 67.8% after routing
   * - r15
     - 1515f47 (RTL of e3980c1)
     - final (routed ECO, fill, GDS)
     - +12.8
     - 0
     - 6.9
     - 403
     - 0
     - 65.9% after placement, 68.4% after routing
   * - r17
     - 0b9177f (RTL of e3980c1)
     - final (routed ECO, fill, GDS)
     - -6.7
     - -7
     - 6.7
     - 32
     - 0
     - 65.9% after placement, 68% after routing
   * - r18
     - 156eb4c (RTL of e3980c1)
     - final (routed ECO, fill, GDS)
     - +5.4
     - 0
     - 6.6
     - 22
     - 0
     - 65.9% after placement, 68% after routing
   * - r19 to r22
     - trials of the clock trunk moves (``r19-r23-clock-trunks.rst``)
     - final (routed ECO, fill, GDS)
     - see the record
     - see the record
     - see the record
     - 15 to 33
     - 0
     - see the record
   * - r23
     - 5a836df (RTL of e3980c1)
     - final (routed ECO, fill, GDS)
     - +1.5
     - 0
     - 6.5
     - 16
     - 0
     - 65.9% after placement, 68% after routing
   * - r24
     - 1768645 with timing-driven placement keeping no buffers (``GPL_KEEP_OVERFLOW = 0``)
     - global route
     - +9.1
     - 0
     - 7.2
     - 292
     - not run
     - 62% after placement
   * - r25
     - 1768645 with soft placement blockages over the weight channels
     - final (routed ECO, fill, GDS)
     - +13.5
     - 0
     - 8.0
     - 149
     - 0
     - 66% after placement
   * - r26
     - r25's placement, post-tree repair that gives spare slack back for area
     - clock tree
     - see the record
     - see the record
     - see the record
     - not run
     - not run
     - 66% after placement
   * - r27
     - 1768645
     - final (routed ECO, fill, GDS)
     - +17.0
     - 0
     - 8.3
     - 18
     - 0
     - 66.0% after placement
   * - r28
     - 1768645 with delay cells in the post-tree repair
     - final (routed ECO, fill, GDS)
     - +27.1
     - 0
     - 7.3
     - 36
     - 0
     - 66.0% after placement
   * - r29
     - 1768645 with delay cells in the post-tree hold repair alone
     - final (routed ECO, fill, GDS)
     - +12.0
     - 0
     - 7.9
     - 24
     - 0
     - 66.0% after placement
   * - r30
     - cf33db4, clean checkout (``make signoff``; the command stopped at the options, see ``r31-release.rst``)
     - final (routed ECO, fill, GDS)
     - +17.0
     - 0
     - 8.3
     - 18
     - 0
     - 66.0% after placement, 67.2% after routing
   * - r31
     - f5a52ed (release 1.0), clean checkout, ``make signoff``
     - final and sign-off (``r31-release.rst``)
     - +17.0
     - 0
     - 8.3
     - 18
     - 0
     - 66.0% after placement, 67.2% after routing
   * - r32
     - 3559316 with the weight staging registers in a box in the middle of the band
     - final (routed ECO, fill, GDS)
     - -49.2 after the ECO
     - -3,299
     - -4.4
     - 95
     - 0
     - 66% after placement
   * - r33
     - 3559316 with that box beside the activation macros
     - final (routed ECO, fill, GDS)
     - +23.0 after the ECO
     - 0
     - 5.6
     - 97
     - 0
     - 66% after placement
   * - r34
     - 3559316 with that box at the west end of the band
     - final (routed ECO, fill, GDS)
     - -40.7 after the ECO
     - -1,310
     - 3.8
     - 166
     - 0
     - 66% after placement
   * - r35
     - 3559316 with the westmost weight channel 2.16 um wider
     - final (routed ECO, fill, GDS)
     - +15.8
     - 0
     - 2.7
     - 18
     - 0
     - 66% after placement, 67% after routing
   * - r36
     - c948013 (staging words' clocks delayed), kept
     - final (routed ECO, fill, GDS)
     - +17.8
     - 0
     - 8.1
     - 8
     - 0
     - 66% after placement, 67% after routing
   * - r37
     - c948013 with the channel of r35
     - final (routed ECO, fill, GDS)
     - +9.2
     - 0
     - 6.5
     - 2
     - 0
     - 66% after placement, 67% after routing
   * - r38
     - r37 with the west street's pin span narrowed
     - final (routed ECO, fill, GDS)
     - +19.1
     - 0
     - 7.7
     - 36
     - 0
     - 66% after placement, 67% after routing
   * - r39
     - c948013, clean checkout, ``make signoff`` (stopped: clock trunk check failed on one net, ``r39-r41-release.rst``)
     - final and part of the sign-off
     - +17.8
     - 0
     - 8.1
     - 8
     - 0
     - 66% after placement, 67% after routing
   * - r40
     - 1cf2f23, clean checkout, ``make signoff`` (stopped: port skew would fail, ``r39-r41-release.rst``)
     - final and part of the sign-off
     - +10.7
     - 0
     - 8.0
     - 12
     - 0
     - 66% after placement, 67% after routing
   * - r41
     - 47ca151 (release 1.1), clean checkout, ``make signoff``
     - final and sign-off (``r39-r41-release.rst``)
     - +13.1
     - 0
     - 7.5
     - 17
     - 0
     - 66% after placement, 67% after routing
   * - r42
     - 353e51d, rebuild of release 1.1
     - final
     - +13.1
     - 0
     - 7.5
     - 17
     - 0
     - 67% after placement, 67% after routing
   * - r43
     - 353e51d, placement aims routing demand at 0.9 of capacity (seeds 1, 2, 3)
     - final (seed 1), routing
     - +17.2, +9.4, +15.1
     - 0
     - 7.2, 4.7, 5.3
     - 9, 24, 31
     - 0
     - 67% to 68% after routing
   * - r44
     - e76a79a with congestion relief rounds, first form
     - routing
     - +13.1
     - 0
     - 7.5
     - 2
     - 0
     - 67% after placement, 67% after routing
   * - r45
     - the same, rounds that gain nothing reach and move further
     - routing
     - +13.1
     - 0
     - 7.5
     - 1
     - 0
     - 67% after placement, 67% after routing
   * - r46
     - r45, every cell of an edge's nets pulled toward its net
     - routing
     - +13.1
     - 0
     - 7.5
     - 2
     - 0
     - 67% after placement, 67% after routing
   * - r47
     - r45, drivers pulled at edges that stay
     - routing
     - +13.1
     - 0
     - 7.5
     - 1
     - 0
     - 67% after placement, 67% after routing
   * - r48
     - r47, more cells per edge on a stall, 30 rounds
     - routing
     - +13.1
     - 0
     - 7.5
     - 1
     - 0
     - 67% after placement, 67% after routing
   * - r49
     - r48, M7 straps clear of the weight channels
     - routing
     - +7.5
     - 0
     - 5.2
     - 2 (11 before the rounds)
     - 0
     - 67% after placement, 67% after routing
   * - r50
     - r48, westmost channel 2.16 um wider
     - routing
     - -11.2
     - not read
     - 6.2
     - 1 (32 before the rounds)
     - 0
     - 68% after routing
   * - r51
     - r48, full global route and second relief
     - routing
     - +5.1
     - 0
     - 6.9
     - 1
     - 0
     - 67% after placement, 67% after routing
   * - r52, r53
     - r48 with placement seeds 2 and 3
     - routing
     - +19.3, -7.6
     - 0, not read
     - 7.3, 5.2
     - 2, 1
     - 0
     - 67% after placement, 67% after routing
   * - r54 to r56
     - rounds as trials taken back when worse (seeds 1, 2, 3)
     - final (r54), routing
     - +13.1, +19.3, -7.6
     - 0, 0, not read
     - 7.5, 7.3, 5.2
     - 0, 0, 3
     - 0
     - 67% after placement, 67% after routing
   * - r57 to r59
     - r54 with cells and reach cycled on a stall (seeds 1, 2, 3)
     - final (r57), routing
     - +13.1, +19.3, -7.6
     - 0, 0, not read
     - 7.5, 7.3, 5.2
     - 0, 0, 3
     - 0
     - 67% after placement, 67% after routing
   * - r60 to r62
     - 7d0eb33, rounds walk on and end at the best (seeds 1, 2, 3)
     - final (r60), routing
     - +13.1, +19.3, -7.6
     - 0, 0, not read
     - 7.5, 7.3, 5.2
     - 0, 0, 0
     - 0
     - 67% after placement, 67% after routing
   * - r63
     - 7d0eb33 (release 1.2), clean checkout, ``make signoff``
     - final and sign-off (``r63-release.rst``)
     - +13.1
     - 0
     - 7.5
     - 0
     - 0
     - 67% after placement, 67% after routing
   * - r64, r65
     - 7d0eb33 with placement seeds 4 and 5
     - routing
     - +23.8, -15.5
     - 0, not read
     - 7.9, 6.4
     - 0 after 15 rounds, 0 after 39
     - 0
     - 67% after placement, 67% after routing
   * - r66 to r93
     - area and power recovery (``r66-r93-area-power.rst``)
     - global route, or final for r72, r73, r77, r78, r82, r83 and r91
     - see the record
     - 
     - 
     - see the record
     - 
     - 
   * - r94
     - 2742169 (release 1.3 candidate), clean checkout, ``make signoff``
     - final and sign-off (``r94-release-candidate.rst``), sign-off failed
     - +17.7
     - 0
     - 7.5
     - 0 after 1 round
     - 0
     - 65% after placement, 65% after routing
   * - r95
     - r82 with the scan flops free for sizing in the layout
     - global route
     - +5.1
     - 
     - 7.8
     - 0 after 17 rounds
     - 
     - 113,784 um2 at global route, stopped
   * - r96
     - 90c1b48 (ring node ungated), clean build
     - routing (``r96-r98-candidate-fixes.rst``)
     - -75.6 at global route, -71.0 routed (CI)
     - -17,048
     - 8.0
     - 0
     - 0
     - 
   * - E1
     - r96 with the reset register clocked from the tree, from the tree stage
     - global route
     - -66.3
     - 
     - 7.6
     - 0
     - 
     - 183,237 cells
   * - r97b
     - 3c7cd0b (ring node gated again), clean build
     - routing and routed ECO
     - -6.8
     - -13.1
     - 7.6
     - 0
     - 0
     - 
   * - r97
     - 3c7cd0b with the reset register clocked from the tree
     - routing and routed ECO
     - +12.4
     - 0
     - 7.7
     - 0
     - 0
     - 
   * - r98
     - f84663d, clean checkout, ``make signoff`` (stopped in drc)
     - final and sign-off, IR failed (3.0096%)
     - +12.4 (sign-off: slack passed)
     - 0
     - 7.7
     - 0 after 1 round
     - 0
     - 181,833 cells
   * - X1, X2
     - r98 from the tree stage, unbuffering keeps buffers of nets over 12 (X1) or 24 (X2) loads
     - routing for X1, global route for X2
     - +2.8 (X1), +8.5 (X2 at global route)
     - 0
     - 7.9
     - 0 after 1 round, 0 after 8
     - 0
     - 168,796 and 169,997 cells at global route
   * - r99
     - db0838b (release 1.3), clean checkout, ``make signoff``
     - final and sign-off (``r99-release.rst``), ``SIGNOFF OPEN``
     - +2.8 (sign-off +21.2)
     - 0
     - 7.9 (sign-off +7.7)
     - 0 after 1 round
     - 0
     - 169,279 cells, 25,728 um2
   * - r100
     - ECO development on a rebuilt base (commits 5bbd19e to abe825e)
     - ECO stage, GDS, part of sign-off, own checks (``r100-r102-eco1.rst``)
     - +10.7 (ECO flow, after repair)
     - 0
     - 8.0
     - 0
     - 0
     - 653 cells added, 176 removed
   * - r101
     - 1c19fae (release 1.4), clean checkout, ``make signoff``
     - base and ECO to GDS and sign-off (``r100-r102-eco1.rst``), base ``SIGNOFF OPEN``, ECO ``SIGNOFF FAIL``
     - base +20.5 extracted (sign-off +21.2), ECO sign-off +15.0
     - 0
     - 8.0 (sign-off +7.7)
     - 0 after 1 round
     - 0
     - base 169,279 cells; ECO 654 added, 176 removed, 25,770 um2
   * - r102
     - 3aaf62d, ECO in r100's build folder
     - ECO to GDS, sign-off frozen, equiv, rtl, slack, electrical only
     - +15.9 (ECO flow; sign-off +21.2)
     - 0
     - 8.0
     - 0
     - 0
     - 730 cells added, 244 removed
   * - r103
     - ECO development for the four mends on a rebuilt base (commits e5712fc to 3a37391, 21 trials)
     - ECO stage to routing, part of sign-off on the last trial (``r103-r106-eco1-mends.rst``)
     - +0.06 (ECO flow, last trial; sign-off +7.9)
     - 0
     - -12.8 (sign-off -8.3)
     - 0
     - 0
     - 6,553 cells added, 1,350 removed
   * - r104
     - 675c5c0 (release 1.5), clean checkout, ``make signoff``
     - base and ECO to GDS and sign-off (``r103-r106-eco1-mends.rst``), base ``SIGNOFF OPEN``, ECO ``frozen``, ``slack``, ``electrical``, ``clocks`` and ``equiv`` failed, command cut at the session's end
     - base sign-off +21.2, ECO sign-off +7.9
     - 0
     - base sign-off +7.7, ECO sign-off -8.3
     - 0
     - 0
     - base 25,728 um2; ECO 6,553 cells added, 1,350 removed
   * - r105
     - 5682be9, ECO in r103's build folder, 4 threads
     - ECO to GDS, sign-off frozen, slack, electrical only
     - +10.0 (ECO flow; sign-off +13.1)
     - 0
     - -5.0 (sign-off -4.8)
     - 0
     - 0
     - 36 start cells moved a site
   * - r106
     - 4995654, ECO in r103's build folder, 4 threads
     - ECO to GDS, sign-off frozen, slack, electrical only
     - -21.1 (ECO flow; sign-off -6.5)
     - not read (sign-off -19.7 over 5 ends)
     - -3.7 (sign-off -3.3)
     - 0
     - 0
     - 6,519 cells added, 1,350 removed
   * - r107
     - ECO development after r104 (commits af3f44d to ddc083a, trials 25 to 35, 8 threads)
     - ECO stage to routing, own clock-trunk report on trials 34 and 35 (``r107-r108-eco1-closure.rst``)
     - -13.2 (ECO flow, trial 35)
     - not read
     - +4.6 (ECO flow, trial 35)
     - 682 tracks over before the incremental route's own passes (trial 34), 658 in trial 35
     - 0
     - 7,069 cells added (trial 34)
   * - r108
     - ddc083a (release 1.5), clean checkout, ``make signoff``; the ECO's sign-off command alone after both commands ran out of memory side by side
     - base and ECO to GDS, ECO sign-off (``r107-r108-eco1-closure.rst``), ``slack`` and ``electrical`` failed
     - ECO flow -13.2, ECO sign-off -8.4 (one end)
     - not read
     - ECO flow +4.6, ECO sign-off +3.6
     - ECO: 216 gcell edges over the adjusted capacity by 218 tracks, all with free tracks, after the incremental route's passes
     - 0
     - base layout as r104's; ECO 7,196 cells added, 1,501 removed, 11,395 nets rerouted, 26,484 um2
   * - r109
     - last-fix stage on r108's ECO database (commits 438202a, 5cf8430, 8 threads); release run of 5cf8430, cut with its build folder by the machine's shutdown
     - ECO's last-fix stage, sign-off frozen, slack, electrical on its DEF before fill (``r109-r110-eco1-fix.rst``)
     - ECO flow +8.2 (from -13.5), sign-off +13.7
     - not read
     - ECO flow +4.65, sign-off +3.7
     - not read
     - 0
     - 19 buffers added, 139 cells swapped
   * - r110
     - layout of 5cf8430 from a clean checkout and empty folder, ``make signoff`` at 7ac20ae in the same folder, 8 threads
     - base and ECO to GDS and sign-off (``r109-r110-eco1-fix.rst``), base ``SIGNOFF OPEN`` (gatesim, goals), ECO ``SIGNOFF OPEN`` (gatesim)
     - base sign-off +21.2, ECO flow +8.2, ECO sign-off +13.7
     - not read
     - base sign-off +7.7, ECO sign-off +3.7
     - not read
     - 0
     - base 25,728 um2; ECO 7,216 cells added, 1,501 removed, 11,454 nets rerouted, 26,486 um2
   * - r111
     - base of 7d0c630 from a clean checkout and empty folder; ECO of 9f9c546 in the same folder (base unchanged); 8 threads
     - base and ECO to GDS and sign-off, clock-path mends (``r111-r112-clock-path-transitions.rst``), base ``SIGNOFF OPEN`` (gatesim, goals), ECO ``SIGNOFF OPEN`` (gatesim)
     - base sign-off +21.2, ECO flow +5.6, ECO sign-off +8.1
     - not read
     - base sign-off +7.7, ECO sign-off +1.6
     - not read
     - 0
     - base 169,274 cells, 25,728 um2; ECO 7,310 cells added, 1,500 removed, 11,599 nets rerouted, 26,479 um2
   * - r112
     - b6d6bf1 (clock-path bounds 41 ps base, 42 ps ECO), clean checkout, empty folder, 8 threads
     - base and ECO to GDS; sign-off commands stopped before their end (``r111-r112-clock-path-transitions.rst``); not kept
     - base flow +20.5, ECO flow +8.8
     - not read
     - base flow +8.0, ECO flow -5.0
     - not read
     - 0
     - base 20 clock buffers added by the mend

Unit assertion checks
---------------------

The assertions of the activation unit, the PCM FIFO, the ring node, the register file and post-processing wait for the first reset of their clock domain.
Two of them, in post-processing, hold the order of descriptors and drains that it needs from the sequencer (``r63-release.rst``).

``make assertion-break`` is their negative test, with a bench for each unit in ``tests/``.
A control run that keeps the unit's rules must pass, each broken run must stop on the one assertion that guards the rule it breaks, and a run that breaks the rules from a random start before the first reset must pass with each of eight seeds.
The check fails on a build failure, a crash, a time-out, a run that does not reach its end, or an assertion of these units that no broken run has seen fire.
``make staging-break`` is the register file's part alone, for the staged-write assertion.
The commit of the run that gave the following figures was not recorded.
15 of 15 broken runs stopped on the one assertion that guards their rule, among them a drain one cycle after a descriptor enters an empty queue and two layers of different shift drained back to back.
The 5 control runs passed, and no assertion fired in the runs that break the rules from a random start before the first reset (8 seeds a unit).

``make reset-proof`` proves by k-induction, unit by unit and with every register but the reset flags starting arbitrary, that no unit assertion can fail before the first reset of its clock domain.
It fails on an undecided or timed-out proof, and was seen to fail with a flag dropped from a property or starting at 1.
It is part of CI and passed for every unit in the CI run of commit db0838b beside r99.
The proof runs on a rewritten copy of each unit, because the formal front end takes no ``|->``, ``|=>`` or ``$stable`` in an assertion.
The rewrite is equal or stricter by construction and is covered by its unit tests (``tests/test_reset_proof.py``), not proved, and the proof is cycle-based, so races at a clock edge are not covered.

Run times
---------

CI (``.ci/run``) took 1,304 s at commit 10420d8 on a quiet machine, 2,044 s at commit 1c19fae beside the release build r101 on a machine loaded to about 20 runnable threads, 1,797 s at release 1.3 (commit db0838b) beside the release build r99, with an empty home folder, 1,691 s at release 1.2 (commit 7d0eb33) beside r63, 1,787 s at commit ddc083a beside the release build r108, with an empty home folder, 1,632 s at commit 7ac20ae on four cores beside the release run r110 on the other eleven, 1,672 s at commit 5a7ed0a on a quiet machine, 1,693 s at commit 7d1fa29 on four cores beside the ECO's sign-off of the release run r111, and 1,448 s at commit 3083e5d on seven cores beside a rebuild of r111's layouts, each with an empty home folder.
The mutant check is its longest step (976 s in a bench run on 3 cores of this testbench), then the layout flow through the routed ECO (about 6 minutes on 8 threads in r63), the bench and coverage runs (133 and 136 s in the same bench run) and the equivalence check (about a minute).
The release builds are timed in their records (``r63-release.rst``, ``r99-release.rst``, ``r100-r102-eco1.rst``).
