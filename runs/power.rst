Power grid and IR drop
======================

I-1 ran sign-off's power and IR on the partition (134.78 mW, typical
corner) and on the top, then the project's current-density and two-level
drop scripts.

.. list-table::
   :header-rows: 1

   * - sources
     - VDD
     - VSS
   * - every TopMetal1 pin strap (first configuration)
     - 0.371%
     - 0.380%
   * - contract straps fed in R0
     - 0.505%
     - 0.529%
   * - contract straps fed in MY
     - 0.778%
     - 0.493%

The first configuration fed the partition on every TopMetal1 strap, which the
top cannot do; the runs now take the straps that the top feeds in each
placement. With the MY feeds VDD misses the 0.64% share. The worst spot,
9.1 mV at (1441 to 1452, 510 to 518) in both placements, is a Metal1 rail
whose nearest feed strap lies 84 um inside the logic column's west edge and
70 um inside the core's east edge, so the rail's end hangs on one side only.

A feed strap just inside each of those edges (two more 2 um TopMetal1
feeds) brought the MY drop to 0.572% and R0 to 0.560%, in a scratch build
of its own that routed clean in 304 s. On the committed netlist the same
change passed the global-route gate but left detailed routing at 218
violations after 12 minutes, against a clean route in about 3 minutes
without it, so it was not taken. The miss stays open; the partition's whole
sign-off run (W-1) used the R0 feeds and read 0.534%.

Two levels at 1.25 times peak: 1.981% against 2% (u_beam3, VDD), the sum of
the top's strap drop to the partition edge and the partition's own drop.
Current density at 1.25 times peak: worst 62.6% of the DC limit, on a Metal1
rail. The top's sign-off IR joins each partition through one node and draws
its current near the feed points, so the two-level script, not that figure,
judges the landings.

I-2: the final layouts
----------------------

I-2 ran ``make power`` on the layouts of commit 3a486d4: the partition's
power and IR with the straps that the top feeds in the R0 and in the MY
placement, the top's power and IR with its ten feed points per rail, then
the current-density and two-level scripts. The partition now carries one
more TopMetal1 feed per rail just inside the logic column's west edge, the
fix that the first attempt had found (0.72% VDD with the MY feeds before
it, 0.59% after, on the same netlist).

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
     - limit
   * - partition, R0 feeds
     - 0.544%
     - 0.591%
     - 0.64%
   * - partition, MY feeds
     - 0.592%
     - 0.576%
     - 0.64%
   * - top, ten feed points per rail
     - 0.400%
     - 0.641%
     - 0.96%
   * - both levels at 1.25 times the workload (worst partition)
     -
     - 1.754% (u_beam1)
     - 2%

Power at the workload is 136.0 mW a partition and 593.9 mW for the top with
its four partitions. Current density at 1.25 times the workload is at most
61.0% of the LEF's DC limit in the partition and 64.0% at the top, both on
Metal1 rails.

::

   VSS  u_beam1   FS     r0         1.92     9.60  1404.54    7.10  1.391   1.739  _26059_
   FIGURE flat_ir_drop_pct 1.754
   PASS flat drop: worst 1.754% at 1.25 times the workload (budget 2%)

I-3: the frozen outline
-----------------------

I-3 ran the same steps on the layouts of the outline fixed at RTL freeze: the
partition of O-6 and the top of T-O6 (commit 5f90bdb), with the top's ten
feed points per rail at the contract positions for the 3470.88 um die. The
limits are now 0.72% for the partition and 0.88% for the top at peak power.
The partitions' SRAMs enter by their Liberty power, and the SRAM has a
typical view only, so the figures are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - limit
   * - partition, R0 feeds
     - 0.418%
     - 0.528%
     - 0.72%
   * - partition, MY feeds
     - 0.514%
     - 0.458%
     - 0.72%
   * - top, ten feed points per rail
     - 0.369%
     - 0.562%
     - 0.88%
   * - both levels at 1.25 times the workload (worst partition)
     - 1.579% (u_beam2)
     - 1.579% (u_beam0)
     - 2%

Power at the workload is 136.8 mW a partition and 597.1 mW for the top with
its four partitions. Current density at 1.25 times the workload is at most
51.4% of the LEF's DC limit in the partition and 58.7% at the top, both on
Metal1 rails; the worst via is TopVia1 in the partition (51.1%, two of 22
cuts at a feed strap) and TopVia2 at the top's feed points (15.9%).

::

   VDD  u_beam2   FN     my         1.87     8.98  2342.84    6.17  1.263   1.579  rebuffer6380
   VSS  u_beam0   N      r0         1.92     8.82  1301.58    6.33  1.263   1.579  hold14344
   FIGURE flat_ir_drop_pct 1.579
   PASS flat drop: worst 1.579% at 1.25 times the workload (budget 2%)
   PASS current density: worst 51.4% of the LEF limit      (partition, R0 run)
   PASS current density: worst 58.7% of the LEF limit      (top)

Drop maps of I-3 (since redrawn for I-4 and I-6), drawn by flow/handoff/drop_map.py from each run's
voltage files (worst cell in each 10 um bin, dark blue at no drop to red at
the level's share, white above it): xpic_beam_drop_vdd.png and
xpic_beam_drop_vss.png (partition fed as placed R0, share 0.72%),
xpic_top_drop_vdd.png and xpic_top_drop_vss.png (top, share 0.88%; the
partitions are abstracts there and show no cells).

I-4: both levels on the 7 mm2 outline
-------------------------------------

The power step of M-2 (commit 4f028cd, clean checkout). The partition's
layout is that of I-3, and its runs give the same figures. The top now has
a TopMetal1 strap every 38.6 um in the arm and a TopMetal2 branch of each
rail across it (Specification, Power grid).

.. list-table::
   :header-rows: 1

   * - figure
     - I-3 (99-row top)
     - I-4 (88-row top)
     - limit
   * - partition, R0 feeds / MY feeds
     - 0.528% / 0.514%
     - 0.528% / 0.514%
     - 0.72%
   * - top, VDD / VSS
     - 0.369% / 0.562%
     - 0.238% / 0.417%
     - 0.88%
   * - both levels at 1.25 times (worst partition copy)
     - 1.579%
     - 1.643% (VSS, ``u_beam0``)
     - 2%
   * - current density, partition / top
     - 51.4% / 58.7%
     - 51.4% / 44.5%
     - 70%

::

   VSS  u_beam0   N      r0         1.86     9.44   589.64    6.33  1.314   1.643  hold14344
   PASS flat drop: worst 1.643% at 1.25 times the workload (budget 2%)
   VSS  Metal1     wire   44.5% of 1 mA/um at (267.61, 865.62)-(267.87, 865.62), 0.196 mA on 0.44 um
   VSS  TopMetal1  wire   30.3% of 15 mA/um at (589.64, 2037.21)-(589.64, 2043.09), 45.5 mA on 10 um
   VSS  TopVia2    via    15.7% of 10 mA per cut at (589.64, 1.285), 15.7 mA over 10 of 2185 cuts

The two-level drop rose by 0.064 points. Its worst point is now the top's
VSS strap at 589.64 um over ``u_beam0``, 9.44 mV at the partition's landing,
against 8.82 mV at the strap at 1301.58 um in I-3; the cause was not traced
further. The top's own worst drop fell with the branches. Power
is 596.7 mW. The top's drop maps (xpic_top_drop_vdd.png and
xpic_top_drop_vss.png) were those of I-4, and the partition's those of
I-3, whose layout it is; all are now those of I-6.


I-6: both levels for release 1.2
--------------------------------

The power step of M-5 (commit 9f0401b, clean checkout): the shielded clock
entry and the decap fill. The partition's grid, placement and routing are
those of I-4; the top's layout was built again from its new floorplan.

.. list-table::
   :header-rows: 1

   * - figure
     - I-4 (release 1.1)
     - I-6 (release 1.2)
     - limit
   * - partition, R0 feeds / MY feeds
     - 0.528% / 0.514%
     - 0.525% / 0.639%
     - 0.72%
   * - top, VDD / VSS
     - 0.238% / 0.417%
     - 0.256% / 0.433%
     - 0.88%
   * - both levels at 1.25 times (worst partition copy)
     - 1.643% (VSS, ``u_beam0``)
     - 1.766% (VDD, ``u_beam2``, placed MY)
     - 2%
   * - current density, partition / top
     - 51.4% / 44.5%
     - 51.8% / 46.4%
     - 70%

::

   net  partition orient sources file mV strap mV     at x  own mV  sum % x1.25 %  worst cell of the partition's own run
   VDD  u_beam2   FN     my         1.80     9.29  2305.40    7.66  1.413   1.766  FILLER_93_3494
   VSS  u_beam0   N      r0         1.86     9.47   589.64    6.30  1.314   1.643  hold14344
   PASS flat drop: worst 1.766% at 1.25 times the workload (budget 2%)
   VDD  TopVia1    via    51.8% of 1.4 mA per cut at (933.703, 183.12), 1.45 mA over 2 of 22 cuts
   VSS  Metal1     wire   46.4% of 1 mA/um at (589.33, 1099.98)-(589.59, 1099.98), 0.204 mA on 0.44 um

The two-level drop's worst point moved to the partitions placed MY, whose
own drop rose from 6.17 mV to 7.66 mV. Both IR runs of the partition give
each of its 34,312 powered cells the same power as in I-4, and the grid
has the same vias on every layer; the decap cells carry no power, but their
supply pins add nodes to the solver's Metal1 rails (240,206 Metal1 segments
on VDD in place of 155,566). The cells at the worst point (row 93, at
x = 1684 um near the east edge) read 2.0 mV lower than in I-4, and the
mean over the partition moved by less than 0.1 mV. The worst cell named is
a decap, which sits on the rail at that point beside logic cells with the
same voltage. I-7 proved this cause: the same layout without the decaps in
the solver's input drops 0.514%. Power is 597.4 mW.

Drop maps of I-6, drawn by flow/handoff/drop_map.py from the runs of M-5:
xpic_beam_drop_vdd.png and xpic_beam_drop_vss.png (partition fed as placed
R0), xpic_beam_my_drop_vdd.png (fed as placed MY, the worst), and
xpic_top_drop_vdd.png and xpic_top_drop_vss.png (top).

I-7: the MY drop without the decaps
-----------------------------------

I-6 read the rise of the partition's MY drop from the runs' inputs. I-7
tests that reading on one layout: the partition of release 1.2 (commit
9f0401b, ``6_final.def`` of the M-5 build, SHA-256 be469508...bde) against
a copy of it without the decaps. tests/cases/strip_decaps.py writes the copy.
It leaves out the 16,156 decap instances (11,325 ``sg13g2_decap_8`` and
4,831 ``sg13g2_decap_4``) and sets the COMPONENTS count to 47,358. The fill
cells, the grid, the routing and the nets are unchanged. The partition's
sign-off configuration now takes its DEF from the variable ``layout``, so
both runs read one configuration and the same MY sources (scratch irdecap,
which links the M-5 build):

::

   python3 tests/cases/strip_decaps.py build/xpic_beam/6_final.def build/xpic_beam/6_final_nodecap.def
   signoff run signoff/xpic_beam.toml --only power,ir -D placement=my \
     -D layout=build/xpic_beam/6_final_nodecap.def -j 4 --out /var/cache/xpic/irdecap/out_my
   signoff run signoff/xpic_beam.toml --only power,ir -D placement=my -j 4 \
     --out /var/cache/xpic/irdecap/out_my_release

The run on the release DEF repeats I-6 to the digit. Both IR runs give the
same 34,312 cells the same power (136.78 mW in all), and neither gives a
decap any.

.. list-table::
   :header-rows: 1

   * - figure, fed as placed MY
     - with decaps (release 1.2)
     - without decaps
     - I-4 (release 1.1)
   * - VDD drop
     - 0.639% (7.66 mV)
     - 0.514% (6.17 mV)
     - 0.514%
   * - VSS drop
     - 0.459% (5.51 mV)
     - 0.458% (5.50 mV)
     - 0.458%
   * - worst VDD cell
     - ``_41960_`` at (1680.86, 359.27), row 93
     - ``rebuffer6380`` at (1684.39, 744.94)
     - ``rebuffer6380``
   * - solver's resistors, VDD / VSS
     - 257,802 / 277,469
     - 172,482 / 170,103
     -
   * - of them Metal1 segments, VDD / VSS
     - 240,206 / 259,371
     - 154,886 / 152,005
     - 155,566 on VDD
   * - current density at 1.25 times, worst
     - 49.8% (Metal1)
     - 60.3% (Metal1)
     -

::

   with:     drop/VDD 0.63867 % (at most 0.72), 7.66 mV at _41960_ (1680.86, 359.265)
   without:  drop/VDD 0.51442 % (at most 0.72), 6.17 mV at rebuffer6380 (1684.39, 744.937)
   with:     drop/VSS 0.45875 % (at most 0.72), 5.51 mV at clkbuf_0__00396_ (947.957, 469.022)
   without:  drop/VSS 0.45792 % (at most 0.72), 5.5 mV at clkbuf_0__00396_ (947.957, 469.022)
   with:     note: VDD links only inside cell pins, not judged: Metal1 50909
   without:  note: VDD links only inside cell pins, not judged: Metal1 12539

The reading of I-6 is proven. With the decaps left out of the solver's
input, the same layout drops 0.514% on VDD at ``rebuffer6380``, the figure
and the worst cell of release 1.1, so the whole rise of 0.125 points comes from the decaps
in the solver's model. Over the 47,358 cells of both runs, VDD moves by
0.07 mV on average. The largest move is 1.96 mV, in row 93 between
x = 1661 and 1684 um (``_41960_`` reads 5.71 mV without the decaps). VSS
moves by at most 0.5 mV and its worst cell by 0.01 mV. The decaps draw only
leakage (10.9 uW in the partition, left out of the IR runs), and their pins
only add metal to the rails, so the grid is no weaker with them. The higher
figure comes from the way the solver models rails that run through the
decaps' pins. The note of checks/current_density.py above counts 50,909 VDD
Metal1 links inside cell pins with the decaps and 12,539 without. We did not
trace this further inside the solver. The figure with the decaps, 0.639% of
0.72%, stays the one that is signed off.

The same note means that the current-density script judges fewer Metal1
links once the decaps are in. On the MY run it reads 60.3% without the
decaps against 49.8% with them, both under 70%. The R0 run, whose figure
``make power`` judges (51.8% in I-6), was not repeated without the decaps,
so its figure without them is not checked.

I-8: the peak workload at full scale
------------------------------------

The specification's peak workload is all four beams at full scale. The
workload runs had driven less: the top's bench QPSK at +-64 with a few LSBs
of noise, the partition's bench a constant-modulus circle of radius 92. Both
now drive QPSK at +127 or -127 on I and Q of both polarizations, mixed by the
leakage and saturated at the 8-bit limits, and each run checks that every
input of every beam reaches both limits (commit 70bdca2). The power step of
M-7 (commit cc8f1ed; the partition's layout is release 1.3's, the top's is
new) gives:

.. list-table::
   :header-rows: 1

   * - figure
     - M-6, earlier workload
     - M-7, full scale
   * - power, block / partition
     - 597.4 / 136.8 mW
     - 574.4 / 131.0 mW
   * - partition drop fed as placed R0, VDD / VSS
     - 0.455% (worse rail)
     - 0.410% / 0.431%
   * - partition drop fed as placed MY, VDD / VSS
     - 0.678% (worse rail)
     - 0.661% / 0.349%
   * - top drop, VDD / VSS
     - 0.408% (worse rail)
     - 0.248% / 0.409%
   * - flat drop at 1.25 times
     - 1.817%
     - 1.776%
   * - current density at 1.25 times, partition / top
     - 51.8% / 57.0%
     - 50.0% / 44.8%

::

   drop/VDD 0.661 % (at most 0.72), 7.93 mV at _38862_ (1681.92, 828.313)
   drop/VSS 0.409 % (at most 0.88), 4.91 mV at _33001_ (78.685, 1130.47)
   PASS current density: worst 50.0% of the LEF limit
   PASS current density: worst 44.8% of the LEF limit
   PASS flat drop: worst 1.776% at 1.25 times the workload (budget 2%)

Full scale draws 4% less than the earlier workloads. We read the cause from
the stimulus, not from a run that proves it: at +-127 about half of the
inputs sit at a limit once the leakage is added, so their bits toggle less
than those of the earlier, smaller samples with noise or random phases. The
earlier, higher activity passed every limit on the same partition layout
(M-6), so the partition's figures hold for both. The top's layout is new,
and the earlier activity was not run on it. The top's current density fell
most, from 57.0% on a Metal1 rail in the arm's lowest rows to 44.8% on a
VSS Metal1 rail at (503.45, 1175.58) um of the new layout. The limits' 1.25
times factor is well above the 4% between the two workloads.
