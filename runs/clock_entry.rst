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
