Top sign-off
============

Each whole run of ``xpic_top`` reads the partition's views (LEF, Liberty per
corner, GDS) from its build, and its ``levels`` check needs a passing whole
run of the partition on the same sources. A run takes about 25 minutes on 8
threads, DRC of the flat 8.2 mm2 layout about 13 of them; the kit's extra
rules are left out, as a release does above 10,000 cells.

W-3
---

W-3 was the first whole run, on the layout of commit 382c1a8. It passed 27
checks, DRC, LVS, slack, electrical and IR among them, and failed three:

- ``gatesim``, every run of the synthesized netlist, in cycle one: the
  SRAM wrapper's port assertion in ``u_beam3.u_hist`` sampled the partition's
  random start state at the first clock edge, before the reset that was
  already low had cleared the enables;
- ``crossings``, on a ``[[crossing]]`` entry for ``mbist_en``, which the
  constraints time as a synchronous input, so no crossing starts there;
- ``levels``, because the partition's own run had not passed yet.

The crossing entry was removed. A first fix of ``gatesim`` in the testbench,
dropping both resets just after time zero, did not help, since a partition
register that starts with its synchronized reset already low sees no edge.

W-6
---

W-6 ran on commit 3a486d4 (partition W-5 passed on the same layout). It
passed 28 checks and failed ``gatesim`` the same way, and ``levels``: the
partition's passing report was older than the assertion change below.

::

   PASS  slack        69 of 69 items passed, 354 s
   PASS  drc          3 of 3 items passed, 751 s
   PASS  routing      6 of 6 items passed, 834 s
   PASS  lvs          11 of 11 items passed, 930 s
   FAIL  gatesim      0 of 24 items passed, 980 s
   PASS  ir           2 of 2 items passed, 996 s
   PASS  mutants      2 of 2 items passed, 1305 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL xpic_top (not signed off): 28 passed; failed: gatesim, levels

The assertion now judges the ports from the second clock edge on (commit
66c557b). Synthesis gives the same netlists at both levels with it, and a
copy of the wrapper without its same-edge read suppression still trips it
in the partition's hazard run.

.. list-table:: Figures of W-6
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow
     - +0.083 ns
   * - hold slack, fast
     - +0.118 ns
   * - power at the workload, with the four partitions
     - 593.9 mW
   * - IR drop, ten feed points per rail
     - 0.641% (VSS)
   * - clock latency, skew
     - 2.802 ns, 0.133 ns
   * - coverage, lines and branches
     - 96.9%, 94.7%
   * - mutants, all and control
     - 26 of 30, 19 of 20
   * - cells of both levels
     - 139,540
   * - throughput in the workload run
     - 1280 Msample/s

W-8
---

W-8 ran on commit 66c557b, with the partition's W-7 passing on the same
sources. It passed 29 checks, ``levels`` among them, and failed only
``gatesim``: every run reported an unexpected output "at cycle 0". The
testbench's clock may fall at time zero from its random start, and the
output monitor then recorded the netlist's random ``rtr_valid`` before any
clock edge or reset. A probe on the synthesized netlist showed
``rtr_valid`` low through the whole reset. The monitor now judges outputs
from the first clock edge on; the RTL runs pass with it, and the top's whole
run has to be repeated to show the gate-level runs passing.

::

   PASS  drc          3 of 3 items passed
   FAIL  gatesim      0 of 24 items passed, 998 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL xpic_top (not signed off): 29 passed; failed: gatesim

W-9
---

W-9 repeated the top's whole run on commit 0c2f280 with the monitor fixed.
It passed 29 checks again, and ``gatesim`` now passes 10 of its 24 runs. The
runs that fail start from the second random seed, and all read the same
status register late in the run:

::

   FAIL  gatesim      10 of 24 items passed, 960 s
   fail synth/test=workload: fails from seed2: BENCH FAIL 1 mismatches, after:
     MISMATCH workload: register 0x16 reads 000002bf, expected 00000000 (mask 0000ffff)

Register 0x16 is beam 2's drop count (``beam_drop[47:32]`` in the ring's
register file). The count comes from the partition's ``sts_drop_count``, so
some part of that path keeps a value from the random start that the RTL runs
do not show. The cause is not found yet; the item stays pending.

Gate-level runs after W-9
-------------------------

A probe bound into the bench on W-9's synthesized netlist showed the cause.
The partitions run as RTL inside the top's netlists. From the second seed
beam 2 starts with ``u_reset_sync.release_q`` at 0, so its ``rst_sync_n`` is
low from time zero and never falls when ``rst_n`` does. The drop counter's
clock gate starts shut (latch state 0) and ``drop_p`` and ``count_clear`` are
low in reset, so ``drop_gclk`` never rises. The counter therefore saw no edge
of its clock or its reset and kept its start value to the end:

::

   t=0 ns       beam2 release_q=0 rst_sync_n=0 drop_count=02bf hazard_count=adfc
   t=1 ns       rst_n falls (no edge on beam 2's rst_sync_n)
   t=315.6 ns   beam2 rst_sync_n rises, drop_count=02bf
   t=75604.6 ns MISMATCH hazard: register 0x16 reads 000002bf, expected 00000000

The hazard counter of the same beam started with its gate latch at 1, got a
clock edge in reset and was cleared. In silicon the flops' reset is
level-sensitive and clears both counters, so the RTL stays as it is. The
testbench now releases ``rst_n`` for two ``clk`` edges after the power-up
reset and asserts it again for its minimum length, and beam 2's counter
clears at the second fall (t=316.6 ns). Sign-off's gate-level runs alone, on
W-9's netlists of both levels:

.. list-table::
   :header-rows: 1

   * - level
     - before (W-9)
     - after
   * - ``xpic_top``
     - 10 of 24 items, 41 of 48 runs on each netlist
     - 24 of 24 items, 48 of 48 runs on each netlist
   * - ``xpic_beam``
     - 20 of 20 items (W-7)
     - 20 of 20 items, 40 of 40 runs on each netlist

The RTL benches of both levels pass, and so do the top's ``design`` and
``bench`` checks. The whole run of the top has not been repeated, so the top
is not signed off yet.

W-10: the top's figures on the shielded clock entry
---------------------------------------------------

The top's whole sign-off with ``--record`` on the build of becfd87 (scratch
build clk2, the layouts of X-2), after ``make handoff`` had written the new
manifest and it was committed. Every check passed; ``record`` is not
compared on the run that writes the figures.

::

   PASS  rebuilt      1 of 1 items passed
   PASS  slack        69 of 69 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  faults       6 of 6 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xpic_top: 32 passed; not applicable: frozen, record

Setup is +0.060 ns (release 1.1: +0.142 ns), on a path inside the top's
isolation logic in the arm, ``u_iso.z[43]`` to ``u_iso.grad_q[25]``; hold
+0.101 ns (+0.109 ns); 597.4 mW (596.7 mW); 1438 excepted endpoints (1432).
The arm was placed, given its tree and routed again from the new floorplan,
whose south pins, shields and blocked channel layers changed, so its paths
came out different. Commit 9f0401b holds these figures.
