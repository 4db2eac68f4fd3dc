Partition sign-off
==================

W-5, the partition's whole sign-off on commit 3a486d4, passed (see the last
section), and so did W-7 on commit 66c557b, the frozen RTL, whose assertion
change left the netlists as they were. The first run, W-1, and what followed
are kept below.

First whole run
---------------

W-1 ran the whole sign-off of ``xpic_beam`` on the layout of commit fc68bdb
(``make xpic_top-final``, 8 threads, the partition's flow about 5 minutes).
The flow's own figures were setup +0.155 ns at the slow corner and hold
+0.109 ns at the fast corner, with no router violation and no antenna fault.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  bench        12 of 12 items passed, 14 s
   PASS  placement    3 of 3 items passed, 18 s
   PASS  structure    6 of 6 items passed, 19 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  antenna      1 of 1 items passed, 36 s
   PASS  coverage     3 of 3 items passed, 42 s
   PASS  crossings    6 of 6 items passed, 53 s
   PASS  macros       7 of 7 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 88 s
   FAIL  electrical   24 of 28 items passed, 113 s
   PASS  parasitics   3 of 3 items passed, 114 s
   PASS  corners      15 of 15 items passed, 115 s
   FAIL  slack        57 of 60 items passed, 116 s
   PASS  exceptions   3 of 3 items passed, 208 s
   PASS  constrained  26 of 26 items passed, 208 s
   PASS  clocks       15 of 15 items passed, 208 s
   PASS  sdc          32 of 32 items passed, 208 s
   PASS  power        3 of 3 items passed, 208 s
   PASS  routing      6 of 6 items passed, 258 s
   PASS  gatesim      18 of 18 items passed, 265 s
   PASS  ir           2 of 2 items passed, 309 s
   PASS  rtl          7 of 7 items passed, 312 s
   PASS  lvs          10 of 10 items passed, 366 s
   OPEN  mutants      1 of 2 items passed, 377 s
   PASS  drc          3 of 3 items passed, 954 s
   SIGNOFF FAIL xpic_beam (not signed off): 25 passed; failed: slack, electrical, record; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults

The run closed 25 checks, DRC and LVS among them. What failed:

- hold at the fast corner, -0.012 ns on 3 of 8,035 endpoints, from
  ``u_fir.sample0`` into the history SRAM's ``A_DIN``; the flow's own
  extraction had read +0.109 ns there;
- slew 0.3801 ns against the SRAM's 0.38 ns on ``u_taps.u_sram4`` ``A_ADDR[2]``
  at the fast corner;
- port buffers: 86 inputs (the ``cfg_*`` ports among them) meet logic with no
  buffer;
- record: runs/signoff.csv was not written, since the run failed.

A fix of all three in the flow (input port buffers, a 5% slew margin, a hold
margin of 0.15 ns at the clock tree) was tried on the same netlist: global
route then read -1.083 ns of setup, past the stage's gate of -0.625 ns, and
detailed routing was not started. The fixes belong in an ECO stage on the
routed database, which is not written yet. The diff of the attempt is not
committed.

.. list-table:: Figures of W-1
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow
     - +0.099 ns
   * - hold slack, fast
     - -0.012 ns
   * - power at the partition bench's workload
     - 135.4 mW
   * - IR drop (feeds of the R0 placement)
     - 0.534%, 6.41 mV
   * - clock latency, skew
     - 2.118 ns, 0.252 ns
   * - utilization
     - 66.5%
   * - wire length
     - 2,021,800 um
   * - router violations
     - 0

Runs after the ECO stage
------------------------

The ECO stage (run E-1, runs/eco.rst) took the hold, slew and port-buffer
misses of W-1. Three more whole runs followed.

- W-2 (commit 382c1a8, layout on 8 threads): 28 checks passed. The run
  failed only on its own pending list, whose ``record`` row nothing failed
  any more. An earlier try of W-2 had also failed ``rtl`` with a loop through
  ``out_hi[5]``, from the first version of the output-port split, which left
  the port's name on the inner net.
- W-4 (commit 1202904, layout on 6 threads, with the extra VDD and VSS feed
  at the logic column's edge): 27 passed, DRC and LVS among them. The
  routing check marked one Metal5 spacing on ``u_fir.part_im[2][3]`` at
  (883.7, 237.0) um, on a jog that the router had reported clean. The ECO
  now routes the nets of such a mark again (``flow/beam/eco_reroute.txt``).
- W-5 (commit 3a486d4) passed every check.
- W-7 (commit 66c557b) passed every check again after the SRAM assertion
  moved one edge later; the top's ``levels`` check needs the partition's
  run to be newer than its sources.

::

   PASS  electrical   28 of 28 items passed, 185 s
   PASS  slack        60 of 60 items passed, 186 s
   PASS  routing      6 of 6 items passed, 273 s
   PASS  ir           2 of 2 items passed, 315 s
   PASS  lvs          10 of 10 items passed, 393 s
   PASS  mutants      2 of 2 items passed, 412 s
   PASS  drc          3 of 3 items passed, 1090 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xpic_beam: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table:: Figures of W-1 and W-5
   :header-rows: 1

   * - figure
     - W-1
     - W-5
   * - setup slack, slow
     - +0.099 ns
     - +0.052 ns
   * - hold slack, fast
     - -0.012 ns
     - +0.107 ns
   * - IR drop, R0 feeds (VDD, VSS)
     - 0.534% (worst)
     - 0.544%, 0.591%
   * - power at the workload
     - 135.4 mW
     - 136.0 mW
   * - clock latency, skew
     - 2.118 ns, 0.252 ns
     - 2.109 ns, 0.342 ns
   * - utilization
     - 66.5%
     - 66.9%
   * - control mutants caught
     - 13 of 20
     - 14 of 20
   * - DRC, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0

The ``record`` check had no row to compare with; W-5 wrote runs/signoff.csv,
and later runs are held to it. The W-5 run uses the R0 feeds only; the MY
feeds are run apart (runs/power.rst).
