Clock entry
===========

X-1: coupling of the clock entry on release 1.1
-----------------------------------------------

The clock-entry script on the final layout of release 1.1 (the build of
M-3, whose layouts M-4 repeats). The eleven south pins stand 1.44 um apart,
and ``clk`` and ``ring_clk`` run up the channel side by side, 1.24 um edge to
edge, with ``ring_capture`` and ``ring_update`` 1.72 um outside them. The
parallel runs show about six times their plate capacitance as coupling, since
the channel has no cells or lower metal under it and most of each wire's
field ends on its neighbours.

::

   FAIL coupling clk: 137.7 of 161.8 fF coupled at the slow corner (85%), limit 10%: ring_clk 78.5, ring_capture 56.5, ...
   FAIL noise clk: bound 1.098 V with every neighbour switching, 83% of 1.32 V, limit 10%
   FAIL delay clk: +153.9 ps at clk_mouth_buf/A (arrival 0.208 ns) with the coupling doubled, slow corner, limit 10 ps
   FAIL coupling ring_clk: 159.7 of 207.3 fF coupled at the slow corner (77%), limit 10%: clk 78.5, ring_update 56.6, ...
   FAIL noise ring_clk: bound 1.012 V with every neighbour switching, 77% of 1.32 V, limit 10%
   FAIL delay ring_clk: +180.2 ps at clkbuf_0_ring_clk/A (arrival 0.264 ns) with the coupling doubled, slow corner, limit 10 ps
   FAIL coupling ring_rst_n: 83.3 of 140.3 fF coupled at the slow corner (59%), limit 10%: ring_dout 78.7, ...
   FAIL noise ring_rst_n: bound 0.778 V with every neighbour switching, 59% of 1.32 V, limit 10%
   FAIL coupling rst_n: 325.3 of 384.4 fF coupled at the slow corner (85%), limit 10%: mbist_done 300.9, mbist_en 18.2, ...
   FAIL noise rst_n: bound 1.114 V with every neighbour switching, 84% of 1.32 V, limit 10%
   clock_coupling: 8 passed, 10 failed

These lines are from the script as committed, run on the build of M-4
(release 1.1) with that checkout's constraints.

The flow's extraction rules give these wires no coupling at all: they carry
coupling only below 0.42 um of spacing and book the rest to ground, so the
script takes the kit's rules that reach 2.5 um. Run with the flow's rules,
it fails on its own plate check (``no coupling found where wire is
parallel: ring_clk 864 um at 1.24 um, 0.00 fF against 11.39 fF plate``).

X-2: shielded clock entry
-------------------------

Scratch build clk2 of the shielded entry (Specification, Clock entry) with
the decap fill. Tries on the way, each judged at global and detailed
routing:

.. list-table::
   :header-rows: 1

   * - try
     - result
   * - shields, both clocks at double width and spacing
     - ``clk`` 1% coupled; ``ring_clk`` jogged on Metal5 over its shield at
       the pin and ran beside ``ring_dout`` in the arm, 39%
   * - other layers blocked over the whole channel
     - overflow at the pins (no horizontal layer left), then a Metal4 jog
       of ``ring_clk`` across its shield (a short)
   * - Metal4 lanes for every pin
     - 239 overflow edges: the lanes leave the global router no capacity
   * - shields, blocked layers over the whole channel, no double-width rule
     - clean; ``ring_clk`` ran 115 um in the arm to its tree's first buffer
       and picked up 25 ps
   * - and a buffer at the mouth for ``ring_clk``, layers blocked over the
       shielded stretch only, the resets shielded too
     - clean, every limit met

::

   PASS coupling clk: 2.5 of 280.2 fF coupled at the slow corner (1%), limit 10%
   PASS delay clk: +3.2 ps at clk_mouth_buf/A (arrival 0.357 ns) with the coupling doubled, slow corner, limit 10 ps
   PASS coupling ring_clk: 4.7 of 285.3 fF coupled at the slow corner (2%), limit 10%
   PASS delay ring_clk: +6.1 ps at ring_clk_mouth_buf/A (arrival 0.364 ns) with the coupling doubled, slow corner, limit 10 ps
   PASS coupling ring_rst_n: 2.8 of 494.2 fF coupled at the slow corner (1%), limit 10%
   PASS coupling rst_n: 6.6 of 278.4 fF coupled at the slow corner (2%), limit 10%
   clock_coupling: 14 passed, 0 failed

The shields raise each clock's pin net from 160 to 210 fF to about 280 fF,
all of it on the path common to every sink. The router's check is clean at
both levels, and the floorplan check passes 12 of 12. Sign-off's checks run
alone on the top (``--only placement,grid,routing,antenna,slack,electrical,
clocks,drc``) pass 8 of 8, with setup at +0.060 ns (+0.142 ns in release
1.1) and hold at +0.101 ns (+0.109 ns), no DRC violation, and the clock
checks' latency at 2.478 ns and skew at 0.216 ns. Layout equivalence passes
at both levels, and all 42 scan chains shift and BIST passes on the final
netlists. The partition's whole sign-off on its decap-filled layout gives SIGNOFF PASS,
31 checks. The top's whole sign-off then passed 30 checks and failed three:
``rebuilt``, since the views now differ from release 1.1's manifest;
``record``, on ``excepted_endpoints`` (1438 against 1432 recorded); and the
command fault ``clock_slew_limit``, whose damaged limit of 300 ps the
shielded layout meets (worst clock pin 283 ps, where release 1.1 had
373 ps), so the fault now sets 100 ps; run alone afterwards, ``faults``
passes 6 of 6, ``clock_neighbour`` and ``clock_slew_limit`` among them. The first two stand in
signoff/pending until release 1.2 records its figures and manifest.

``make power`` on this layout: current density 51.8% at the partition and
46.4% at the top, and 1.766% on the flat grid at 1.25 times peak against 2%
(1.643% in release 1.1).

::

   SIGNOFF PASS xpic_beam: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF FAIL xpic_top (not signed off): 30 passed; failed: faults, record; open: rebuilt; not applicable: frozen
     fail clock_slew_limit: the command exited with 0 and did not print 'FAIL func slow clock slew:'
     fail excepted_endpoints: 1438, recorded as 1432 (within 0.02)

xpic_top_clock_entry.png shows the south end of the channel on the layout
of M-5 (release 1.2), which is that of X-2: the pins at the die's edge and
their Metal4 lanes, each clock and reset between VSS shield wires, drawn by
pictures.tcl.

The command fault ``clock_neighbour`` puts a ``ring_update`` wire beside
``clk`` at minimum spacing, inside its shields, and the script fails with
``FAIL coupling clk: 463.3 of 597.9 fF coupled at the slow corner (77%)``.

X-3: coupling of the clock trees on release 1.2
-----------------------------------------------

The clock-tree script (``make clock-trees``, commit 20b99fc) on the layouts
of release 1.2, which the build of M-5 and scratch clk2 share. It measures
every clock net of each level with the extraction of the clock entry, and
times func mode before and after each net's coupling is added once more to
the flow's own extraction of the net (Specification, Clock trees). The
partition is timed alone, the top with the partition's views.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``xpic_beam``
     - ``xpic_top``
   * - clock nets, registers
     - 831, 3,712
     - 856, 4,481
   * - nets over 50% coupled (slow), over 50% of VDD (fast)
     - 169, 135
     - 99, 58
   * - worst coupled share
     - 89%, ``clknet_3_0__f__00414_``
     - 75%, ``clknet_leaf_393_clk``
   * - worst noise bound
     - 1.142 V
     - 0.936 V
   * - arrival change, slow: worst, mean, least
     - +1293, +911, +493 ps
     - +1003, +761, +112 ps
   * - worst change at SRAM clock pins, partition ``clk`` pins (slow)
     - +808 ps, none
     - +517 ps, +114 ps
   * - arrival change, fast: worst, mean
     - +564, +361 ps
     - +434, +311 ps
   * - setup slow, as extracted and doubled
     - +0.098, -0.166 ns
     - +0.060, -0.156 ns
   * - hold slow, as extracted and doubled
     - +0.405, +0.072 ns
     - +0.367, +0.172 ns
   * - hold fast, as extracted and doubled
     - +0.128, -0.016 ns
     - +0.101, -0.014 ns

::

   NOTE coupling: 169 of 831 clock nets over the limit
   FAIL coupling clknet_3_0__f__00414_: 322.6 of 363.7 fF coupled at the slow corner (89%), 2 loads: clknet_2_0_0__00411_ 147.6, clknet_2_0_0__00416_ 143.8, clknet_3_0__f__00418_ 8.6, ... fF, limit 50%
   FAIL arrival slow: +1293.0 ps at u_upd.g_old[4].taps_q[81]$_DFF_P_/CLK (arrival 1.866 ns) with the coupling doubled; worst flops +1293.0, SRAM clock pins +807.6 ps; mean +910.8 ps, least +492.7 ps over 3712 registers, limit 25 ps
   FAIL setup slow: func WNS -0.166 ns with the clock nets' coupling doubled, 0.098 ns as extracted
   FAIL hold fast: func WNS -0.016 ns with the clock nets' coupling doubled, 0.128 ns as extracted
   SUMMARY xpic_beam 6_final.def
   clock_trees: 4 passed, 307 failed
   NOTE coupling: 99 of 856 clock nets over the limit
   FAIL arrival slow: +1002.6 ps at u_align.rel_tag[10]$_DFF_P_/CLK (arrival 2.736 ns) with the coupling doubled; worst partition clk pins +114.0, SRAM clock pins +516.9, flops +1002.6 ps; mean +760.9 ps, least +111.9 ps over 4481 registers, limit 25 ps
   FAIL setup slow: func WNS -0.156 ns with the clock nets' coupling doubled, 0.060 ns as extracted
   FAIL hold fast: func WNS -0.014 ns with the clock nets' coupling doubled, 0.101 ns as extracted
   SUMMARY xpic_top 6_final.def
   clock_trees: 4 passed, 160 failed

Both levels fail every limit but hold at the slow corner. The kit's rules
find most of a tree net's capacitance as coupling wherever it runs among
signal wires, 35% on the median net of the partition and up to 89%, and
they give the partition's clock nets 47.0 pF where the flow's rules give
19.9 pF. Counting that coupling twice therefore adds more load to every
stage than the stage had, and the change builds up over the ten or so
stages from the pin to a register. In the partition nine tenths of it
comes from the 249 nets above the leaves (measured by doubling them alone
on the kit's rules), the longest of which run 0.8 to 1.7 mm on Metal4 and
Metal5 from ``sg13g2_buf_8`` and ``sg13g2_buf_16`` drivers through the
multiplier array. The worst partition net owes 291 of
its 323 fF of coupling to two other clock nets beside it, which switch with
it, so part of the figure is a bound that no real edge reaches.

Tries on the partition, each rebuilt from the clock-tree stage in a scratch
folder with the flow at four threads (which gives release 1.2's layouts
unchanged) and judged at global routing first:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - try
     - result
   * - the 259 nets above the leaves at double width and spacing on Metal3
       to Metal5 (``create_ndr``, ``assign_ndr``), scratch clocknets/e1
     - global route 14 overflow edges (15 before), setup -0.460 ns
       (-0.371); final 175 nets over 50%, arrival change +1327 ps worst and
       +992 ps mean, doubled setup -0.032 ns, hold slow +0.030 ns, hold fast
       -0.042 ns, and as extracted setup +0.128 ns and hold fast +0.099 ns
   * - and clock nets allowed up to TopMetal1, scratch clocknets/e2
     - global route 7 overflow edges, hold +0.025 ns; detailed routing
       still had 14 violations after 16 minutes (under 2 minutes before)
       and was stopped
   * - a buffer every 100 um of tree (``-distance_between_buffers 100``),
       scratch clocknets/e3
     - 1,700 clock nets, registers at 2.19 to 2.52 ns after the tree (1.51
       to 1.76 ns), past the 2.5 ns budget; detailed routing 789 s; arrival
       change +1476 ps mean, doubled setup -0.706 ns, hold fast -0.254 ns

None came near the limits, and none was kept, so the flow is unchanged.
The rule moved the parallel neighbours away but left the shares above 60%
and the arrival change as large as before. The limits need the trees out of
the logic's wiring: tracks kept for the clock with VSS shields beside them,
as at the entry, or the registers of each gated group placed together so
that the trunks stay short. Both belong to the floorplan and placement
scripts, which this work may not change, so the fix is left open there.
The top was not tried, since its tree is built the same way and its
change is of the same size.

The result rests on taking the kit's rules as they are. With each net's
coupling scaled to the flow's capacitance of that net, its share kept, the
arrival change falls to +398 ps mean in the partition and +323 ps at the
top, and every slack stays positive (setup +0.057 and +0.021 ns, hold fast
+0.080 and +0.053 ns). This is a side calculation, not a figure of the
check.

``make clock-trees`` takes 2 minutes 8 seconds (49 s for the partition,
75 s for the top) on four threads, and its selftest (``make
clock-trees-selftest``, run in CI before the check) 1 minute 56 seconds,
so the CI step takes 4 minutes 39 seconds in all.
The selftest draws an ``rst_n`` wire at minimum spacing beside the
partition's ``clk`` net, which passes at 36% on the good layout, and runs
the check without a layout:

::

   OK   good: no 'FAIL coupling clk:' line, clock_trees: 4 passed, 307 failed
   OK   neighbour: FAIL coupling clk: 65.8 of 86.8 fF coupled at the slow corner (76%), 3 loads: rst_n 54.3, u_err.g_modulus\[3\].modulus\[12\] 5.8, u_err.g_modulus\[2\].modulus\[10\] 4.1, ... fF, limit 50%
   OK   missing: FAIL inputs: missing /tmp/cn/selftest/missing.def
   clock_trees_selftest: 3 passed, 0 failed

Left unchecked: the doubled coupling across both levels at once in flat
timing (the top's views carry the partition's tree as extracted), the shift
and mbist modes, and a noise figure that counts the driver. About one net
in forty has a node that only one of the two extractions keeps, and its
added coupling goes to the nearest node of the other.

X-4: restated clock-tree limits on release 1.3
----------------------------------------------

The clock-tree limits were restated after the review of X-3 (Specification,
Clock trees; design review, DR-42 to DR-52), and the script rewritten to
them. A second review of the rewrite (DR-53 to DR-58) found that a faster
neighbour can go beyond the factors 0 and 2, that reconvergence removal must
not take crosstalk out of setup, and that the holding resistance was read on
the wrong transition basis; the check was corrected (commit 59c463d, flat
timing b598a5f, self-test 6432aa8) and run again. The figures below are that
run's, on the layouts of release 1.3 (scratch build r13) at six threads.

Each net's capacitance is the flow's extraction, split between ground and
neighbours as the kit's rules split it, since the kit's rules alone give 1.1
to 3.9 times the capacitance of a field solution of the kit's stack (runs:
Wire capacitance against the kit's process stack). Each tree arc is timed on
early, once and late copies and takes early and late derates from the
ratios. Setup is timed without reconvergence credit, hold with it, in every
mode and corner, at each level and flat. The glitch bound counts every
neighbour, clock nets included, into a net held by its driver.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ``xpic_beam``
     - ``xpic_top``
     - flat
   * - clock nets, registers, tree arcs
     - 891, 3,712, 9,244
     - 1,154, 4,481, 11,302
     - 18,756 arc derates
   * - neighbour pairs faster than the clock net
     - 5,184
     - 4,667
     -
   * - nets over the 35% glitch limit (worst)
     - 26 (0.868 V, 66%)
     - 4 (0.727 V, 55%)
     -
   * - of those, largest neighbour another clock net
     - 20
     - 3
     -
   * - coupled share, worst and median
     - 80%, 24%
     - 85%, 23%
     -
   * - setup func slow, early and late (as extracted)
     - -0.551 (+0.086) ns
     - -0.628 (+0.083) ns
     - -0.728 (+0.083) ns
   * - hold func slow, early and late (as extracted)
     - -0.336 (+0.365) ns
     - -0.027 (+0.383) ns
     - -0.336 (+0.365) ns
   * - hold func fast, early and late (as extracted)
     - -0.169 (+0.105) ns
     - -0.075 (+0.107) ns
     - -0.169 (+0.105) ns
   * - register arrival, slow: latest and earliest change
     - +570, -463 ps
     - +371, -357 ps
     -
   * - time on six threads
     - 70 s
     - 94 s
     - 82 s

Shift and mbist give the same hold figures, and mbist the same setup; shift
setup keeps +5.866 ns in the partition and +0.678 ns at the top. Setup at
the fast corner passes everywhere. The flat setup is worse than either
level's, since a path from the top into a partition sees both levels' trees.

::

   FAIL noise clknet_2_1_0__00401_: bound 0.868 V, 66% of 1.32 V, ...; largest: clknet_2_0_0__00418_ ..., clknet_2_0_0__00408_ ..., limit 35%
   FAIL setup func slow: WNS -0.551 ns with clock nets early and late, 0.086 ns with the coupling counted once, 0.086 ns as extracted
   FAIL hold func fast: WNS -0.169 ns with clock nets early and late, 0.105 ns with the coupling counted once, 0.105 ns as extracted
   clock_trees: 7 passed, 34 failed
   FAIL noise clknet_1_0_0_clk_sram: bound 0.727 V, 55% of 1.32 V, 108.4 of 132.6 fF coupled (82%), held through 957 ohm, 1 loads; largest: clknet_0_clk 34%, ...
   FAIL setup func slow: WNS -0.628 ns with clock nets early and late, 0.083 ns with the coupling counted once, 0.083 ns as extracted
   clock_trees: 7 passed, 12 failed
   FAIL func slow setup: WNS -0.728 ns with clock nets early and late, 0.083 ns as extracted
   clock_trees_flat: 34 passed, 8 failed

Most nets over the glitch limit sit beside another clock net: in the
partition the trunks of different clock gates run side by side out of the
gate bank (``clknet_2_0_0__00401_`` beside ``__00408_`` and ``__00418_``), and
at the top the SRAM branch runs beside ``clknet_0_clk``. A gated trunk that
is held low beside an active one is exactly the case the review named
(DR-44). The partition's worst setup path runs from
``u_taps.u_sram1.capture[28]`` to ``u_fir.part_im[3][15]``. Its clock paths
part after ``clkbuf_2_0__f_clk``, after which six stages on the launch side
and seven on the capture side, through the gate ``u_fir.g_cg[2]``, each
carry long wires at minimum spacing. With factors 0 and 2 alone and
reconvergence credit, the path read -0.298 ns (the first run of the
rewrite); the faster neighbours and the credit given up bring it to the
figure above. Slack of this size needs most of the coupling off the tree
nets, which only shielded or widely spaced clock tracks give.

The rehearsals' ECO layouts (E-2 in scratch build eco, E-5 in r13), measured
with the first run of the rewrite, gave the same figures as the release's
then, so a metal-only change adds no tree net over the limits (DR-51).

``make clock-trees-selftest`` now draws ``rst_n`` beside the SRAM branch's
root net ``clk_sram``, since the same damage on the short port net ``clk``
gave a bound of only 22% of VDD:

::

   OK   good: no 'FAIL noise clk_sram:' line, clock_trees: 7 passed, 34 failed
   OK   neighbour: FAIL noise clk_sram: bound 0.698 V, 53% of 1.32 V, 88.6 of 133.4 fF coupled (66%), held through 577 ohm, 1 loads; largest: rst_n 53%, clknet_leaf_4__00422_ 0%, _23941_ 0%, ..., limit 35%
   OK   missing: FAIL inputs: missing /var/cache/xpic/s16/selftest3/missing.def
   clock_trees_selftest: 3 passed, 0 failed

Left out or estimated:

- No timing windows, so every neighbour switches at the worst moment for
  every edge. This bounds the effect and overstates it.
- The derates carry each arc's delay change only. The change of slew at a
  register's clock pin (about 3 ps a side on a leaf) is not carried.
- The kit's split overstates the coupled share by 6 to 35 points against the
  field solution, which errs towards more coupling.
- Setup gives up the reconvergence credit of the constraints' own 5% on the
  shared clock path (0.051 ns on the partition's worst path). The check
  takes it back since X-8.
- The holding resistance counts the input slew's part of the driver's
  transition as resistance, and the whole wire out to the farthest node.
  Both err high.
- The port budgets count from a reference register whose arrival moves with
  the derates, so port paths move with it and the port shift is not seen;
  the integration notes state it as an allowance.

X-5: a wide rule on the partition's trunks
------------------------------------------

A trial in scratch build ndr/A, rebuilt from release 1.3's placement at six
threads: after the trees are built, the 260 clock nets above the leaves
(their loads all buffers, inverters or clock gates, with the SRAM branch)
take a rule of double width and triple spacing on Metal2 to Metal5
(``create_ndr``, ``assign_ndr``). It did not route, and the flow is
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3
     - trial
   * - after the tree: setup slow, hold fast
     - +0.445, +0.100 ns
     - +0.416, +0.101 ns
   * - global route: overflow edges, setup, hold
     - 17, -0.355, -0.032 ns
     - 44, -0.116, -0.570 ns
   * - nets whose rule global routing dropped
     - none
     - 16
   * - detailed route
     - 0 violations, 49 s
     - 74 violations after 25 rounds, 1,611 s
   * - repair on extracted wires
     - done
     - 10, 9, 7, 5, 3 violations at 5 to 11 minutes a round, stopped at
       70 minutes

At the first pass Metal5 held 1,599 of the 9,829 violations as shorts and
727 as spacing. Each trunk on the rule takes about three tracks, and Metal5,
which already gives up 15% of its capacity to the straps over the SRAMs,
has no room for them. The 16 nets that lost the rule include the worst
parallel trunk pairs of X-4 (``clknet_2_0_0__00401_``,
``clknet_2_1_0__00401_``, ``clknet_2_0_0__00414_``), so the trunk-to-trunk
coupling would have stayed where it is worst. The hold reading at global
route was not traced. Spacing leaves the coupling to wires that cross above
and below as it is.

X-6: double spacing on the long tree nets
-----------------------------------------

A lighter trial in scratch build ndr/B, from the same placement at six
threads: minimum width and double spacing (0.42 um) on Metal2 to Metal5, set
at the tree stage on every clock net whose pins span more than 350 um in
half perimeter. That picks 93 nets, among them the 26 over the glitch limit
in X-4 and the 40 others above the leaves routed longer than 500 um. It
routed clean and was measured with the check of X-4, but it misses the
limits by more than the release does, and the flow is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3
     - trial
   * - global route: overflow edges, setup, hold
     - 17, -0.355, -0.032 ns
     - 18, -0.475, -1.303 ns
   * - detailed route, route stage in all
     - 0 violations, 49 s; 67 s
     - 5 violations, 726 s; 0 violations, 905 s
   * - final setup slow, hold fast
     - +0.086, +0.105 ns
     - +0.054, +0.104 ns
   * - nets over the glitch limit (worst)
     - 26 (66%)
     - 18 (57%)
   * - setup func slow, early and late
     - -0.551 ns
     - -0.691 ns
   * - hold slow and fast, early and late
     - -0.336, -0.169 ns
     - -0.406, -0.357 ns
   * - register arrival, slow: latest and earliest change
     - +570, -463 ps
     - +795, -717 ps

The global router sent six trunks of the gated branches (``__00401_``,
``__00408_``, ``__00411_``, ``__00414_``, ``__00416_``) on detours, from
0.6 to 0.9 mm in the release to 2.0 to 4.3 mm, which took each to about
500 fF and its holding resistance to about 3 kohm. Those six are now the
worst nets, and they widen the early and late spread. Of the 26 nets, 10
now pass and 16 still fail, with two new ones; those not detoured sit at 36%
to 47%, most of their coupling now to signal wires one track further out.
Keeping the trunks on tracks of their own, which the floorplan reserves and
shields, is what is left, and it is not tried here.

X-7: clock gates copied to their registers
------------------------------------------

A trial of a different kind in scratch build s17 (branch ``icgclone``,
commit c459059), rebuilt from release 1.3's placement at six threads. In
the partition the tap-update gates (``u_upd.g_cg[2]`` to ``[10]``), the FIR
gate ``u_fir.g_cg[2]`` and the error gates ``u_err.g_cg[5]`` to ``[7]`` each
clock 98 to 368 registers spread over most of the partition, so each gets a
tree of its own over the whole of it, and those trees' trunks run side by
side out of the middle (X-4). In the trial the tree stage first cuts each
gate's registers into groups by halving the longer side of their spread
until a group spans at most 300 um (half perimeter) or holds four registers
or fewer, and gives every group past the first a copy of the gate on the
same clock, enable and test enable, at the group's centre: 39 gates, 281
copies. The registers' tree then runs on the ungated clock down to the
gates, and no gated branch leaves its group. The check is that of X-8
(commit 9123067).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3
     - trial
   * - after the tree: flops' arrival at slow, skew
     - 1.453 to 1.701 ns, 0.090 ns
     - 1.320 to 1.610 ns, 0.145 ns
   * - route: violations, final setup slow, hold fast
     - 0, +0.086, +0.105 ns
     - 0, +0.123, +0.104 ns
   * - clock nets, their wire
     - 891, 150 mm
     - 1,281, 140 mm
   * - nets over the glitch limit (worst)
     - 26 (66%)
     - 19 (70%)
   * - setup func slow, early and late (without the credit)
     - -0.500 (-0.551) ns
     - -0.840 (-0.886) ns
   * - hold slow and fast, early and late
     - -0.336, -0.169 ns
     - -0.153, -0.193 ns

The copies take the gated trunks apart, so fewer nets run beside another
clock net, but they push the ungated tree four to five levels deeper before
the gates, and each level carries the same share of coupling as before. The
clock wire falls by only 7%, since the leaves (74 mm) do not change. It is
not kept, and the flow is unchanged. Equivalence of a netlist with copied
gates was not tried.

X-8: setup with the constraints' credit, on release 1.3
-------------------------------------------------------

The check of commit 9123067 (``make clock-trees`` on the build of release
1.3, scratch r13, at 14 threads; commit 38bc88a gave the same figures).
Setup now keeps the crosstalk on the shared part of the launch and capture
clock paths but takes off the constraints' own 5% there (Specification,
Clock trees): without that credit the top's setup stayed at -0.046 ns even
with every tree net free of coupling (Y-1). Every session first confirms
that, before the tree arcs' derates, the credited search gives the timer's
own worst setup with reconvergence removal, within the 1 ps that the test
allows; it did at every mode and corner of both levels and flat.
Glitch, hold and arrival figures do not change from X-4.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ``xpic_beam``
     - ``xpic_top``
     - flat
   * - setup func slow, early and late, credited
     - -0.500 ns
     - -0.472 ns
     - -0.606 ns
   * - the same without the credit (X-4's reading)
     - -0.551 ns
     - -0.628 ns
     - -0.728 ns
   * - paths searched; no path below
     - 12,106; -0.526 ns
     - 64,988; -0.573 ns
     - 181,799; -0.704 ns
   * - hold slow and fast, early and late
     - -0.336, -0.169 ns
     - -0.027, -0.075 ns
     - -0.336, -0.169 ns
   * - nets over the glitch limit
     - 26
     - 4
     -
   * - time at 14 threads
     - 80 s
     - 166 s
     - 285 s

The search stops at 2,000 paths to an endpoint; the multiplier's endpoints
reach that within the window, so each level reports the path found and the
bound below which none lies. Both are below the limit, so the failure is
decided. An endpoint cut there bounds its further paths by the greater of
its last slack found and its slack with the timer's whole removal less the
most crosstalk that removal can take off its capture clock path; on these
layouts the crosstalk is large and the first of the two sets the bound. The self-test (``make clock-trees-selftest``) now has five cases:
the good layout, the neighbour and the missing layout as before, the credit
damaged by 50 ps, which the sessions' test refuses
(``setup with the constraints' credit 0.1363 ns against 0.0863 ns with
reconvergence removal, before the tree derates``), and a diagnostic run,
which fails (5 of 5).

Left out: the test against the timer's removal compares the worst path
only, so a credit that is wrong on another path shows only where that path
becomes the worst; and the walk over the clock network that the credit
needs is a third copy of the one in the coupling session and the
insertion-delay script. ``make clock-trees`` now takes about 22 minutes in
CI, against about 5 before, for the credited search at every mode and
corner and the two new self-test cases.

Y-1: how much coupling the limits leave
---------------------------------------

The check's diagnostic scale (``COUPLING_SCALE``, with
``COUPLING_SCALE_NETS``; a run with it fails by design) multiplies the
coupled share of chosen tree nets before the switch factors, on release
1.3's layouts (scratch r13).
"Above the leaves" means the nets none of whose loads is a register: 252 of
the partition's 891 and 235 of the top's 1,154, among them the ungated
leaves that feed the clock gates. Setup func slow, early and late:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - coupling kept on the nets above the leaves
     - ``xpic_beam``
     - ``xpic_top``
   * - all (the layout, X-8)
     - -0.500 ns
     - -0.472 ns
   * - a quarter
     - -0.078 ns (no path below -0.094)
     -
   * - a tenth
     - +0.007 ns (no path below +0.001)
     - +0.018 ns (no path below -0.039)
   * - none
     - +0.064 ns
     - +0.072 ns (no path below +0.058)
   * - none, on every tree net as well
     - +0.086 ns (+0.035 without the credit)
     - +0.083 ns (-0.046 without the credit)

Every run is the check of commit 9123067 with its diagnostic scale, at five
threads, three at a time. With the nets above the leaves at a tenth of their
coupling, hold passes in every mode and corner at both levels (partition
+0.297 ns slow, +0.078 ns fast) and setup reaches the limit, decided in the
partition and left undecided at the top by its search (a bound of -0.039 ns,
so that run fails); a quarter is not enough. Without the constraints' credit
that X-8 restored, the top could not pass even with no coupling at all
(-0.046 ns). The leaves themselves, which run among the registers' own
wiring, can keep their coupling. Nets above the
leaves therefore need about a tenth of the coupling they see now: the share
that the shielded clock entry reaches (2% at most, X-2), with VSS shields
beside them and the layers above and below kept clear. The glitch figures
do not depend on the scale; 20 of the partition's 26 nets over that limit
sit beside another tree net, which the same tracks would also part.

Three tries under the restated limits had missed at this point (X-5, X-6,
X-7), and the three of X-3 under the first ones. What was left is shielded
clock tracks for the tree levels above the leaves, routed before the logic,
which X-9 tries.

X-9: the trunks routed first, with VSS pieces beside them
---------------------------------------------------------

A fourth try under the restated limits, the kind that Y-1 points to, in
scratch build s17/b2 (branch ``shield``, commit f53aed1), from release 1.3's
tree stage at six threads. At the start of the route stage every other net
is set aside and the 252 nets above the leaves are routed alone (86 mm, 54
on Metal5 and 32 on Metal4, in about a second, no violation). A script then
lays VSS pieces on the tracks beside them on Metal4 and Metal5, cut wherever
they would come near another shape on the layer, and the nets, kept with
``dont_touch``, stay in place while the rest is routed around them. The
pieces are not tied to the grid, so the layout is a measurement, not a
release candidate. Measured with the check of X-8 (commit 9123067).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3
     - trial
   * - VSS pieces beside the trunks
     - none
     - 161.6 mm in 5,432 pieces (93% of both sides)
   * - global route: overflow edges, setup
     - 17, -0.355 ns
     - 0, -0.312 ns
   * - router violations after the ECO stage
     - 0
     - 8, all of them VSS pieces against power vias or the die's edge
   * - final setup slow, hold fast
     - +0.086, +0.105 ns
     - +0.044, +0.119 ns
   * - coupling of the clock nets on the kit's rules; worst and median share
     - 32.6 pF; 80%, 24%
     - 14.7 pF; 65%, 19%
   * - nets over the glitch limit
     - 26
     - 2 (``clknet_1_0_0_clk`` 50%, ``clknet_leaf_6_clk`` 38%)
   * - setup func slow, early and late
     - -0.500 ns
     - -0.616 ns
   * - hold slow and fast, early and late
     - -0.336, -0.169 ns
     - -0.161, -0.183 ns
   * - register arrival, slow: latest and earliest change
     - +570, -463 ps
     - +434, -416 ps

The pieces take the side coupling off: the gated trunks that ran side by side
fall from 78% to 27% coupled (``clknet_2_1_0__00401_``), and all but two
nets meet the glitch limit. The coupling that is left goes to the wires
that cross above and below, which the pieces do not reach, and the whole
tree keeps 45% of its coupling, not the tenth that Y-1 asks for. The pieces
also add ground capacitance (``clknet_2_1_0__00401_`` from 155 to 270 fF)
to a tree that was balanced without them, and setup falls to +0.044 ns as
extracted and -0.616 ns early and late. Clearing the layers above and below
the trunks, as at the entry, would close them to every wire that crosses
the trunks, so that the logic's wires could not pass the tree on those
layers; that is reasoned, not tried. Not kept; the flow is unchanged.

X-10: the top laid out again with the mended ring
-------------------------------------------------

``make clock-trees`` at commit cc8f1ed on the partition of release 1.3,
rebuilt on a new machine from the checkout with every view byte for byte as
released, and on the top laid out again with the mended ring (runs: Ring
reset release), at 10 threads. The partition's figures are those of X-8 to
the digit. The top's tree is a new one of 1,233 nets, against 1,154.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ``xpic_beam``
     - ``xpic_top``
     - flat
   * - setup func slow, early and late, credited
     - -0.500 ns
     - -0.478 ns
     - -0.599 ns
   * - the same without the credit
     - -0.551 ns
     - -0.623 ns
     - -0.722 ns
   * - paths searched; no path below
     - 12,106; -0.526 ns
     - 111,838; -0.583 ns
     - 178,721; -0.697 ns
   * - hold slow and fast, early and late
     - -0.336, -0.169 ns
     - -0.264, -0.134 ns
     - -0.336, -0.169 ns
   * - nets over the glitch limit; worst
     - 26; 66%
     - 5; 41% (``clknet_1_0_0_clk_sram``)
     -
   * - time at 10 threads
     - 102 s
     - 244 s
     - 322 s

The top's setup and glitch figures are close to X-8's. Its hold with the
tree arcs early and late fell from -0.027 / -0.075 ns to -0.264 / -0.134 ns
(slow / fast), while hold as extracted rose from +0.107 to +0.124 ns. The
tree is new, with 79 more nets, and the paths behind the change were not
traced. The item stays pending.

X-11: the paths behind the top's hold under the tree arcs
---------------------------------------------------------

Each timing session of the check of commit cc8f1ed was run again on X-10's
layout (scratch s19), with the worst hold paths reported once the tree
arcs were derated. Release 1.3's top was rebuilt from commit 1b055bd in
another scratch folder; its views equal release 1.3's manifest byte for
byte, and the check gave X-8's top figures to the digit.

On X-10 every hold miss of the top but a few dozen is a channel input into
``u_align``'s port registers (164 of 198 endpoints at the slow corner, 154
of 200 at the fast one):

::

   chn_hi[17] -> u_align.port_word[83]    slow   -0.264 ns
   chn_hq[24] -> u_align.port_word[131]   fast   -0.134 ns

The channel inputs' budget counts from a reference register, the register
clock pin nearest the mean clock arrival, and a port path gets no
reconvergence credit. With the tree arcs early and late the reference
moves early and the port register late:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - layout
     - reference register, early
     - port register, late
     - hold, slow / fast
   * - release 1.3 (X-8)
     - ``u_align ... slot_word[1]``, -0.194 / -0.080 ns
     - ``port_word[125]``, +0.249 / +0.097 ns
     - passes, +0.12 ns at the slow corner
   * - X-10
     - ``u_iso.prod_i[67]``, -0.331 / -0.133 ns
     - ``port_word[83]``, +0.335 / +0.127 ns
     - -0.264 / -0.134 ns

X-10's tree put the reference register in ``u_iso``, on a branch with more
coupling than release 1.3's, and the port registers' branches moved
further too. On release 1.3 the worst hold was elsewhere: ``u_iso``
registers fed by other ``u_iso`` registers at the fast corner (-0.075 ns,
``step_g`` and ``grad_g``) and a scan hop into ``u_ring.u_regs.iso_cfg[14]``
at the slow one (-0.027 ns).

X-12: the top laid out for the ring decided at edges
----------------------------------------------------

Commit b1afcae changes the top's netlist (the ring's request synchronizer
out, ``served`` in), and the top was laid out again (scratch s19, six
threads). The tree builder drew a new tree for it: 757 buffers against
1,154, leaves of eight registers mostly, 1.80 to 1.93 ns latency and 137
ps skew. Each try below was judged at the top with the clock-tree check of
commit cc8f1ed. Figures are the final setup as extracted, then the
check's glitch count, setup and hold with the tree arcs early and late.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - try
     - final setup
     - nets over 35%
     - setup, tree arcs
     - hold slow / fast, tree arcs
   * - release 1.3 (X-8)
     - +0.083
     - 4
     - -0.472
     - -0.027 / -0.075
   * - ring of 075f81a (X-10)
     - +0.092
     - 5
     - -0.478
     - -0.264 / -0.134
   * - flow unchanged
     - +0.052, one slew miss
     - 4
     - -0.609
     - -0.177 / -0.081
   * - clock network derated 13% beyond the 5% for every hold repair
       before routing
     - -0.111
     - 6
     - -0.801
     - +0.126 / -0.016
   * - channel inputs' minimum delay lowered by twice 13% of the
       reference's latency for the hold repairs before routing
     - -0.020
     - 5
     - -0.716
     - -0.125 / -0.090
   * - leaves of four registers
     - -0.385 at routing, stopped
     -
     -
     -
   * - tree built without the data paths' timing, channel inputs as above
     - +0.033
     - 5
     - -0.614
     - -0.238 / -0.203
   * - the same with the clock derate for hold, before routing or in the
       ECO rounds
     - -0.111; -0.478 after the ECO, stopped
     -
     -
     -
   * - the same with a hold margin of 0.30 ns before routing
     - -0.088
     -
     -
     -
   * - flow unchanged, channel inputs lowered in the ECO rounds only
     - +0.095
     - 5
     - -0.556
     - -0.063 / -0.079
   * - the same with the scan inputs too (kept, commit 1990e5f)
     - +0.084
     - 5
     - -0.563
     - -0.012 / -0.078

Hold repair with the clock network derated does what the check asks for
hold, but ``u_iso``'s multiplier paths fail setup afterwards: with the
derate on, those paths read negative during the repair, so the repair does
not keep its buffers off them. A larger hold margin moves 7,145 endpoints
and fails setup the same way. A tree built without the data paths gives
less latency but more hold misses between ``u_iso`` registers and scan
hops. Bounding the skew to 0.10 ns gave the same tree. The kept try leaves
the tree and routing of the unchanged flow and adds hold buffers only at
the channel and scan inputs, in the ECO rounds on the routed database.

Against release 1.3 the kept layout is better on slow hold, 3 ps worse on
fast hold, where the worst path is again inside ``u_iso`` (``z_g[40]`` to
``grad_g[40]``, -0.078 ns, with 0.108 ns of reconvergence credit), and
worse on setup (-0.563 against -0.472 ns) and on glitch, with a fifth net at
35.3% (``clknet_2_2_0_clk``, 68% coupled, its largest neighbours signal
nets). The setup figure is set by ``u_iso``'s multiplier paths, whose launch
and capture clocks part near the root of the tree this netlist gets. With
the flow unchanged that net read 34.9%, and the wires of the ECO's port
buffers take it over. The item stays pending.
