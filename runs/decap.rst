Decap fill
==========

The final stages fill the rows with sg13g2_fill_8 to sg13g2_fill_1 alone, so
the blocks hold no decoupling beyond their own cells. I-5 refilled both
signed-off final layouts with the kit's decap cells and ran sign-off's
layout and deck checks on them. The layouts came from the final DEFs with
the fillers removed, and the same fill was also placed on the stages' own
input (5_2_eco.odb) in the router's session: both give the same cells in
the same places.

Fill
----

The filler placer takes the widest cell that fits a gap, and the first
listed between cells of one width. Given fill_8 and fill_4 as well, decaps
only get the gaps that fill_8 leaves (5,418 decaps in the partition instead
of 16,156). Placing decaps first and fillers after does not work either,
because decaps alone cannot close every gap (DPL-0002 on a gap of 13 sites).
The fill is therefore one call with sg13g2_decap_8, sg13g2_decap_4,
sg13g2_fill_2 and sg13g2_fill_1.

.. list-table::
   :header-rows: 1

   * - level
     - decap_8
     - decap_4
     - fill_2
     - fill_1
     - decap share of the fill area
   * - xpic_beam
     - 11,325
     - 4,831
     - 6,071
     - 6,975
     - 83.8%
   * - xpic_top (own rows)
     - 7,204
     - 3,014
     - 4,202
     - 5,557
     - 81.7%

Metal1 spacing
--------------

Neither level shows an M1.b marker with decaps. The decaps' Metal1 lies at
least 0.13 um inside their outline, and no cell of the kit draws Metal1
closer than 0.105 um to its own edge (sg13g2_and2_1), so abutment alone
leaves 0.235 um. The only way to break the 0.18 um rule is routed Metal1
near a filler site, which the router placed while it saw no metal there.
Our router keeps every Via1 pad at least 0.13 um inside the cell it lands in
(sg13g2_xor2_1 output pins), 0.26 um from any decap's metal, on both levels.

The stock flow on the platform's gcd design does break it. Its one M1.b
marker is a Via1_XY on pin A of an sg13g2_and2_1 whose pad reaches to
0.035 um of the cell's left edge, beside an sg13g2_decap_4 whose VSS strap
ends 0.13 um inside its right edge, so 0.165 um apart::

   M1.b  edge-pair: (102.755,64.695;102.755,64.905)|(102.59,64.977;102.59,64.623)
   sg13g2_decap_4 at (100.80, 64.26) N, sg13g2_and2_1 _165_/_098_ at (102.72, 64.26) N

The fill now replaces each decap that routed Metal1 comes within 0.09 um of
(0.22 um beside wide metal less the 0.13 um inset) by fillers of the same
width (flow/common/fill.tcl). On gcd it replaced that decap_4 and one
decap_8, and the Metal1 rules then passed. On both of our levels it replaces
none.

Checks
------

Sign-off ran with ``--only placement,grid,routing,drc,lvs`` on each refilled
layout, the top with the refilled partition's GDS.

.. list-table::
   :header-rows: 1

   * - check
     - xpic_beam
     - xpic_top
   * - placement, grid
     - pass
     - pass
   * - routing (router's checker on the LEF)
     - pass, 0 violations
     - pass, 0 violations
   * - drc
     - pass, 862 rules, 780 s
     - pass, 590 rules, partitions checked inside, 2,461 s
   * - lvs
     - pass, 63,514 instances compared
     - 11 of 12 items pass, 59,129 instances compared

The top's remaining LVS item (``inside/xpic_beam``) wants a whole sign-off
run of the partition on the same GDS, which a run with ``--only`` does not
record. The partition's abstract is the same with decaps. Density was not
checked, as in sign-off.

Capacitance and leakage
-----------------------

Each decap is a thin-oxide NMOS and PMOS with gate to one rail and source,
drain and bulk to the other (decap_4 0.42 and 1.0 um by 1 um, decap_8 twice
that). At 1.2 V and typical models, the simulator's small-signal capacitance
is 17.9 fF for decap_4 and 35.5 fF for decap_8, about 75% of the oxide
capacitance of their gate area (24.0 and 48.0 fF).

.. list-table::
   :header-rows: 1

   * - level
     - decap capacitance
     - leakage typ
     - leakage fast
     - level's own leakage (typ)
   * - xpic_beam
     - 488 pF
     - 10.9 uW
     - 40.4 uW
     - 7.9 uW
   * - xpic_top (own rows)
     - 310 pF
     - 6.9 uW
     - 25.6 uW
     - 8.5 uW
   * - chip
     - 2.26 nF
     - 50.4 uW
     - 187 uW
     -

The decaps more than double each level's leakage, which stays below 0.04%
of the chip's 596.7 mW.

Supply droop estimate
---------------------

One cycle at 596.7 mW, 1.2 V and 160 MHz draws 3.11 nC (0.71 nC in each
partition, 0.26 nC in the top's own cells). The cells' own decoupling is
taken as the capacitance of the nets that do not switch in a cycle: wire
capacitance from the typical SPEF plus input pin capacitance from Liberty
(591 pF in the partition and 778 pF at the top), less the share that
switches in a cycle (0.22 and 0.08, from the switching power over C V^2 f),
so 459 pF and 720 pF, 2.56 nF on the chip. SRAM arrays, n-wells and the grid itself are left out, so the figures
below are pessimistic.

The droop is dV = share x Q / C, where share is the part of a cycle's charge
that the package and grid cannot deliver within the cycle.

.. list-table::
   :header-rows: 1

   * - share
     - partition, without / with decaps
     - chip, without / with decaps
   * - 5%
     - 78 / 38 mV
     - 61 / 32 mV
   * - 10%
     - 155 / 75 mV
     - 122 / 64 mV
   * - 67% (current in the first third of the cycle, average from outside)
     - 1,035 / 501 mV
     - 810 / 430 mV

This is an estimate, not a simulation. The decaps halve the droop in the
partition and cut it by 47% on the chip, whatever the share. With them the
droop stays under 5% of the supply (60 mV) as long as the package and grid
deliver all but 8% of a partition's charge within each cycle (9% on the
chip), against 4% and 5% without them.

In the flow
-----------

The final stage of each level now fills this way (X-2, on the shielded
clock entry). The partition's layout up to the fill is that of release 1.1,
so its fill is the same as in I-5. The top's rows differ with the new clock
entry.

.. list-table::
   :header-rows: 1

   * - level
     - decap_8
     - decap_4
     - fill_2
     - fill_1
     - decap capacitance
   * - xpic_beam
     - 11,325
     - 4,831
     - 6,071
     - 6,975
     - 488 pF
   * - xpic_top (own rows)
     - 7,570
     - 2,547
     - 3,823
     - 4,849
     - 314 pF

The chip then holds 2.27 nF of decap. ``clear_decaps_at_metal1`` replaced no
decap at either level. Sign-off's checks run alone on the filled partition
(``--only placement,grid,routing,drc,lvs,power,ir``) all pass, with its
power at 136.79 mW (136.78 mW in release 1.1) and its leakage at 18.8 uW
(7.9 uW), and the drop at 0.525% of its 0.72% share. Its whole sign-off on
the filled layout then gave SIGNOFF PASS, 31 checks (X-2).

Netlists
--------

Sign-off's LVS compares the GDS with the database, so the decaps in the
final DEF are all it needs. The netlist with supplies (``make handoff``)
removes only the fillers and keeps each decap with its VDD and VSS. The
logic netlists (final stage and equivalence) leave decaps out, as they leave
out the fillers.
