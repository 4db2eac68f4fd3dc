Design review
=============

The plan was reviewed before any design work from the requirements and the
plan alone, by failing cases. Concrete cases were worked through it step by
step and its budgets recomputed, and only faults that a failing case could
show were reported. Each fault was fixed in the
plan, and the table names the test or run that covers the fix.

The first round found sound, on recomputation, the SRAM read path with its
early clock branch, both 11-cycle loops, the word packing, the insertion-delay
split, the port budgets, the edge pin counts, the feed-point current density
and the channel's signal count.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The ring update crossed as a toggle. A ``ring_rst_n`` alone after one
       update cleared the toggle, which the ``clk`` side took as a new update,
       loading a cleared word into all four beams in traffic. An ``rst_n``
       alone reapplied the held word after odd update counts only, and a reset
       within two cycles of a toggle captured mixed bits.
     - high
     - Four-phase request and acknowledge, with the load on the rising edge of
       the synchronized request and a pending flag in the ring status. A
       ``ring_rst_n`` alone keeps the ``clk`` configuration, and an ``rst_n``
       alone restores the defaults and sets a flag that the ring can read.
     - ``xpic_tb`` ``+test=reset_clk``, ``+test=reset_ring``,
       ``+test=reset_both``, ``+test=reset_xfer``
   * - DR-2
     - With TopMetal2 east-west and fed only at the north and south edges, the
       arm was reached only by TopMetal1 in the 40 um channel, about 1.1 ohm
       per side. The three iso SRAMs alone dropped about 18 mV against the
       top's 14 mV share, and the current through the partitions' TopMetal1
       was counted at neither level.
     - high
     - North-south TopMetal2 straps that continue the chip's five VDD and five
       VSS straps, fed at both ends and joined by TopVia2 to aligned partition
       TopMetal1 straps along the whole overlap. The partition's IR sources
       sit on those straps only, and the project's own script runs IR and
       current density on the flat grid of both levels.
     - sign-off IR at both levels with ten feed points per rail, the flat IR
       and current-density script at 1.25 times peak (final layouts: two
       levels 1.754%, current density 64.0% of the limit)
   * - DR-3
     - On the 12-subchannel plan with an 8-cycle offset, a lag of 8 equals a
       lead of 4 (modulo 12). The first common tag paired samples one frame
       apart and isolation cancelled nothing. An 8-entry buffer also
       overflowed at that offset, which needs 9 entries.
     - high
     - Offsets of at most 5 cycles (under half of 12), 6-entry buffers and
       release on the nearest match. Larger offsets are counted and dropped.
     - ``xpic_tb`` ``+test=align`` (offsets 0, 5 and 6)
   * - DR-4
     - The iso weights were never initialized. From power-up X, from random
       SRAM contents in gate-level runs, and after memory BIST had overwritten
       all 27 SRAMs, ``rtr_*`` could never match the model.
     - high
     - ``u_iso`` writes its 256 words to 0 after reset, after BIST and on
       request, and ``u_align`` releases samples only while ``u_iso`` and all
       four partitions are ready.
     - every run checks from the first valid sample after reset,
       ``xpic_tb`` ``+test=init_bist``, gate-level runs from random contents
   * - DR-5
     - A tag repeat after 11 cycles read the tap word at the edge of the
       earlier write-back, and a history repeat after 2 cycles did the same.
       The macro has no conflict handling, and its model returns the old word,
       so a test would pass where silicon is undefined.
     - medium
     - Each SRAM wrapper compares the read and write addresses of one edge,
       suppresses the read on a match and returns a registered copy of the
       write data after the capture flops. A wrapper assertion checks that the
       macro's ports never meet on one address. The hazard window is 10
       cycles.
     - ``+test=hazard`` at both levels, the wrapper assertion in every run
   * - DR-6
     - An initialization request at full rate on the 12-subchannel plan found
       11 write-backs in flight, which collided with the initialization writes
       on port A. BIST entry with traffic running broke the idle cycle that
       the SRAM datasheet asks for around ``BIST_EN``, which no timing check
       sees.
     - medium
     - Initialization lowers ready, drops inputs and waits 12 cycles before
       writing. ``u_mbist`` synchronizes ``mbist_en``, closes the input,
       drains the pipelines, drives ``BIST_EN`` from a register with ``MEN``
       low for a cycle on each side, and initializes all 27 SRAMs on exit.
     - ``xpic_beam_tb`` ``+test=init`` and ``+test=mbist``, ``xpic_tb``
       ``+test=init_bist``
   * - DR-7
     - The plan's 0.36 mm2 of cells per partition left 4.9 um2 for each
       non-flop cell once 3,800 scan flops of 63.5 um2 were counted, less than
       an inverter. About 0.46 mm2 is realistic, which makes the partition
       about 1.65 mm2 at 63% and the die about 7.7 mm2, over the 7 mm2
       allowance. The stated 1.80 x 0.80 mm partition was also at 65%, not
       63%.
     - high
     - Estimates restated from the kit's cell areas, with the outline sized
       from the first synthesis at 63%. ``TAPS`` stays 2, because one tap
       would change the required memory plan to 15 SRAMs. The die area is
       tracked as an open item with its cause, the kit's 0.0963 mm2 macro
       against the estimated 0.07 mm2.
     - first synthesis area report, the utilization script on the placed
       partition, the die area in the README's targets table
   * - DR-8
     - A row of three iso SRAMs centered in the 0.26 to 0.30 mm arm covered
       x = 1.50 to 2.20 mm, where all four partitions' ports meet. Two
       partitions faced the back of a macro, with about 24 tracks around it
       and only TopMetal1 over it for at least 224 signals.
     - medium
     - No macro in a window of about 0.8 mm around the channel. One iso SRAM
       stands west and two east of it, pins facing the arm's logic.
     - the floorplan check script (keep-outs, macro positions and
       orientation), the first global-route congestion map

Second round
------------

The fixes of the second round changed the architecture (the direct error, the
history write edge, the alignment release and the strap pattern), and the
changed plan was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - The direct error ``|y_H|^2 + |y_V|^2 - 2R`` is zero for any split of
       power that sums to ``2R``. One polarization can fade while the other
       grows, and the direct update never sees an error.
     - high
     - ``e_p = y_p (2|y_p|^2 + |y_q|^2 - 3R)``, which for two active outputs
       is zero only where each has power ``R``.
     - partition testbench (``xpic_beam_tb``) ``+test=converge``, bit-exact
       runs at both levels
   * - R2-2
     - A reset of either domain alone could load a configuration word. With
       ``rst_n`` alone while the ring held its request, the synchronized
       request rose after the release and loaded. With ``ring_rst_n`` alone
       while the request was in the ``clk`` synchronizer, the cleared word
       was loaded.
     - high
     - ``rst_n``, synchronized into ``ring_clk``, cancels the request at once
       and blocks new ones. The held word has no reset and changes only while
       the ring is idle, so an issued update completes intact or not at all.
     - ``xpic_tb`` ``+test=reset_xfer``, ``+test=reset_clk``,
       ``+test=reset_ring``
   * - R2-3
     - One silent beam stopped the other three, because a release waited for
       all four buffers to hold the tag.
     - high
     - Release when the oldest entry reaches the 5-cycle window, with the
       missing beam's ``in_valid`` low. Where the neighbor is missing,
       ``u_iso`` passes ``y_b`` unchanged and does not update its weight.
     - ``xpic_tb`` ``+test=align``
   * - R2-4
     - Mirrored partitions did not meet the five VDD and five VSS straps. On a
       pattern centered on the die the mirror maps the i-th strap of ten onto
       the (11 - i)-th, which carries the other rail.
     - high
     - TopMetal2 pattern offset by a quarter pitch, and partition TopMetal1
       contract straps for both placements, each with the rail above it.
     - partition IR with the R0 sources and with the MY sources, top IR with
       ten feed points per rail (final layouts: partition 0.591% with the R0
       feeds and 0.592% with the MY feeds, after one more feed per rail at
       the logic column's edge; top 0.641%)
   * - R2-5
     - A tag repeated in the next cycle was filtered with the wrong previous
       sample. With the history written at c2, a repeat at distance 1 read it
       one edge before the write.
     - medium
     - History written at c1, so the same-edge bypass covers distance 1. A
       hazard sample still writes the history.
     - ``+test=hazard`` at both levels (distances 1, 2, 10, 11 and 12)

The outcome of every covering run is kept with the run records and the
sign-off results.

Changes after the first synthesis
---------------------------------

The first synthesis and placement changed the plan in three places, each
checked against the same kinds of case.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-1
     - With 8 top chains, 4,465 top flops give 558 per chain against 459 in
       a partition chain, 18% apart. A ring chain of its own would hold 87
       flops.
     - medium
     - Ten top chains of about 447 flops, 42 scan ports in all. The
       ``ring_clk`` flops form the tail of chain 41, and shift mode times the
       one ``clk`` to ``ring_clk`` hop with both clocks on one 25 ns waveform.
     - the floorplan and scan check on the placed top (chain balance across
       both levels), the scan shift simulation
   * - C-2
     - A die margin of 20.0 um put the west partitions' pins 0.32 um off the
       0.48 um track grid, so the top's wires could not reach them on track.
     - low
     - Margin and channel in whole tracks: 20.16 and 39.84 um, since the
       7 mm2 outline 2.4 and 20.16 um.
     - the top floorplan (partition origins on the grid), the top's detailed
       route
   * - C-3
     - The partitions raise ``sts_ready`` again as soon as ``BIST_EN`` falls
       at the end of the test, while ``mbist_en`` is still high, so the
       stream must stay closed by the controller and not by the ready flags.
     - medium
     - ``u_mbist`` keeps the stream closed until ``mbist_en`` falls, and the
       SRAMs are initialized again then.
     - ``xpic_tb`` ``+test=init_bist``

Outline at RTL freeze
---------------------

The change of utilization to standard-cell placement density was reviewed in
the same way, with the first full pass's measured figures. The reading itself,
the partition's area lock, routing blockage, edge pin pitch, and clock and
timing were found sound.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-9
     - With a die about 3.47 mm wide and a 0.8 mm macro-free window centred
       on the channel, each side of the arm has about 1.31 mm, and two iso
       SRAMs with halos need 1.45 mm.
     - high
     - The window spans only the partitions' pin groups with a 10 um margin
       (549.64 um, 529.96 um on the 7 mm2 outline), one SRAM west of it and
       two east, in one row.
     - T-O1 (window and SRAM places at the first placement); the floorplan
       check's window rule on the final top (T-O4, in ``make signoff``)
   * - DR-10
     - The partition's drop was 0.592% of a 0.64% share. The same power in
       24% less placeable area raises it to about 0.67 to 0.78%.
     - high
     - The split moves to 0.72% for the partition and 0.88% for the top at
       peak power (0.9% and 1.1% at 1.25 times).
     - I-3: the partition drops 0.528% fed as placed R0 and 0.514% as
       placed MY; the top's grid 0.562%; the flat grid 1.579% at 1.25
       times
   * - DR-11
     - Current density was 64% of the limit. Where nearby cells set it
       (Metal1 rails, Via1 to Via4, Metal5 in the bands) it rises about 1.32
       times, to about 84%.
     - medium
     - Via arrays and Metal5 sized for 1.32 times the current in the cell
       regions, and the current-density script reports the worst strap and
       via per layer.
     - I-3: the current-density script, worst 51.4% of the limit in the
       partition (Metal1 rail) and 58.7% in the top, each with its worst
       strap and via per layer
   * - DR-12
     - A partition at its lock (1,460,000 um2) with a 0.30 mm arm gives a
       7.02 mm2 die, over the top's lock.
     - medium
     - Partition core and die fixed at 1685.76 x 842.94 and 1695.36 x
       858.06 um. The arm at 79 rows (298.62 um, 6.993 mm2) did not close
       (T-O2) and is sized from its content at 99 rows (7.255 mm2).
     - the goals on ``die_area_um2``: the partition's met (O-7), the top's
       met on the 7 mm2 outline (M-2)

The first placement on the frozen outline found one more case. The top's own
cells come to 539,359 um2 with scan flops, not the 0.31 mm2 of the estimate,
so at 79 rows they fill 91% of the arm's rows, and an arm sized from its
content at 63% (about 374 um) gives a 7.26 mm2 die. The 79-row arm placed and
globally routed without overflow (T-O1), but after the tree, repair on global
routes filled its rows to 93.9% and legalization failed 322 sites short at
-0.876 ns (T-O2). The arm was then sized at 99 rows, and the top's die-area
goal stayed open until the outline of the next section.

The first routing attempts on the frozen outline found one more case in the
partition: with equal bands and a 20 um column gap, the nets that join the
bands west of the logic column (about 440) exceeded what TopMetal1 over the
SRAM rows and the gap carry, and went round through the logic column. The
bands now share their height by the logic they serve (62% north) and the
column gap is 60 um (O-4).

Narrow margins and channel
--------------------------

The outline that brings the top inside 7 mm2 (margins of 2.4 um, a 20.16 um
channel, an arm of 88 rows) was reviewed in the same way, with the figures of
its first layout. Strap landing on the partitions' contract straps in both
placements, the feed points of the top's IR run, the pin sides, the channel
width, the shared halo of the two east SRAMs, the partitions' distance from
the die edge and the insertion delay were found sound.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-13
     - With TopMetal1 every fifth of a contract pitch, the arm's Metal1
       rails carried 82.1% of their DC limit at 1.25 times peak power. The
       arm's cells are denser, and its west end lies 590 um from the nearest
       VSS strap, so its current runs east on Metal5 and the rails.
     - high
     - TopMetal1 every ninth of a contract pitch (73.5%), and a 20 um
       TopMetal2 branch of each rail across the arm, joined to every arm
       TopMetal1 strap of its rail. Wider or denser Metal5 broke its
       spacing to the via stacks or the top's timing.
     - the current-density script in ``make power``: 44.5% at the top
       (I-4, in M-2)
   * - DR-14
     - ``cut_rows`` keeps the partitions' 10 um halo, so rows meant to come
       to 2 um from the partitions did not exist.
     - high
     - The floorplan adds the rows between 2 and 10 um from the partitions,
       outside the pin window and the SRAM halos (27,267 um2).
     - the floorplan's ``ROWS`` line (8 rows added, T-O10), sign-off's
       placement check (M-2)
   * - DR-15
     - The chip's straps must meet the block's ten TopMetal2 straps, which
       no longer stand at one pitch: 347.09 um, and 327.41 um across the
       channel.
     - high
     - The integration notes give the ten positions, and the top's IR run
       takes its sources at them.
     - the hand-off LEF's TopMetal2 pins against the integration notes
       (H-3); the chip's own grid is the chip's to check
   * - DR-16
     - At about 84% of the rows in the arm, setup margin at the top is small
       and an ECO on the routed database has little room.
     - medium
     - Global routes are judged before detailed routing, and the ECO stage
       is timed on OpenROAD's extraction.
     - sign-off slack, +0.142 ns setup and +0.109 ns hold (M-2); flat
       timing at both corners, +0.098 ns and +0.094 ns (M-2)
   * - DR-17
     - The top's drop was measured without the partitions' power.
     - medium
     - The top's IR run follows the partition's sign-off in ``make
       signoff``.
     - the top's IR, 0.417% of 0.88%, and the two-level drop, 1.643% of 2%
       at 1.25 times (I-4, in M-2)
   * - DR-18
     - Eleven south pins 1.44 um apart run 860 um up the channel, ``clk``
       beside ``ring_clk``, and sign-off has no crosstalk check. Measured on
       the layout of release 1.1: 85% of ``clk``'s capacitance is coupling
       (78.5 fF to ``ring_clk``, 56.5 fF to ``ring_capture``), and counting
       it twice delays ``clk`` by 154 ps and ``ring_clk`` by 180 ps.
     - high
     - Each clock and each asynchronous reset runs between VSS shields on
       Metal4, with the other routing layers blocked over the shielded
       stretch of the channel, and ``ring_clk`` gets a buffer at the
       channel's mouth (Specification, Clock entry).
     - the clock-entry script (``make clock-entry``), failing on the layout
       of release 1.1 with 10 of 18 checks (run X-1) and passing on the
       shielded layout, ``clk`` 1% coupled and +3.2 ps (X-2), and in
       ``make signoff`` for release 1.2 (M-5)

Clock entry and decoupling fill
-------------------------------

The change that shields the clock entry and puts the kit's decap cells into
the fill was reviewed in the same way, from the requirements, the
specification and the change alone, before its first layout run.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-19
     - ``ring_rst_n`` and ``rst_n`` assert asynchronously and were left
       unshielded beside toggling nets (``ring_dout``, ``mbist_en``), with
       a charge-sharing bound of about 68% of VDD, where a glitch resets a
       domain in the middle of a transfer.
     - medium
     - Both resets run between shields like the clocks, and the script
       holds them to the same coupling and noise limits.
     - the clock-entry script, ``rst_n`` 2% and ``ring_rst_n`` 1% coupled
       (X-2)
   * - DR-20
     - Above the shields' end the clocks ran on side by side towards the die
       centre, and the check measured only the nets' channel part.
     - medium
     - Each clock's port net ends at its buffer at the channel's mouth, and
       the script counts coupling over the whole net. Every tree net of both
       levels is held to limits of its own (Specification, Clock trees).
     - the clock-entry script on the whole port nets (X-2), and the
       clock-tree script (``make clock-trees``) on every clock net of both
       levels and flat (X-3; restated limits X-4, X-8), which releases 1.2
       and 1.3 do not meet: open after the tries of X-3, X-5, X-6, X-7 and
       X-9; the nets above the leaves need about a tenth of their coupling
       (Y-1), and side shields leave about half (X-9)
   * - DR-21
     - The shields add capacitance to the clock's common path, which the
       insertion-delay budget and the timing views must carry.
     - low
     - None needed: the insertion delay stays within its budget, and the
       views are written from the final layout.
     - the insertion-delay script, 1.874 to 2.595 ns against 5.1 ns (X-2,
       before the resets were shielded) and 1.987 to 2.618 ns on the
       layout of release 1.2 (M-5)
   * - DR-22
     - With supplies counted as ground, the noise bound is the coupled
       share times VDD, so its limit cannot fail on its own, and counting
       the coupling twice is no bound for an aggressor faster than the
       victim.
     - low
     - Stated in the specification. The timed delay limit is the
       independent one.
     - not covered beyond the stated limits
   * - DR-23
     - A shield is tied to VSS at its north end only, about 450 ohm along
       its length, so its own bounce is not measured.
     - low
     - None. The shields carry no DC current.
     - the floorplan's supply connectivity check (every VSS shape
       connected); the bounce is not covered
   * - DR-24
     - The arm's TopMetal1 strap at 1708.04 um stands over the shielded
       stretch, and its via stacks to the Metal1 rails could meet the
       shields on Metal4.
     - low
     - The shields end at the first VSS Metal5 stripe, 0.47 um below the
       first stack.
     - the router's check and sign-off DRC on the shielded layout

   * - DR-25
     - The tools treat decaps like fillers (both ``CORE SPACER``), so decaps
       placed after detailed routing could overlap or come within M1.b of
       Metal1 that the router laid where it saw an empty site.
     - high
     - Signals route on Metal2 and up, so the router's only Metal1 is via
       pads on cell pins. The fill replaces each decap that routed Metal1
       comes within 0.09 um of by fillers of its width. DRC and LVS read the
       filled layout.
     - DRC and LVS of both refilled levels (I-5: drc at both levels, lvs at
       the partition), and the whole sign-off of both filled levels in
       release 1.2 (W-10, M-5)
   * - DR-26
     - With decaps in every gap of four sites or more, an ECO on the filled
       database has no room for a buffer.
     - medium
     - The flow's ECO stage runs before the fill. An ECO on the final
       database must remove the fill first and fill again after.
     - the stage order of the flow; no ECO on a filled database was run
   * - DR-27
     - The kit's decap model has no ports, so a netlist that connects VDD and
       VSS to decaps does not elaborate in simulation, and a writer that
       drops spacers by class loses the decaps' devices.
     - medium
     - Decaps and fillers are named in each netlist writer. The netlist with
       supplies keeps the decaps for LVS and chip assembly, and simulation
       uses the netlists without supplies, which leave them out.
     - the hand-off netlists' decap counts (integration notes); sign-off's
       LVS on the layout
   * - DR-28
     - A droop estimate of one cycle's whole charge over the decap alone
       (0.72 V) is neither a bound nor an estimate.
     - low
     - The estimate takes the charge that the package and grid cannot
       deliver within a cycle, over the decap and the capacitance of the
       nets that do not switch, and is marked as an estimate.
     - not covered by a run: the integration notes give it as an estimate
   * - DR-29
     - Filler takes about 20% of the top's rows, not a third, so a figure
       scaled from the partition overstates the top's decap.
     - low
     - Counts and capacitance come from the filled database of each level.
     - the fill counts of X-2 (runs: Decap fill)
   * - DR-30
     - The platform's own track file puts Metal4 tracks every 0.42 um, which
       would leave most south pins and shields off track.
     - low
     - The flow lays Metal4 tracks every 0.48 um from x = 0, so the channel's
       west edge (1697.76 um) and every pin and shield are on track.
     - the floorplan's pin placement lines and the router's clean result on
       X-2

Spare cells and metal-only changes
----------------------------------

The spare plan and the metal-only procedure (Specification, Spare cells)
were reviewed from the requirements, the specification and the spare stage
alone, after the first floorplans with spares and before the revised plan
was laid out. The review rebuilt the partition's floorplan from the
specification's figures and ran the placing rule on it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-31
     - The partition's SRAM column gaps are soft blockages, which the
       detailed placer and the tree builder do not honour, and the rule never
       sampled them. A clock gate at (713, 278) um stands 196 um from every
       cluster.
     - medium
     - Every row is sampled, soft blockages included. The gaps of the middle
       and south rows, the passage between the bands, hold no cluster and
       keep clusters 30 um from their mouths, since clusters there or a hard
       blockage overflowed global routing. Their cells are held to 210 um.
     - the spare check on the final partition (SP-5: 18 cells in the
       passage, worst 197.9 um; every other cell within 143.2 um); SP-3 and
       SP-4 for the rejected fixes
   * - DR-32
     - At the top the rows beside the partitions and the ends of every row
       were never sampled, and cells at x 1948 to 1973 um lay 150 to 171 um
       from a cluster while the stage printed 143.5 um.
     - medium
     - Every row is sampled every 20 um and at its ends. Clusters keep 40 um
       from the partitions' pin edges.
     - the spare check on the final top (SP-5: worst 140.3 um)
   * - DR-33
     - Gap filling accepted a place up to 300 um away without checking that
       it reached the point, added clusters that did not help, then stopped.
     - low
     - A filling cluster must lie within 150 um of its point, or the stage
       stops and names the point. Rows shorter than a cluster are not
       sampled.
     - the floorplan stage of SP-5 (it stopped once on a 5.7 um row at the
       top's east end before slivers were left out)
   * - DR-34
     - Plain spare flops leave a used one outside every chain, so the block
       is no longer full scan after a fix.
     - medium
     - The spare flops are the design's scan flops, with their scan pins
       tied. A fix can splice a used one into the nearest chain by metal.
     - the spare check's content and scan items on both final layouts
   * - DR-35
     - Reset nets are built to the fanout limit of 8, so joining a spare
       flop's reset to a full one breaks the limit, and metal cannot buffer
       it.
     - medium
     - A spare flop's reset joins a net with fewer than eight loads, or the
       cluster's tie-high cell.
     - the ECO rehearsals' sign-off (electrical) (runs: ECO rehearsal)
   * - DR-36
     - A 150 um clock wire to a spare flop adds about 28 fF to a leaf and
       delays its other flops by 36 to 130 ps, which hold repair leaves no
       room for.
     - medium
     - The flop joins a leaf whose driver is within about 20 um, and the
       change is timed at both corners before it is accepted.
     - the ECO rehearsals' sign-off (slack, clocks) (runs: ECO rehearsal)
   * - DR-37
     - The plan said a larger fix draws on two or three clusters, but much
       of the partition is within 150 um of one cluster only, and a new
       pipeline stage of a bus or a 10-bit select fits nowhere.
     - medium
     - The specification states what one cluster takes (a four-bit
       compare, an enable term and a register, a one-bit select) and that
       a bus stage is no metal-only change.
     - the specification; not covered by a run
   * - DR-38
     - New Metal1 beside a decap breaks M1.b, and a metal-only change cannot
       swap the decap for fillers.
     - low
     - The change's wires keep off Metal1 near decaps.
     - sign-off DRC of the ECO rehearsals (runs: ECO rehearsal)
   * - DR-39
     - The top's row of the plan's table held no figures.
     - low
     - Filled from the floorplan of SP-5.
     - the spare check's counts (SP-5)
   * - DR-40
     - A cluster held only tie-low cells, so a register without a reset had
       no 1 for its reset pin, and the rules did not say which clock or
       reset a fix in the ring's domain takes.
     - low
     - One tie-high cell per cluster. The clock and reset of a used flop
       are those of the changed RTL's register.
     - the spare check's content item; the ECO rehearsals
   * - DR-41
     - The requirements ask that every cell serves the function, and the
       spares serve none until a fix uses them.
     - low
     - The specification gives the reason for them.
     - not covered by a run

Found sound on recomputation: 43 inputs on six tie cells of at most eight
loads, the lattice's covering radius of 130 um at 240 by 180 um, the
partition's utilization inside 63% +- 2 with the spares, their leakage of
under a microwatt per partition, the capture-flop rows beside the SRAM
halos, the tie repair leaving the spare ties alone, the tied spare flops
reported as unclocked registers rather than unconstrained endpoints, and a
known level on every spare output from power-up.

Clock-tree limits
-----------------

The clock-tree limits (Specification, Clock trees) were reviewed from the
requirements and the specification alone, after the first measurement of
both levels (X-3) had failed them. After release 1.3 the limits were
restated along these rows and the script rewritten to them (runs: Clock
entry, X-4). The layouts of release 1.3 miss the restated limits too, and
the item stays pending with its figures (signoff/pending, ``clock_trees``).

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-42
     - Counting the coupling twice only adds delay, while an aggressor that
       switches with the edge, or a sibling leaf of the same clock, speeds a
       net up. Launch at -25 ps and capture at +25 ps move a path by 50 ps
       inside the limit, and the slack check adds the same increase to
       launch and capture, so on a hold path the two cancel. A factor of 2
       is no bound against a fast aggressor either.
     - high
     - Each tree arc is timed with its coupling counted none and twice and
       takes early and late derates from the ratio, so that setup and hold
       see launch and capture moved apart, with the common path removed by
       the timer. The slack limit bounds the skew change on every path.
     - the clock-tree script (X-4); unmet, pending
   * - DR-43
     - The 25 ps arrival limit cannot be met without shielding: a seven-flop
       leaf at a 50% share gains 26 ps alone, and the run to the SRAMs
       about 45 ps. The 50% share and noise limits then never bind.
     - high
     - The absolute arrival and share limits are gone. The restated slack
       limit still needs the trees out of the logic's wiring (shielded or
       widely spaced trunk and branch tracks), which is not yet laid out.
     - X-3, X-4 and the tries in the partition (X-3, X-5); open
   * - DR-44
     - The share and noise limits count signal nets only: a gated leaf
       beside an active sibling or ``ring_clk`` beside a gated ``clk`` leaf
       can glitch and pass.
     - medium
     - Every neighbour counts in the glitch bound and in the early and late
       timing, clock nets and gated branches included.
     - the clock-tree script (X-4)
   * - DR-45
     - Half of VDD is the Liberty's delay threshold, not a noise margin; a
       0.63 V bound passes while the unity-gain point is near 0.58 V, and
       the SRAM clock input has no noise threshold.
     - medium
     - 35% of VDD on a driven-victim glitch bound, below the clock loads'
       measured unity-gain points, with the SRAM clock pins held alike.
     - the clock-tree script (X-4); the margin run (runs: Clock input
       margin)
   * - DR-46
     - Each level is checked alone, so a boundary hop sees only one level's
       change, and the partition's clock port is driven ideally.
     - medium
     - The check runs flat as well, with both levels' early and late arcs.
     - the flat clock-tree timing (X-4); unmet, pending
   * - DR-47
     - The added coupling goes on top of the flow's extraction, which keeps
       coupling only below 0.42 um, so coupling between 0.42 and 2.5 um is
       counted once, not twice.
     - medium
     - Copies at factors 0, 1 and 2 are made from one extraction, the
       flow's capacitance split node by node as the kit's rules split it.
       The kit's rules alone give 1.1 to 3.9 times the capacitance (runs:
       Wire capacitance against the kit's process stack), so they are not
       timed on directly.
     - the clock-tree script (X-4)
   * - DR-48
     - The slack check covers func only, not shift or mbist.
     - medium
     - The slack limit holds in func, shift and mbist, at both corners.
     - the clock-tree script (X-4)
   * - DR-49
     - The spare check fails any metal-only change that joins a spare flop's
       clock to a leaf.
     - medium
     - None needed: the spare check judges the release's layout, and a
       change's used spares are judged by the ECO stage's own rules and
       sign-off of the changed layout.
     - the ECO rehearsals (runs: ECO rehearsal)
   * - DR-50
     - A spare flop joined to a gated leaf updates only when that gate opens.
     - low
     - The ECO stage takes the nearest leaf of the port's ungated tree.
     - the ECO rehearsals (runs: ECO rehearsal)
   * - DR-51
     - A metal-only change's new clock wire is never measured against the
       tree limits.
     - low
     - Open: run the clock-tree script on every changed layout.
     - not covered
   * - DR-52
     - An absolute arrival limit counts change that every sink shares, yet
       a shift of the port registers against the chip's tree is not in the
       port budgets or the hand-off notes.
     - low
     - The arrival limit is gone and the skew change per path is inside the
       slack limit (DR-42). Open: the port shift stated as an allowance.
     - the clock-tree script (X-4) for the skew; the port shift not covered

Found sound on recomputation: the split of the 25 ps, the entry's 10 ps, the
SRAM read path with the change, the port and insertion budgets, the
charge-sharing bound as an upper bound, the corners, the SRAM branch's setup
with the change, and the spare join distance of 20 um.

Restated clock-tree limits
--------------------------

The restated limits and their script were reviewed from the requirements,
the specification and the script alone, with the figures of their first run
on release 1.3 (runs: Clock entry, X-4).

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-53
     - Factors 0 and 2 bound a neighbour only when it switches no faster
       than the net. A fifth of the partition's clock-net coupling goes to
       faster neighbours, such as sibling branches, which can push the
       factor to -1 or 3; the top's 22 ps of early and late hold slack
       could hide that.
     - high
     - A neighbour faster than the net counts between minus once and three
       times its coupling.
     - the clock-tree script (X-4)
   * - DR-54
     - Reconvergence removal took 0.140 ns of crosstalk off the partition's
       worst setup path, although launch and capture are different edges
       whose neighbours switch independently.
     - high
     - Setup keeps the crosstalk on the shared clock path; hold keeps the
       whole reconvergence credit. First setup took no credit at all, which
       also gave up the constraints' own 5% there and held the top at
       -0.046 ns with every tree net free of coupling (Y-1); since X-8 each
       path gets that 5% back at the pin where its clock paths part,
       tested against the timer's own removal before the tree derates.
     - the clock-tree script and its flat timing (X-4, X-8), self-test case
       credit
   * - DR-55
     - Derates move arc delays but not the slew at a register's clock pin,
       which changes clock-to-output and the library's hold time by about
       3 ps a side on a hold path.
     - low
     - Stated in the specification and left to the constraints'
       uncertainty.
     - not covered
   * - DR-56
     - The specification said the SRAM's clock input has no model below its
       pins, but the kit's netlist of the macro shows it entering a mux in
       the control block, which starts a self-timed access.
     - medium
     - The statement is gone, and the mux input's unity-gain point is
       measured with the cells'.
     - the margin run (runs: Clock input margin)
   * - DR-57
     - The Liberty measures transitions from 20% to 80%, so the holding
       resistance was 1.59 times too low when taken as the transition over
       2.2 times the load.
     - low
     - The transition over ln 4 times the load. The neighbour's transition
       still stands in for its longer ramp, which errs high.
     - the clock-tree script (X-4)
   * - DR-58
     - The slack limit leaves the shift of the top's port registers against
       the chip's tree (up to about +0.37 ns at the slow corner) with no
       allowance at the ports.
     - low
     - The integration notes state the shift as an allowance.
     - integration notes, Clocks

Found sound: the neighbours taken as never switching (every one is a tie
net), the glitch bound's other inputs and units, the extraction basis and
the once-counted copies (equal to the flow's extraction at every mode and
corner), the derates replacing the common ones, the coverage of modes,
corners and neighbours, and that missing inputs fail the check.
