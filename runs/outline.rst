Outline at RTL freeze
=====================

The outline was fixed at RTL freeze at 63% standard-cell utilization
(Specification, Area). These runs took both levels onto it with the frozen
RTL (66c557b) and judged them at placement and global route, then took both
to GDS and sign-off. O-1 to O-3 and T-O1 ran on commit bcd5fc4; the later
runs name their commits. The flow changes are described with each run.

O-1: partition placed on the frozen outline
-------------------------------------------

Fixed core of 1685.76 x 842.94 um, the same arrangement with narrower bands
and a logic column of about 240 um. The floorplan reads:

::

   OUTLINE die 1695.36 x 858.06 um (1454721 um2), core 1685.76 x 842.94 um
   OUTLINE cells 464468 um2 in 755135 um2 beside the SRAMs (665859 um2 with halos), utilization 61.5 %

Placement missed setup by 0.441 ns on ideal clocks (0.035 ns met on the first
outline). The clock tree stage repaired it to +0.419 ns setup and +0.100 ns
hold. Global routing with the flow's layer adjustments then overflowed:

::

   Metal2   22.18%   41 overflow
   Metal3   62.36%  110 overflow
   Metal5   33.44%   25 overflow
   GLOBAL ROUTE overflow edges 155, setup -2.955 ns

The overflow sat in the south band under the history SRAM's and the fifth tap
SRAM's pin rows (x = 300 to 1000 um) and over the middle SRAM row, on the
horizontal layers, while Metal2 and Metal4 had three quarters of their tracks
free. The worst path ran from ``u_collar.bist_en`` to the enables of
``u_taps.u_sram4``, through an ``and2_1`` driving 0.255 pF and a ``buf_8``
driving 0.522 pF, wires that detour around the SRAM rows.

O-2: Metal3 keeps more tracks
-----------------------------

Metal3's adjustment went from 0.50 to 0.30, and the timing-driven placement
was made routability-driven. The placer saw no congestion and left the
placement unchanged. Overflow fell to 10 edges, and setup stayed at -3.144 ns.

O-3: repair on global routes
----------------------------

``repair_design`` and ``repair_timing`` on the global routes, then a fresh
global route:

::

   GLOBAL ROUTE overflow edges 6, setup -1.592 ns, hold -0.027 ns

The worst path now runs from ``u_upd.g_old[9].neg_q[5]`` to
``u_upd.wr_data[157]``, through an ``inv_4`` driving 0.605 pF and a
``nor2_2`` driving 0.388 pF. The update logic spreads over both bands, so its
nets cross the SRAM rows, where Metal1 to Metal4 are blocked and only the
20 um column gap and the layers above remain. The ``inv_4``'s net, for
example, runs from (521, 533) um in the north band to loads at (521, 525)
and (538, 178) um in the south band, across the middle and the south SRAM
rows 190 um west of the column gap. The flow's gate (at most a tenth
of the period on global routes) stops the run there. The cause is placement:
the placer measures these nets straight through the SRAMs. The next attempt
keeps ``u_upd`` and ``u_fir`` out of the far ends of the bands.

T-O1: top placed on the frozen outline
--------------------------------------

The die is 3470.88 x 2014.74 um (6.993 mm2) with an arm of 79 rows. The
macro-free window spans the partitions' pins with a 10 um margin, and the iso
SRAMs stand west and east of it:

::

   WINDOW 1460.62 to 2010.26 um, 549.64 um wide
   ARM cells 91.1% of the rows, placement density 0.95
   worst slack max 0.037 (placement, ideal clocks)

A global route of the placed top (no tree yet) gave no overflow, at 29.75% of
the tracks, and -0.543 ns setup on ideal clocks. The top waits for the
partition.

O-4: bands sized by their logic, a wider column gap
----------------------------------------------------

Counting the placed flops of O-1 by the SRAM that their tap bits belong to
showed the cause of the crossings. The north band faces four tap SRAMs (128
of the 160 tap bits) and the south band one tap SRAM and the history SRAM,
yet the bands were equally tall, so the delay lines of the middle row's two
SRAMs (about 35,000 um2 with their adders) spilled into the south band. The
floorplan now gives the north band 62% of the bands' height (255.5 against
156.6 um, halos included), the share of the bands' logic that it held once
those lines are counted where they belong. Placement then met setup on ideal
clocks (+0.141 ns, was -0.441) and global routing missed by 0.834 ns with 15
overflow edges.

The remaining misses ran into the fifth tap SRAM: its address nets, late
nets that the router had routed by slack, left TopMetal1, the one layer that
crosses the SRAM rows, and went round through the logic column, 3.6 mm on
Metal3 and Metal4 for one net (0.68 pF, -1.38 ns). Routed without timing,
the same net crossed on TopMetal1 at 0.05 pF (+2.15 ns), so the flow's global
routes now take no slack-driven layer choice. That alone gave -1.972 ns: the
guides showed TopMetal1 over the SRAM rows carrying about 280 crossings, at
its capacity, against about 440 nets that join the bands west of the logic
column, and a 20 um column gap carrying about 70 more. The column gap went to
60 um (the logic column to about 210 um, the pins to the last 225 um of the
south edge so that they keep their pitch):

::

   GLOBAL ROUTE overflow edges 7, setup -0.561 ns, hold -0.115 ns
   DETAILED ROUTE 0 violations, 61 s
   ROUTE setup slow 0.003 ns (TNS 0.000), hold fast 0.116 ns (TNS 0.000)

The final stage gave +0.053 ns setup and +0.111 ns hold (commit d3b4d7e).

O-5: first partition sign-off on the frozen outline
---------------------------------------------------

The whole run of d3b4d7e passed 26 checks, routing among them (with the one
net of the first outline still rerouted by the ECO). It failed ``sdc`` on the
scan ports in func and mbist, ``goals`` because the die-area row of
signoff/pending no longer had a miss under it (1,454,721 um2 against
1,460,000), and ``record`` on the first outline's figures. The partition's
configuration now binds ``scan_in*`` and ``scan_out*`` in func and mbist to a
zero budget ahead of the functional entry, as the top's limits do. With an
outside delay of exactly 0 ns sign-off still failed them ("max above 0"),
which its help text does not lead one to expect ("-max at least the
second"); at a nominal 1 ps the check passes 32 of 32 (commit f28a7cb). The
die-area row and the old figures were taken out.

T-O2: the top at 79 rows
------------------------

The 79-row arm (6.993 mm2) placed at -0.228 ns and left the clock-tree stage
at -0.234 ns. Repair on global routes then filled the arm's rows to 93.9%,
ended at -0.876 ns on the iso multipliers (``u_iso.in_y`` to
``u_iso.prod_i``), the repair judging the target out of reach at that
density, and legalization then failed with the rows 93.9% full, 322 sites
short.

Rows in the 39.84 um channel between the partitions would have added about
34,000 um2 of rows beside the partitions' pins, but the grid builder removed
them as 486 slivers of rows that no strap of full width reaches, and
the run repeated T-O2 to the figure. Even with every row of the arm and the
channel in use, the top's cells would sit at about 85% of the rows, the
density at which this run failed; no further attempt inside 7 mm2 was found
that the frozen RTL and outline leave room for.

T-O3: the top at 99 rows
------------------------

The arm sized from its content at about 63% (99 rows, 374.22 um; die
3470.88 x 2090.34 um, 7.255 mm2; commit f20c7d8) placed the top's cells at
64.3% of the rows:

::

   GLOBAL ROUTE overflow edges 0, setup -0.126 ns of the top's own paths
   DETAILED ROUTE 0 violations, 13 s
   TIMING func slow setup 0.063 ns, fast hold 0.130 ns (final stage)

O-6 and T-O4: both levels again from synthesis
----------------------------------------------

The scan ports' 1 ps changed the constraints that synthesis reads, so both
levels were built again from synthesis (commit 5ecd2e1, with no net listed
for rerouting in the partition's ECO):

::

   xpic_beam  GLOBAL ROUTE overflow edges 15, setup -0.371 ns
   xpic_beam  final: setup slow 0.096 ns, hold fast 0.128 ns
   xpic_top   GLOBAL ROUTE overflow edges 0, setup -0.051 ns
   xpic_top   final: setup slow 0.003 ns, hold fast 0.116 ns

O-7: the partition signed off
-----------------------------

The whole run of the partition on O-6's layout, with ``--record`` to renew
runs/signoff.csv:

::

   PASS  slack        60 of 60 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed     (0.528% of 0.72)
   PASS  goals        1 of 1 items passed     (die 1,454,721 um2 of 1,460,000)
   SIGNOFF PASS xpic_beam: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup +0.098 ns, hold +0.128 ns, 136.8 mW. The ``lock`` check had nothing to
compare in the build folder that ran it; ``signoff lock`` passes on the
repository.

T-O5: first top sign-off on the frozen outline
----------------------------------------------

The whole run of the top on T-O4's layout passed 25 checks, gatesim 24 of 24
among them (the testbench's power-up reset, F-4), and failed routing, DRC and
LVS at the partitions' pin edges:

::

   FAIL  routing  rules/Short/Metal2: 1335, Metal3: 439, Metal4: 189, Metal5: 52
                  (top nets and inst:u_beam0..3, 0.07 to 0.42 um inside the partitions)
   FAIL  drc      M2.b: 190, M4.b: 21 at y = 857.43 and 1232.91 um
   FAIL  lvs      macro/xpic_beam: 31 faults at the macro's edge; 86 shorts
   SIGNOFF FAIL xpic_top (not signed off): 25 passed; failed: routing, drc, lvs; open: goals

The partitions' 203 pins now stand 0.96 um apart on the last 225 um of their
edge, and in the 1 um strip that the top left open over each partition's pin
edge the router jogged and dropped vias between the pins, onto the
partitions' own wires, while reporting a clean route. The top's floorplan now
blocks that strip on every layer but for each pin's own shape and a spacing
around it, so that a pin is reached only through itself (commit 5f90bdb).
That changed the top's placement: final setup +0.227 ns, hold +0.126 ns
(T-O6).

T-O6: the top with its pins reached through themselves
------------------------------------------------------

The whole run of the top on the layout of commit 5f90bdb, with ``--record``:

::

   PASS  lvs          11 of 11 items passed   (72,429 instances, 39,830 nets, 467 ports)
   PASS  drc          3 of 3 items passed
   PASS  slack        69 of 69 items passed   (setup +0.227 ns, hold +0.127 ns)
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed     (0.562% of 0.88)
   PASS  gatesim      24 of 24 items passed
   OPEN  goals        1 of 2 items passed     (die_area_um2 7.2553e+06, at most 7e+06)
   SIGNOFF OPEN xpic_top (not signed off): 28 passed; open: goals

The only item left is the die area, which signoff/pending lists. Flat timing
and insertion delay (T-3), scan shift and BIST on the final netlists (D-3),
and the IR and current-density runs (I-3) ran on this layout too.

T-O7: two more arms inside 7 mm2, judged at placement
------------------------------------------------------

The first kept the die width and the 79 rows of T-O2 and let the rows come
to 2 um from the partitions outside the pin window. It placed the top's cells
at 91.4% of the rows (589,847 um2 free), no better than T-O1, and was not
routed. ``cut_rows`` keeps every macro's halo, the partitions' included, so
the closer rows were never made (found by the review, DR-14).

The second takes the width from the margins and the channel. Neither holds a
cell: the margins only separate the partitions from the die edge, and the
channel carries the eleven south pins' nets to the arm. The margins went from
20.16 to 2.4 um and the channel from 39.84 to 20.16 um, a die 3415.68 um
wide, so 7 mm2 leaves 88 rows (332.64 um, 6,997,909 um2). The partitions'
contract straps stay where they were in partition coordinates, and the top's
straps move with the west and east halves (Specification, Power grid), so the
partition's layout is unchanged (its final DEF has the same checksum). The
two east SRAMs share one halo, since two full halos no longer fit between the
pin window and the east edge, and the south pins stand three sites apart to
fit the channel.

::

   die 3415.68 x 2048.76 um, 6.998 mm2; arm 332.64 um; cells 540954 um2
   ARM cells 78.4% of the rows, placement density 0.86
   GLOBAL ROUTE overflow edges 0, setup -0.071 ns of the top's own paths, hold 0.088 ns
   DETAILED ROUTE 0 violations
   TIMING func slow setup 0.090 ns, fast hold 0.112 ns (final stage)

T-O8: review of the 88-row layout
---------------------------------

The review of the new outline (design review, Narrow margins and channel)
ran the current-density script on that layout's sign-off IR run: the arm's
VSS Metal1 rail beside the TopMetal2 strap at 589.64 um carried 82.1% of its
DC limit at 1.25 times peak power, against 70%. The same script gave 58.7% on
the 99-row arm. The top's whole sign-off of that layout passed 28 checks and
failed only ``lvs`` and ``levels``, which need the partition's own sign-off
of the same GDS in the build folder, and ``record``, on the new outline's
figures.

T-O9: the arm's rails
---------------------

The current on the hot rails is not only that of their own cells. The arm's
west end lies 590 um from the nearest VSS strap, and its current runs east to
it on Metal5 and, in parallel, on the Metal1 rails. Each change below was
laid out in full and its IR run read by the current-density script, without
the partitions' current, which does not reach the arm's rails.

.. list-table::
   :header-rows: 1

   * - grid of the arm
     - rails' worst
     - final setup
     - result
   * - TopMetal1 every fifth of a pitch (T-O7)
     - 82.1%
     - +0.090 ns
     - over the limit
   * - TopMetal1 every ninth, rows at 2 um from the partitions
     - 73.5%
     - +0.063 ns
     - over the limit
   * - as above, Metal5 every two rows
     - not run
     - -0.348 ns at global route
     - stopped by the flow's gate
   * - as above, Metal5 2.72 or 2.8 um wide
     - 65.3% (2.8 um)
     - +0.194 ns (2.8 um)
     - 1,733 Metal5 spacing violations at the via stacks
   * - TopMetal1 every ninth, a TopMetal2 branch of each rail
     - 50.5%
     - -0.219 ns
     - ``u_iso`` adders late

The branches take the east-west current onto TopMetal2. The last layout
missed setup on the weight update of ``u_iso`` (``step_i`` to ``new_word``,
24 gates deep), whose clock synthesis had met by 0.02 ns on its estimate, and
each ECO round moved it further (+0.074, -0.008, -0.181, -0.219 ns).

T-O10: the top synthesized with a margin
----------------------------------------

Synthesis keeps no margin of its own and trades spare time for area. The
top is now synthesized with a late derate of 1.10 in place of the layout's
1.05 (768,797 um2 at synthesis, 0.5% more), and the same floorplan gives:

::

   ECO after: setup slow 0.141 ns, hold fast 0.109 ns, 0 limit misses
   ECO 1 rounds, router violations 0, antennas 0
   FIGURE current_density_pct 44.4   (the arm's rails, without the partitions' current)

Its layout is that of commit 4f028cd, which M-2 rebuilt from a clean
checkout and signed off.

Zero scan budget, tried again
-----------------------------

With sign-off 1.6d, the partition's func and mbist constraints were read
once more with an outside delay of exactly 0 ns on the scan ports (a copy of
the constraints in the build folder, ``--only sdc``). The check failed as in
O-5:

::

   fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: [0, 0] ns against the mean clock arrival at slow_1p08V_125C (max above 0)
   FAIL  sdc          28 of 32 items passed

The scan ports keep their nominal 1 ps.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup (ns)
     - hold (ns)
     - overflow edges
     - die (um2)
   * - O-1
     - clock tree, global route
     - +0.419, -2.955
     - +0.100
     - 155
     - 1,454,721
   * - O-2
     - global route
     - -3.144
     - -0.062
     - 10
     - 1,454,721
   * - O-3
     - global route after repair
     - -1.592
     - -0.027
     - 6
     - 1,454,721
   * - T-O1
     - placement, global route
     - +0.037, -0.543
     -
     - 0
     - 6,992,969
   * - O-4
     - global route, final
     - -0.561, +0.053
     - -0.115, +0.111
     - 7
     - 1,454,721
   * - O-6
     - global route, final
     - -0.371, +0.096
     - -0.145, +0.128
     - 15
     - 1,454,721
   * - T-O2
     - global route after repair
     - -0.876
     - +0.012
     - legalization failed
     - 6,992,969
   * - T-O3
     - global route, final
     - -0.126, +0.063
     - +0.097, +0.130
     - 0
     - 7,255,319
   * - T-O4
     - global route, final
     - -0.051, +0.003
     - +0.076, +0.116
     - 0
     - 7,255,319
   * - T-O6
     - final, sign-off
     - +0.227
     - +0.127
     - 0
     - 7,255,319
   * - T-O7
     - global route, final
     - -0.071, +0.090
     - +0.088, +0.112
     - 0
     - 6,997,909
   * - T-O10
     - final
     - +0.141
     - +0.109
     - 0
     - 6,997,909
