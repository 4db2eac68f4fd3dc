Outline at RTL freeze
=====================

The outline was fixed at RTL freeze at 63% standard-cell utilization
(Specification, Area). These runs took both levels onto it with the frozen
RTL (66c557b) and judged them at placement and global route. The flow changes
they used are kept apart from the main line as commit bcd5fc4, because the
partition does not yet pass global routing. They are described with each run.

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
