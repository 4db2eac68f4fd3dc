Metal-only ECO rehearsal
========================

We made one functional change at each level on the release candidate's
layout with spare cells and metal alone. The partition's change adds a
register, the top's is three gates in its own logic. Each went through the
ECO stage and then sign-off, which compared the result with its start and
with the patched RTL. The layouts are those of the candidate build (the
partition's ``6_final.odb`` of 13:32 and the top's of 13:40, md5
``8e37d903...`` and ``bded5433...``), copied into our build folder unchanged.
Their floorplans carry the scan-flop spare clusters of three rows (29
clusters in the partition, 23 in the top, 24 cells each).

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - run
     - level
     - what
   * - E-2
     - xpic_beam
     - ``make xpic_beam-eco-metal``, then sign-off with ``--only`` per group
       and the release RTL
   * - E-3
     - xpic_top
     - ``make xpic_top-eco-metal``, then the same sign-off runs
   * - E-4
     - xpic_beam
     - ``make eco-metal-selftest``, seven damaged change lists
   * - E-5
     - xpic_top
     - E-3's change again on the top's layout of release 1.3, with
       ``frozen``, ``equiv``, ``rtl`` and ``slack``
   * - W-11
     - xpic_beam
     - whole sign-off of the rehearsal (``signoff/xpic_beam_eco.toml``)
   * - W-12
     - xpic_top
     - whole sign-off of the rehearsal (``signoff/xpic_top_eco.toml``)
   * - W-13
     - xpic_top
     - whole sign-off of E-5, on release 1.3's top

The changes
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - level
     - change
     - spares
   * - xpic_beam
     - The hazard counter takes its event one cycle late, from a new
       register ``u_ctl.hazard_late`` that a count clear holds low.
     - cluster ``spare_c24`` (centre 1584.96, 92.61 um): ``sdfrbpq_0`` as
       the register, ``mux2_0`` for its next state
   * - xpic_top
     - ``MBIST_RESULT`` bit 27 reads high when any of the three isolation
       SRAMs failed the March (the OR of bits 26 to 24).
     - cluster ``spare_c13`` (centre 1707.84, 943.11 um): ``o21ai_0``,
       ``nand2_0`` and ``nand2_1``

Neither change is seen by its level's testbench, and both benches pass on
the patched RTL (every run of ``make LEVEL-bench`` on a patched copy). The
partition's bench allows the status counters to lag the model and compares
them only when the stream is quiet. The top's bench compares
``MBIST_RESULT`` on bits 26 to 0, 30 and 31 only, and bit 27 is outside the
register's field mask.

Mapping
-------

The partition's register takes ``count_clear ? 0 : hazard_seen`` from the
mux (its ``A1`` stays on the tie net), and its output replaces
``hazard_seen`` at the five gates of the counter's increment and clock-gate
enable. On this build, repair had put an inverter pair between
``hazard_seen`` and three of those gates. The list cuts the pair's first
inverter (``_24241_``), so the third gate (``_25619_``) follows through the
pair, and the other two are cut off the pair's output. The equivalence check
proves the result.

The top's gates make ``~(~((flags[24] | flags[25]) & sel) & ~(flags[26] &
sel))``, where ``sel`` is the read select of ``MBIST_RESULT``. The select is
taken from the AND gate that synthesis made for bit 31 (``@_39304_/A``), and
the result drives ``read_data[27]``'s D pin, which synthesis had tied low.
That tie cell keeps no load.

The clock and reset of the spare register are found when the stage runs:

::

   ECO spare_c24_sdfrbpq_0/CLK takes leaf clknet_leaf_53_clk of clk, 5 clock pins
   ECO spare_c24_sdfrbpq_0/RESET_B takes _00826_, fed from _24531_/X through 0 buffers, 5 loads

``_24531_`` is the OR of ``u_reset_sync.release_q`` and ``test_mode``, the
partition's synchronized reset. The register's neighbour ``hazard_seen``
sits on a reset net with eight loads already, so the first list, which
named that net, stopped on the fanout limit.

.. list-table:: Distance from each used spare to the nearest pin of each net it joins (E-2, E-3)
   :header-rows: 1

   * - spare pin
     - net
     - um
   * - ``spare_c24_mux2_0/A0``
     - ``u_ctl.hazard_seen``
     - 19.0
   * - ``spare_c24_mux2_0/S``
     - ``count_clear``
     - 60.5
   * - ``spare_c24_sdfrbpq_0/CLK``
     - ``clknet_leaf_53_clk``
     - 22.8
   * - ``spare_c24_sdfrbpq_0/RESET_B``
     - ``_00826_``
     - 11.5
   * - ``spare_c24_sdfrbpq_0/Q``
     - ``u_ctl.hazard_late`` (the cut gates)
     - 28.3
   * - ``spare_c13_o21ai_0/A1``
     - ``u_mbist.flags[24]``
     - 32.1
   * - ``spare_c13_o21ai_0/A2``
     - ``u_mbist.flags[25]``
     - 54.1
   * - ``spare_c13_o21ai_0/B1``, ``spare_c13_nand2_0/B``
     - ``_11241_`` (the select)
     - 36.7, 36.3
   * - ``spare_c13_nand2_0/A``
     - ``u_mbist.flags[26]``
     - 50.3
   * - ``spare_c13_nand2_1/Y``
     - ``eco_iso_flags_read`` (``read_data[27]``)
     - 86.9

The change lists are ``tests/eco/xpic_beam.changes`` and
``tests/eco/xpic_top.changes``:

::

   use spare_c24_mux2_0 spare_c24_sdfrbpq_0
   join spare_c24_mux2_0/A0 @u_ctl.hazard_seen$_DFF_PP0_/Q
   join spare_c24_mux2_0/S @count_clear$_DFF_PP0_/Q
   join spare_c24_mux2_0/X new:eco_hazard_late_next
   join spare_c24_sdfrbpq_0/D eco_hazard_late_next
   join spare_c24_sdfrbpq_0/CLK leaf:clk
   join spare_c24_sdfrbpq_0/RESET_B tree:@u_ctl.hazard_seen$_DFF_PP0_/RESET_B
   join spare_c24_sdfrbpq_0/Q new:u_ctl.hazard_late
   cut _25630_/A1 u_ctl.hazard_late
   cut _25585_/B u_ctl.hazard_late
   cut _25583_/A2 u_ctl.hazard_late
   cut _25580_/A1 u_ctl.hazard_late
   cut _24241_/A u_ctl.hazard_late

   use spare_c13_o21ai_0 spare_c13_nand2_0 spare_c13_nand2_1
   join spare_c13_o21ai_0/A1 @u_mbist.flags[24]$_DFFE_PP0P_/Q
   join spare_c13_o21ai_0/A2 @u_mbist.flags[25]$_DFFE_PP0P_/Q
   join spare_c13_o21ai_0/B1 @_39304_/A
   join spare_c13_o21ai_0/Y new:eco_iso_flags_low_n
   join spare_c13_nand2_0/A @u_mbist.flags[26]$_DFFE_PP0P_/Q
   join spare_c13_nand2_0/B @_39304_/A
   join spare_c13_nand2_0/Y new:eco_iso_flags_high_n
   join spare_c13_nand2_1/A eco_iso_flags_low_n
   join spare_c13_nand2_1/B eco_iso_flags_high_n
   join spare_c13_nand2_1/Y new:eco_iso_flags_read
   cut u_ring.u_regs.read_data[27]$_DFF_P_/D eco_iso_flags_read

The ECO stage
-------------

.. list-table:: ECO stage (E-2, E-3), 4 threads
   :header-rows: 1

   * - figure
     - xpic_beam
     - xpic_top
   * - edits
     - 12
     - 11
   * - nets changed, wires taken off
     - 9, 7
     - 11, 8
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - cells unchanged
     - 63,228 of 63,228
     - 57,456 of 57,456
   * - reroute (global and detailed)
     - 1.1 s
     - 1.7 s
   * - stage, views included
     - 21.7 s
     - 38.6 s
   * - synthesis of the patched RTL
     - 7 s
     - 7 s
   * - setup slow / hold fast, func (ns), start
     - +0.086 / +0.105
     - +0.156 / +0.102
   * - the same after the ECO
     - +0.086 / +0.105
     - +0.156 / +0.102
   * - worst path through a used spare, setup / hold (ns)
     - +3.921 / +0.247
     - +3.405 / +0.330

Nothing limited the rehearsal. Each spare lay within 87 um of the pins it
joined, the new wires routed at the first pass of the router with no
violation, and the worst slack of both levels did not move. The limits that
did show were the fanout of the reset net named first (eight loads, see
above) and, in the damaged runs, a cluster with no way out (E-4). The router
also patched one net that the change did not touch, ``_12132_`` in the top,
with a 1 um Metal2 jog beside ``spare_c13``. The frozen check counts it
(12 nets rerouted for 11 changed).

Sign-off
--------

.. list-table:: ``--only`` runs, each in its own folder (E-2, E-3)
   :header-rows: 1

   * - checks
     - xpic_beam
     - xpic_top
   * - frozen, equiv, rtl
     - PASS 3 (224 s)
     - PASS 3 (217 s)
   * - slack, electrical, parasitics, corners
     - PASS 4, setup +0.086, hold +0.105 ns (121 s)
     - PASS 4, setup +0.157, hold +0.102 ns (133 s)
   * - routing
     - PASS (250 s)
     - PASS (225 s)
   * - drc
     - PASS (823 s)
     - PASS (2,475 s; the deck's extra rules left out, as in the level's own configuration)
   * - lvs
     - PASS (215 s)
     - ERROR, then PASS (352 s), see below
   * - design, size, structure, crossings, placement, macros, grid,
       antenna, clocks, sdc, constrained, exceptions, goals (levels at the
       top)
     - PASS 13 (189 s)
     - PASS 13 and levels, goals waiting for the bench's throughput (265 s)
   * - bench, coverage, mutants, gatesim, power, ir
     - PASS 6, 320 Msps, 136.8 mW (245 s)
     - PASS 6, 1,280 Msps, 598.4 mW (1,837 s)

Between them these runs take every check of a whole run but ``record``,
and ``lock``, ``rebuilt`` and ``faults``, which have nothing to judge in the
rehearsals' configurations (no shared lock from this worktree, no view to
compare, no planted fault). The gate-level runs of both benches pass on the
ECO netlists, and mutants stay above their bars on the patched RTL (7
survivors in the partition, 5 in the top).

.. list-table:: Frozen figures against the start DEF
   :header-rows: 1

   * - figure
     - xpic_beam
     - xpic_top
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets_rerouted
     - 9
     - 12
   * - base_layers, placement, ports, pins, pin_order, outline
     - 0 changes each
     - 0 changes each

The equivalence check proved the next state, clock and reset of all 3,689
registers of the partition equal to the patched netlist, the spare register
among them (the release has 3,688), and all 4,465 of the top. The ``rtl``
check proved 3,131 of the partition's registers and 4,241 of the top's, and
rested the rest (the error terms ``u_err.c_hi`` and the alignment counters
``u_align.drop_count`` among them) on 64 random runs of 20,000 cycles, with
no difference.

The top's first ``lvs`` run stopped on the partition, which it takes as a
black box only when the partition's own whole sign-off has passed on the
same GDS:

::

   ERROR lvs          11 of 12 items passed, 350 s
           error inside/xpic_beam: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

Our build's partition report was from the morning's layout. The candidate
build's partition had a whole run of ``signoff/xpic_beam.toml`` at 15:01
(SIGNOFF PASS, in the main build folder), whose GDS is byte for byte the
one that our build and the top's ECO read (sha256 ``d3dd732b9abb...``). We
copied that run's folder into our ``build/signoff/xpic_beam/``, and the
second run passed:

::

   PASS  lvs          11 of 11 items passed, 351 s
           note: black boxes, not checked inside: xpic_beam (passed in /var/cache/xpic/eco/build/signoff/xpic_beam/report.json)

Against the release RTL
~~~~~~~~~~~~~~~~~~~~~~~

The same layouts fail the ``rtl`` check against the release RTL
(``-D rtl=designs/LEVEL.json``) at exactly the changed registers:

::

   FAIL  rtl          5 of 6 items passed, 75 s
           fail registers: 16 of 3688 registers' next states differ from the RTL: u_ctl.sts_hazard_count[0], u_ctl.sts_hazard_count[10], u_ctl.sts_hazard_count[11], u_ctl.sts_hazard_count[12], u_ctl.sts_hazard_count[13] and 11 more
           note: 1 registers of the final netlist have no partner: spare_c24_sdfrbpq_0
           note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)
   SIGNOFF FAIL xpic_beam_eco (not signed off): 0 passed; failed: rtl

   FAIL  rtl          5 of 6 items passed, 67 s
           fail registers: 1 of 4465 registers' next states differ from the RTL: u_ring.u_regs.read_data[27]
   SIGNOFF FAIL xpic_top_eco (not signed off): 0 passed; failed: rtl

Whole runs
~~~~~~~~~~

The whole runs take the machine's lock for whole runs, one at a time, as
``flock /var/cache/xpic/whole_signoff.lock signoff run
signoff/LEVEL_eco.toml -j 4 --record --out build/signoff/LEVEL_eco.whole``.
``--record`` is there because the record check fails a configuration that
has no row in ``runs/signoff.csv`` yet.

W-11, the partition's, ran from 17:07 to 17:23 on the rehearsal's build,
whose partition layout is byte for byte release 1.3's:

::

   SIGNOFF PASS xpic_beam_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 9
   setup +0.086 ns, hold +0.105 ns

``lock`` had nothing to compare, since the rehearsal ran from a checkout
with no copy of the locked limits beside it; the configuration includes the
level's limits file, which equals the locked one. ``record`` only wrote its
figures. W-12, the top's, started on E-3's views when the lock came free
and was stopped after 11 minutes for the release run of the top; queued
again, it ran after the release and passed:

::

   SIGNOFF PASS xpic_top_eco: 30 passed (2,052 s)
   frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 12
   setup +0.157 ns, hold +0.102 ns

Its views are E-3's, whose top layout predates release 1.3's (SP-6), so it
stands for the procedure, not for release 1.3's top, which has E-5 by
group only. Its ``lvs`` and ``levels`` read the partition's whole run of
the release candidate, copied into the rehearsal's build, on a GDS byte for
byte the same. Both runs took ``--record``, whose rows are in
runs/signoff.csv.

E-5: the top's change on release 1.3
------------------------------------

After E-3 the top's layout changed once more (runs: Spare cells, SP-6), so
the top's change was applied again by ``make xpic_top-eco-metal`` to the
top's final database of release 1.3 (commit 1b055bd's layout, scratch build
r13), with the same patch and change list. The partition's layout did not
change, so E-2 stands on release 1.3.

::

   ECO REACH spare_c13_nand2_1/Y on eco_iso_flags_read (from spare_c13_nand2_1/Y through 0 buffers): 83.2 um
   ECO router violations 0, antennas 0, 58086 cells unchanged, reroute 1.7 s
   ECO TIMING func slow setup 0.084 ns, hold 0.382 ns
   ECO TIMING func fast setup 2.012 ns, hold 0.107 ns
   ECO done in 32.6 s (reroute 1.7 s)

   PASS  equiv        6 of 6 items passed, 57 s
   PASS  frozen       6 of 6 items passed, 71 s
   PASS  slack        69 of 69 items passed, 138 s
   PASS  rtl          7 of 7 items passed, 238 s
   frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 12

   against the release RTL:
   FAIL  rtl          5 of 6 items passed, 64 s
           fail registers: 1 of 4465 registers' next states differ from the RTL: u_ring.u_regs.read_data[27]

The stage took 43 s with the patched RTL's synthesis. Routing, DRC, LVS and
the function group were not run again on this layout; E-3 ran them on the
layout before SP-6.

W-13: the top's whole run on release 1.3
----------------------------------------

The whole sign-off of E-5's layout (scratch build r13, the top's final
database of release 1.3 with the change applied, the patched RTL), with
``--record`` and ``-j 6``. A first run at ``-j 5`` failed ``lvs`` and
``levels`` alone, because the build's ``build/signoff/xpic_beam`` still held
an older run of the partition on an earlier GDS, so nothing showed the
partition's GDS of release 1.3 as clean. With the partition's release run
(V-4, on that GDS) copied there, as for W-12, it passed:

::

   PASS  frozen       6 of 6 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 253 s
   PASS  lvs          11 of 11 items passed, 433 s
   PASS  drc          3 of 3 items passed, 618 s
   PASS  slack        69 of 69 items passed, 651 s
   PASS  rtl          7 of 7 items passed, 968 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS xpic_top_eco: 31 passed; not applicable: rebuilt, faults, record
   frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 12
   setup +0.084 ns, hold +0.107 ns (fast), 598.4 mW

It took 1,264 s. Both rehearsals now have a whole run on release 1.3's own
layouts (W-11 and W-13), and W-12 stands for the procedure on the earlier
top. The recorded figures are in runs/signoff.csv (``xpic_top_eco``).

Damaged change lists (E-4)
--------------------------

``make eco-metal-selftest`` runs the partition's stage on seven damaged
lists under ``tests/eco/damaged/``, and each must stop it with its own
message:

::

   PASS cell_move: Error: metal_eco.tcl, 352 tests/eco/damaged/cell_move.changes:3: 'move' changes a cell; a metal-only change never moves, adds, removes or resizes one
   PASS missing_instance: Error: metal_eco.tcl, 352 tests/eco/damaged/missing_instance.changes:3: no instance u_ctl.hazard_held$_DFF_PP0_
   PASS missing_net: Error: metal_eco.tcl, 352 tests/eco/damaged/missing_net.changes:3: no net u_ctl.hazard_held
   PASS missing_pin: Error: metal_eco.tcl, 352 tests/eco/damaged/missing_pin.changes:3: spare_c24_mux2_0 (sg13g2_mux2_1) has no pin B
   PASS not_spare: Error: metal_eco.tcl, 352 tests/eco/damaged/not_spare.changes:4: _25630_/A1 is not a spare's pin; loads of the design are cut, not joined
   PASS router: Error: metal_eco.tcl, 494 router leaves 105 violations (report build/xpic_beam/eco_metal_damaged/router/reports/metal_eco_drc.rpt)
   PASS spare_far: Error: metal_eco.tcl, 469 spares beyond 150.0 um of the logic they join: spare_c00_mux2_0/A0 1640.6 um from u_ctl.hazard_seen
   7 passed, 0 failed

The router case walls the cluster in with obstructions on every routing
layer, and the router gives up after its own iterations with 105 violations
left. The seven cases took 322 s, nearly all of it in that case.

Not checked
-----------

- The partition's hand-off views (abstract, timing views) of the ECO layout
  were not written, and the top was not signed off with the changed
  partition. The two rehearsals are separate.
- The stage ran on 4 threads, not the layout stages' 6, so its layouts are
  not compared byte for byte with a repeat.
- The flow's own checks beyond sign-off (flat timing, clock entry, scan
  shift, memory BIST on the netlists, IR of the hand-off) were not run on the
  ECO layouts.
