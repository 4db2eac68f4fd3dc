Runs
====

One row per run that decided something. Slack is at the slow corner with 5%
OCV and 190 ps setup uncertainty; hold at the fast corner. Scratch builds are
named by their folder under the cache, committed states by their commit.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - source
     - stage reached
     - WNS / TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - S-1
     - both
     - c503777
     - synthesis
     - estimate +0.05 / +0.004
     -
     -
     -
     - 27,185 / 30,548 cells
   * - P-1
     - xpic_beam
     - b0c893b, build/
     - placement
     - +0.178 / 0
     -
     - estimate only
     -
     - 1.653 mm2 core, 65%
   * - P-2
     - xpic_top
     - 8e8767b, scratch pnr_top
     - placement
     - -0.021 / -0.035
     -
     - estimate only
     -
     - 8.22 mm2 die
   * - F-1
     - xpic_beam
     - 179b505
     - bench, coverage, mutants
     -
     -
     -
     -
     -
   * - F-2
     - xpic_top
     - 84352a8
     - bench, mutants
     -
     -
     -
     -
     -
   * - F-4
     - xpic_beam
     - d94e2f3, scratch mutant copies
     - bench, mutants
     -
     -
     -
     -
     -
   * - T-1
     - flat
     - scratch views, 23:09
     - final views
     - -0.254 / -1.283
     - -1.069 (shift)
     -
     -
     -
   * - I-1
     - both
     - scratch 6_final, 22:48 and 23:09
     - power and IR
     -
     -
     -
     -
     -
   * - D-1
     - both
     - scratch 4_cts netlists
     - scan shift, BIST
     -
     -
     -
     -
     -
   * - R-1
     - both
     - fc68bdb, build/
     - final (GDS, views)
     - beam +0.155 / 0; top -0.051 / -0.051
     - beam +0.109; top +0.118
     - beam 10 edges before detailed routing; top 0
     - 0 / 0
     - beam 66.5%; top 8.22 mm2
   * - W-1
     - xpic_beam
     - fc68bdb, build/
     - whole sign-off
     - +0.099 / 0
     - -0.012
     -
     - 0
     - 1.69 mm2 die
   * - E-1
     - both
     - 382c1a8, build/
     - ECO stage
     - beam +0.073 / 0; top +0.094 / 0
     - beam +0.105; top +0.056
     -
     - 0 / 0
     -
   * - W-2
     - xpic_beam
     - 382c1a8, build/
     - whole sign-off
     - +0.074 / 0
     - +0.105
     -
     - 0
     - 28 passed, failed record
   * - W-3
     - xpic_top
     - 382c1a8, build/
     - whole sign-off
     - +0.193 / 0
     - +0.057
     -
     - 0
     - 27 passed, failed gatesim, crossings, levels
   * - W-4
     - xpic_beam
     - 1202904, build/
     - whole sign-off
     - +0.093 / 0
     - +0.093
     -
     - 0
     - 27 passed, failed routing
   * - R-2
     - both
     - 3a486d4, build/
     - final (GDS, views)
     - beam +0.051 / 0; top +0.042 / 0
     - beam +0.097; top +0.116
     - beam 25 edges before detailed routing; top 0
     - 0 / 0
     - beam 66.9%; top 8.23 mm2
   * - W-5
     - xpic_beam
     - 3a486d4, build/
     - whole sign-off, PASS
     - +0.052 / 0
     - +0.107
     -
     - 0
     - 1.69 mm2 die
   * - T-2
     - flat
     - 3a486d4, build/
     - final views
     - +0.052 / 0
     - +0.059
     -
     -
     -
   * - D-2
     - both
     - 3a486d4, final netlists
     - scan shift, BIST
     -
     -
     -
     -
     -
   * - W-6
     - xpic_top
     - 3a486d4, build/
     - whole sign-off
     - +0.083 / 0
     - +0.118
     -
     - 0
     - 28 passed, failed gatesim, levels
   * - I-2
     - both
     - 3a486d4, build/
     - power and IR
     -
     -
     -
     -
     -
   * - W-7
     - xpic_beam
     - 66c557b, build/
     - whole sign-off, PASS
     - +0.052 / 0
     - +0.107
     -
     - 0
     - 1.69 mm2 die
   * - W-8
     - xpic_top
     - 66c557b, build/
     - whole sign-off
     - +0.083 / 0
     - +0.118
     -
     - 0
     - 29 passed, failed gatesim
   * - W-9
     - xpic_top
     - 0c2f280, build/
     - whole sign-off
     - +0.083 / 0
     - +0.118
     -
     - 0
     - 29 passed, gatesim 10 of 24
   * - O-1
     - xpic_beam
     - bcd5fc4 (outline branch), build nb/
     - global route
     - +0.419 after the tree, -2.955 on global routes
     - +0.100
     - 155 edges
     -
     - 1,454,721 um2 die, 61.5%
   * - O-2
     - xpic_beam
     - bcd5fc4, nb/
     - global route
     - -3.144
     - -0.062
     - 10 edges
     -
     - 1,454,721 um2
   * - O-3
     - xpic_beam
     - bcd5fc4, nb/
     - global route after repair
     - -1.592
     - -0.027
     - 6 edges
     -
     - 1,454,721 um2
   * - T-O1
     - xpic_top
     - bcd5fc4, nb/
     - placement, global route probe
     - +0.037 placed, -0.543 on global routes (ideal clocks)
     -
     - 0
     -
     - 6,992,969 um2 die, arm rows 91%
   * - O-4
     - xpic_beam
     - d3b4d7e, ol/
     - final
     - -0.561 global route, +0.053 final
     - +0.111
     - 7 edges
     -
     - 1,454,721 um2 die
   * - O-6
     - xpic_beam
     - 5ecd2e1, ol/
     - final
     - +0.096 / 0
     - +0.128
     - 15 edges
     -
     - 1,454,721 um2 die
   * - O-7
     - xpic_beam
     - 5ecd2e1, ol/
     - whole sign-off, SIGNOFF PASS
     - +0.098 / 0
     - +0.128
     -
     - 0
     - 1,454,721 um2 die, 61.5%
   * - T-O2
     - xpic_top
     - d3b4d7e, olb/
     - global route, legalization failed
     - -0.876
     - +0.012
     -
     -
     - 6,992,969 um2 die, rows 93.9%
   * - T-O4
     - xpic_top
     - 5ecd2e1, ol/
     - final
     - +0.003 / 0
     - +0.116
     - 0
     -
     - 7,255,319 um2 die
   * - T-O5
     - xpic_top
     - 5ecd2e1, ol/
     - whole sign-off, FAIL
     - +0.063 / 0
     - +0.130
     -
     - routing, DRC, LVS at pin edges
     - 7,255,319 um2 die
   * - T-O6
     - xpic_top
     - 5f90bdb, ol/
     - whole sign-off, SIGNOFF OPEN (die area)
     - +0.227 / 0
     - +0.127
     - 0
     - 0
     - 7,255,319 um2 die
   * - T-3
     - flat
     - 5f90bdb, ol/
     - final views
     - +0.098 / 0
     - +0.127
     -
     -
     -
   * - D-3
     - both
     - 5f90bdb, final netlists
     - scan shift, BIST
     -
     -
     -
     -
     -
   * - I-3
     - both
     - 5f90bdb, ol/
     - power, IR, current density
     -
     -
     -
     -
     - 1.579% flat drop at 1.25x
   * - M-1
     - both
     - 433878f, clean checkout
     - make signoff, 8 of 8 steps
     - +0.098 / 0 (flat)
     - +0.127
     - 0
     - 0
     - layouts identical to O-6 and T-O6
   * - V-1
     - both
     - 433878f, clean checkout
     - signoff run --release
     -
     -
     -
     -
     - partition PASS, top FAIL on die area
   * - H-2
     - xpic_top
     - 433878f, clean checkout
     - hand-off views and read-back
     -
     -
     -
     -
     - worst port 0.196 ns of 0.3125
   * - T-O7
     - xpic_top
     - worktree, scratch area/ and exp/vB
     - final
     - +0.090 / 0
     - +0.112
     - 0
     -
     - 6,997,909 um2 die, rows 78.4%
   * - T-O9
     - xpic_top
     - worktree, scratch exp/vE to exp/vJ
     - final, IR (five grids)
     - -0.219 to +0.194
     - +0.099 to +0.117
     - 0
     - 1,733 in one grid
     - rails 82.1% down to 50.5% of the DC limit
   * - T-O10
     - xpic_top
     - worktree, scratch exp/vK
     - final, IR
     - +0.141 / 0
     - +0.109
     - 0
     - 0
     - 6,997,909 um2 die, rails 44.4%
   * - M-2
     - both
     - 4f028cd, clean checkout
     - make signoff, 7 of 8 steps (top: record only)
     - +0.142 / 0 (top), +0.098 (flat)
     - +0.109 (top), +0.094 (flat)
     - 0
     - 0
     - 6,997,909 um2 die, flat drop 1.643%
   * - T-O11
     - xpic_top
     - 3f9ed35, clean checkout
     - whole sign-off
     - +0.142 / 0
     - +0.109
     - 0
     - 0
     - SIGNOFF PASS, 31 checks
   * - H-3
     - xpic_top
     - 3f9ed35, clean checkout
     - hand-off views and read-back
     -
     -
     -
     -
     - worst port 0.213 ns of 0.3125
   * - M-3
     - both
     - 60c4062, clean checkout
     - make signoff, 8 of 8 steps
     - +0.142 / 0 (top), +0.098 (flat)
     - +0.109 (top), +0.094 (flat)
     - 0
     - 0
     - layouts identical to M-2
   * - M-4
     - both
     - e126ad0 (release 1.1), clean checkout
     - make signoff, 8 of 8 steps
     - +0.142 / 0 (top), +0.098 (flat)
     - +0.109 (top), +0.094 (flat)
     - 0
     - 0
     - layouts identical to M-3; rebuilt views equal the manifest
   * - H-4
     - xpic_top
     - e126ad0, build of M-4
     - hand-off views and read-back
     -
     -
     -
     -
     - worst port 0.213 ns of 0.3125
   * - V-2
     - both
     - e126ad0, build of M-4
     - signoff run --release
     - +0.142 / 0 (top)
     - +0.109 (top)
     - 0
     - 0
     - SIGNOFF PASS at both levels (31 and 33 checks); faults 7 and 14, rebuilt 1
   * - X-1
     - xpic_top
     - build of M-3 (release 1.1 layout)
     - clock-entry script
     -
     -
     -
     -
     - clk 85% coupled, +154 ps; 10 of 18 checks fail
   * - I-5
     - both
     - release 1.1 layouts refilled with decaps
     - drc and lvs alone
     -
     -
     - 0
     - 0
     - no M1.b; 488 pF per partition, 310 pF in the top's rows
   * - X-2
     - both
     - 53b4ba7, scratch clk2
     - sign-off checks alone, clock-entry script
     - +0.060 / 0 (top)
     - +0.101 (top)
     - 0
     - 0
     - every clock and reset at most 2% coupled; partition SIGNOFF PASS, top 30 checks pass, 3 fail
   * - W-10
     - xpic_top
     - becfd87, scratch clk2
     - whole sign-off with --record
     - +0.060 / 0
     - +0.101
     - 0
     - 0
     - SIGNOFF PASS, 32 checks; figures recorded in 9f0401b
   * - M-5
     - both
     - 9f0401b (release 1.2), clean checkout
     - make signoff, 9 of 9 steps
     - +0.060 / 0 (top), +0.060 (flat)
     - +0.101 (top), +0.073 (flat)
     - 0
     - 0
     - layouts identical to X-2 and W-10; rebuilt views equal the manifest
   * - H-5
     - xpic_top
     - 9f0401b, build of M-5
     - hand-off views and read-back
     -
     -
     -
     -
     - worst port 0.199 ns of 0.3125
   * - I-6
     - both
     - 9f0401b, build of M-5
     - IR, current density, two-level drop
     -
     -
     -
     -
     - MY 0.639% of 0.72%, top 0.433% of 0.88%, flat 1.766% of 2%
   * - V-3
     - both
     - 9f0401b, build of M-5
     - signoff run --release
     - +0.060 / 0 (top)
     - +0.101 (top)
     - 0
     - 0
     - SIGNOFF PASS at both levels (31 and 33 checks); faults 7 and 15, rebuilt 1
   * - X-3
     - both
     - 20b99fc, build of M-5
     - clock-tree script
     - -0.166 / -0.156 doubled (beam / top)
     - -0.016 / -0.014 doubled
     -
     -
     - 169 and 99 clock nets over 50% coupled, arrival change up to +1293 and +1003 ps: limits not met
   * - A-1
     - xpic_top
     - hand-off GDS of M-5
     - stricter antenna deck
     -
     -
     -
     - 0
     - no antenna violation in the merged top
   * - A-2
     - xpic_top
     - A-1's GDS with the diodes emptied
     - stricter antenna deck
     -
     -
     -
     - 270
     - damaged input: the check fails
   * - I-7
     - xpic_beam
     - 9f0401b layout, scratch irdecap
     - IR fed as placed MY, with and without the decaps
     -
     -
     -
     -
     - MY 0.639% with the decaps, 0.514% without
   * - SP-1
     - both
     - scratch r13
     - final
     - partition +0.109 / 0; top -0.613 / -7.065
     - +0.099; +0.109
     - 0
     - 0
     - 29 and 22 spare clusters
   * - SP-2
     - xpic_top
     - scratch r13, topvar
     - global route; final with the gate lifted
     - -0.374 at global route; +0.060 / 0
     - +0.071
     - 0
     - 0
     - clusters 40 um from the partitions
   * - SP-3
     - xpic_beam
     - scratch r13
     - global route
     - -0.709 at global route
     -
     - 6
     -
     - clusters in the passage
   * - SP-4
     - xpic_beam
     - scratch r13
     - global route
     - -1.753, then -1.105 at global route
     -
     - 9, then 5
     -
     - passage a hard blockage
   * - SP-5
     - both
     - scratch r13
     - final
     - partition +0.086 / 0; top +0.156 / 0
     - +0.105; +0.102
     - 0
     - 0
     - 29 and 23 clusters; utilization 63.98%, arm 72.8% / 81.1%
   * - SP-6
     - xpic_top
     - 48d87f7, scratch r13
     - final
     - +0.084 / 0; flat +0.083
     - +0.107; flat +0.105
     - 0
     - 0
     - mbist_en held to its port budget, ring_rst_n buffered at the mouth
   * - E-2
     - xpic_beam
     - release candidate (13:32), eco_metal/
     - metal-only ECO, sign-off by group
     - +0.086 / 0
     - +0.105
     -
     - 0
     - 2 spares, 9 nets changed, 0 cells moved; rtl fails on the release RTL
   * - E-3
     - xpic_top
     - release candidate (13:40), eco_metal/
     - metal-only ECO, sign-off by group
     - +0.157 / 0
     - +0.102
     -
     - 0
     - 3 spares, 11 nets changed, 12 rerouted, 0 cells moved; rtl fails on the release RTL
   * - E-4
     - xpic_beam
     - E-2's start
     - seven damaged change lists
     -
     -
     -
     -
     - damaged input: the ECO stage stops on each
   * - W-11
     - xpic_beam
     - E-2's views (release 1.3's partition)
     - whole sign-off of the rehearsal
     - +0.086 / 0
     - +0.105
     -
     - 0
     - SIGNOFF PASS, 29 passed; frozen: 0 cells changed, 9 nets rerouted
   * - W-12
     - xpic_top
     - E-3's views
     - whole sign-off of the rehearsal
     - +0.157 / 0
     - +0.102
     -
     - 0
     - SIGNOFF PASS, 30 passed; 12 nets rerouted; views before SP-6
   * - E-5
     - xpic_top
     - 1b055bd layout, scratch r13
     - metal-only ECO, frozen, equiv, rtl, slack
     - +0.084 / 0
     - +0.107
     -
     - 0
     - 3 spares, 11 nets changed, 12 rerouted; rtl fails on the release RTL at read_data[27]
   * - M-6
     - both
     - edadde0 then 1b055bd, clean checkout
     - make signoff
     - partition +0.086 / 0; top +0.083 / 0
     - +0.105; +0.107
     - 0
     - 0
     - beam PASS, top faults failed on the scan check (fixed); clock-trees failed (pending)
   * - H-6
     - xpic_top
     - 1b055bd
     - hand-off read-back
     -
     -
     -
     -
     - worst port 0.195 ns; 24 and 6 items passed
   * - V-4
     - both
     - 1b055bd
     - signoff run --release
     - as M-6
     -
     -
     - 0
     - SIGNOFF PASS at both levels (top faults 15 of 15)
   * - X-4
     - both, flat
     - 59c463d on release 1.3's layouts, scratch r13
     - clock-tree script, restated limits
     - -0.551 / -0.628 / -0.728 early and late (beam / top / flat)
     - -0.169 / -0.075 / -0.169 early and late
     -
     -
     - 26 and 4 tree nets over the 35% glitch limit: limits not met
   * - X-5
     - xpic_beam
     - 1b055bd placement, scratch ndr/A
     - detailed route, stopped
     - -0.116 at global route
     - -0.570 at global route
     - 44 edges
     - 74 after detailed route
     - double width and triple spacing on 260 trunk nets: does not route
   * - X-6
     - xpic_beam
     - 1b055bd placement, scratch ndr/B
     - final, clock-tree script
     - +0.054 (release +0.086); -0.691 early and late
     - +0.104; -0.357 early and late
     - 18 edges
     - 0
     - double spacing on 93 long tree nets: 18 nets over the glitch limit, not kept
   * - X-7
     - xpic_beam
     - c459059 (branch icgclone) from 1b055bd placement, scratch s17
     - final, clock-tree script of 9123067
     - +0.123; -0.840 early and late
     - +0.104; -0.153 / -0.193 early and late
     -
     - 0
     - clock gates copied to their groups of registers: 19 nets over the glitch limit, not kept
   * - X-8
     - both, flat
     - 9123067 on release 1.3's layouts, scratch r13
     - clock-tree script, setup with the constraints' credit
     - -0.500 / -0.472 / -0.606 early and late (beam / top / flat)
     - -0.169 / -0.075 / -0.169 early and late
     -
     -
     - 26 and 4 tree nets over the 35% glitch limit: limits not met
   * - X-9
     - xpic_beam
     - f53aed1 (branch shield) from 1b055bd tree stage, scratch s17/b2
     - final, clock-tree script of 9123067
     - +0.044; -0.616 early and late
     - +0.119; -0.161 / -0.183 early and late
     - 0
     - 8 (VSS pieces)
     - trunks routed first with VSS pieces beside them: 2 nets over the glitch limit, coupling 14.7 of 32.6 pF, not kept
   * - Y-1
     - both
     - 9123067 on release 1.3's layouts, scratch r13
     - clock-tree script with its diagnostic scale (fails by design)
     - at a tenth of the coupling above the leaves: +0.007 / +0.018 (top undecided)
     - passes at a tenth
     -
     -
     - the nets above the leaves need about a tenth of their coupling
   * - K-1
     - kit
     - 8a25db1
     - wire capacitance by field solution
     -
     -
     -
     -
     - flow's rules within 11% in total; kit's rules 1.1 to 3.9 times
   * - U-1 to U-3
     - kit
     - main at 6ad60ed and bd1fc26
     - clock inputs' DC noise margin
     -
     -
     -
     -
     - unity-gain margins at least 0.422 of VDD (0.385 skewed)
   * - A-3
     - xpic_top
     - 1b055bd hand-off GDS
     - strict antenna deck
     -
     -
     -
     - 0
     - no violation in 31 rules
   * - W-13
     - xpic_top
     - E-5's views, scratch r13
     - whole sign-off of the rehearsal
     - +0.084 / 0
     - +0.107
     -
     - 0
     - SIGNOFF PASS, 31 passed; 0 cells changed, 12 nets rerouted
   * - X-10
     - both, flat
     - cc8f1ed, the top laid out again with the mended ring
     - clock-tree script
     - -0.500 / -0.478 / -0.599 early and late (beam / top / flat)
     - -0.169 / -0.134 / -0.169 early and late
     -
     -
     - 26 and 5 tree nets over the 35% glitch limit: limits not met
   * - RR-1
     - ring bench
     - 9d1522e's ring, then 075f81a
     - bench of xpic_ring_serial, resets released apart
     -
     -
     -
     -
     - 10 errors before the mend (busy for good), 8 of 8 cases after
   * - RR-2
     - xpic_top
     - 70bdca2, and its fault patch
     - bench reset_both, ring_rst_n released first
     -
     -
     -
     -
     - clk_in_reset read 0 before the mend; fault caught at edge 4
   * - M-7
     - both
     - cc8f1ed, clean clone, new machine
     - make signoff
     - partition +0.086 / 0; top +0.092 / 0
     - +0.105; +0.124
     - 0
     - 0
     - SIGNOFF PASS at both levels; flat, power at full scale (574.4 mW), dft pass; clock-trees failed (pending)
   * - H-7
     - xpic_top
     - bc231a2, M-7's build
     - hand-off read-back
     -
     -
     -
     -
     - worst port 0.191 ns; 24 and 6 items passed
   * - V-5
     - both
     - bc231a2, M-7's build
     - signoff run --release
     - as M-7
     -
     -
     -
     - SIGNOFF PASS at both levels; top faults 16 of 16, record 16 of 16
   * - X-11
     - xpic_top
     - cc8f1ed's check on X-10's layout and on release 1.3 rebuilt, scratch s19
     - clock-tree sessions with the worst hold paths reported
     -
     - -0.264 / -0.134 on X-10, channel inputs; -0.027 / -0.075 on release 1.3, none at a port
     -
     -
     - the reference register of the channel budget moved into ``u_iso``; both it and the port registers shift more
   * - RR-3
     - ring bench
     - 672cba7's ring, then b1afcae
     - bench of xpic_ring_serial, clk_run_n falling 0.1 ns before and after an edge
     -
     -
     -
     -
     - 4 errors before the mend (refused against cancelled, a served read neither completed nor cancelled), 16 of 16 cases after
   * - RR-4
     - xpic_top RTL
     - 672cba7, then b1afcae
     - make reset-crossings
     -
     -
     -
     -
     - rst_n into issued, reading, hold, overrun and sr before; after, every group ends at a flop with no reset, each judged
   * - X-12
     - xpic_top
     - b1afcae and the flow tries, scratch s19
     - top layouts, clock-tree script of cc8f1ed
     - kept: +0.084; -0.563 early and late
     - kept: +0.098; -0.012 / -0.078 early and late
     - 0
     - 0
     - eleven tries; kept the unchanged flow with hold repaired at the channel and scan inputs in the ECO rounds; 5 nets over the glitch limit
   * - M-8
     - both
     - 44c3f0e, clean clone
     - make signoff
     - partition +0.086 / 0; top +0.085 / 0
     - +0.105; +0.098
     - 0
     - 0
     - SIGNOFF PASS at both levels; flat, power at full scale (575.0 mW), dft pass; clock-trees failed (pending)
   * - W-14
     - xpic_top
     - 911cce7 on M-8's build
     - whole sign-off, extended bench
     - +0.085 / 0
     - +0.098
     - 0
     - 0
     - SIGNOFF PASS, 32 passed; mutants 26 of 30 and 19 of 20
   * - H-8
     - xpic_top
     - M-8's build after W-14
     - hand-off read-back
     -
     -
     -
     -
     - worst port 0.208 ns; 24 and 6 items passed
   * - KD-1
     - xpic_top
     - 4d898b9 and 2889599, TopMetal2 shapes alone
     - the kit's decks in tiles
     -
     -
     -
     - 30 / 0
     - Slt.c.TM2 on all ten solid straps; none on the slotted ones
   * - KD-2
     - both
     - 2889599, build r16
     - the kit's decks in tiles
     -
     -
     -
     - 0
     - no marker in the design's cells; M2.c1 inside the kit's SRAM, set apart
   * - KD-3
     - xpic_top
     - 2889599, build r16
     - sign-off's drc with the extra rules
     -
     -
     -
     -
     - ERROR: the extra rules' run ended by the out-of-memory killer at 25.6 GB after 106 min
   * - M-9
     - both
     - 2889599, clean clone
     - make signoff
     - partition +0.086 / 0; top +0.085 / 0
     - +0.105; +0.098
     - 0
     - 0
     - SIGNOFF PASS at both levels; kit decks pass at both levels; flat, power (flat drop 1.836%), dft pass; clock-trees failed (pending)
   * - H-9
     - xpic_top
     - M-9's build
     - hand-off read-back
     -
     -
     -
     -
     - worst port 0.208 ns; 24 and 6 items passed, the top's LEF with 515 pin rectangles

Records: synthesis_placement.rst (S-1, P-1, P-2), function.rst (F-1,
F-2, F-3, F-4), flat_timing.rst (T-1, T-2, T-3), power.rst (I-1 to I-4, I-6 to I-8), dft.rst (D-1, D-2, D-3), handoff.rst (H-1 to H-3), release.rst (M-1, V-1, M-2, T-O11, M-3, M-4, H-4, V-2, M-5, H-5, V-3, M-6, H-6, V-4),
routing.rst (R-1, R-2), signoff_beam.rst (W-1, W-2, W-4, W-5, W-7), eco.rst
(E-1), signoff_top.rst (W-3, W-6, W-8, W-9, W-10), outline.rst (O-1 to O-7,
T-O1 to T-O10), clock_entry.rst (X-1 to X-12, Y-1), decap.rst (I-5), antenna.rst (A-1 to A-3), spares.rst (SP-1 to SP-6), eco_rehearsal.rst (E-2 to E-5,
W-11 to W-13), rc_calibration.rst (K-1, K-2), clock_input_margin.rst (U-1 to U-3), ring_reset.rst (RR-1 to RR-4, M-7, H-7, V-5, M-8, W-14, H-8), kit_decks.rst (KD-1 to KD-3, M-9, H-9). pictures.tcl draws the routed pictures. The routed top is xpic_top_routed.png, its
arm xpic_top_routed_arm.png, its clock entry xpic_top_clock_entry.png and
one TopMetal2 strap where the branches cross it xpic_top_strap.png, of the
top laid out again with the ring decided at edges and its straps slotted
(M-9), and the routed
partition xpic_beam_routed.png, of release 1.3 (M-6, the same layout in M-8), and
spare_map.py draws the spare maps xpic_beam_spares.png and xpic_top_spares.png.
signoff.csv holds the figures of the last recorded whole run of each level,
which the sign-off's record check compares against.
