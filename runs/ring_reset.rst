Ring reset release
==================

Two faults in the ring's handling of its resets, found after release 1.3 by
reasoning over the RTL, and the top laid out again with the mended ring.

Cause and fix
-------------

The ring's transfer state and its request flop are released from
``ring_rst_n`` through two reset synchronizers, the second joined with
``rst_n``. Each first flop can resolve a rise near an edge one edge late, so
the two can release one ``ring_clk`` edge apart. With the request flop
released one edge later, an update on the first edge after the transfer
state's release set ``issued`` while ``request`` was still held low. No
request reached ``clk``, no acknowledge came back, and ``busy`` stayed high
until the next reset.

The flag that follows the ``clk`` domain's reset into the ring was reset to
"running" by the ring's own reset. For two edges after a ring reset inside a
``clk`` reset, a status read gave ``clk_in_reset`` 0 and an update was taken,
then cancelled, while the ``clk`` domain was still in reset.

The fix (commit 075f81a) takes a command only when both synchronizers have
released and the ``clk`` domain is seen running, and loads the held word only
then. The flag's synchronizer now has no reset, so it follows the ``clk``
domain through a ring reset and both of its edges stay synchronous to the
transfer state. Commands are taken from the fourth ``ring_clk`` edge after
``ring_rst_n`` rises and from the sixth after ``rst_n`` rises, one edge
earlier ignored or refused (Interface, Ring transfer). In the ``clk`` domain
the top and each partition release ``rst_n`` through their own
synchronizers. There ``u_align`` releases only to partitions that report
``sts_ready``, so an edge between them never reaches a port (Specification,
Resets).

RR-1: the ring's side alone, before and after
---------------------------------------------

``make ring-bench`` drives ``xpic_ring_serial`` with its two reset inputs
released at one edge and one edge apart either way round, a command at the
first edges after each, and a model of the ``clk`` side. On the ring before
the fix (commit 9d1522e's ``xpic_ring_serial.sv``):

::

   update, rst_n first: busy 8 cycles after the last command, status 0011
   update, rst_n first: later write: 0 requests raised, 0 seen by clk
   update, request_rst_n first: request raised at edge 1, which has no command the ring may take
   update, clk in reset: busy 8 cycles after the last command, status 1111
   update, clk in reset: request raised while the clk domain is in reset
   BENCH FAIL 10 errors

After the fix all eight cases pass, in both simulators (``ring-bench`` and
``ring-sim``). With each of the three terms of the new command condition
removed in turn, one case fails each time. The whole top's two-state
simulation releases every synchronizer at its nominal edge, so it cannot show
the first fault.

RR-2: the top's bench, ``ring_rst_n`` released ahead of ``rst_n``
-----------------------------------------------------------------

The run ``+test=reset_both`` now also releases ``ring_rst_n`` while ``rst_n``
stays low, with a status read and an update at the third and fourth
``ring_clk`` edges after the release. Before the fix the status read gave
``clk_in_reset`` 0 and the update was taken and later cancelled. After it,
every case reads ``clk_in_reset`` 1, the update is refused (``busy`` 0,
``overrun`` 1, ``cancelled`` 0) and nothing loads. The fault patch
tests/faults/ring_run_assumed.patch puts back the flag's old reset, and the
run fails on it:

::

   MISMATCH status read at edge 4 after ring_rst_n alone rose: ring status 0000 at edge 4 with rst_n low, expected 0100
   BENCH FAIL 1 mismatches

At the third edge the run also takes an ignored command (status 0000 for a
read), as the Interface allows one edge early, so there the fault passes;
the fourth edge catches it. The update is refused on the fault as well,
because the request flop's synchronizer, which ``rst_n`` also holds, now
gates every command.

M-7: make signoff with the mended ring
--------------------------------------

A clean clone of commit cc8f1ed, with an empty build on a new machine,
``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` alone (92 minutes). Both
levels were synthesized and laid out from the checkout. The partition's
netlist, layout and views came out byte for byte as in release 1.3, and the
top's views equal the manifest committed from the first build of this layout
(``rebuilt`` passes), so the layout repeats.

::

   STEP PASS xpic_beam-signoff (1636 s)   SIGNOFF PASS xpic_beam: 30 passed; not applicable: frozen, rebuilt, levels, record
   STEP PASS xpic_top-signoff (1770 s)    SIGNOFF PASS xpic_top: 32 passed; not applicable: frozen, record
   STEP PASS flat (212 s)                 setup +0.086 ns, hold +0.105 ns; insertion 1.794 to 2.525 ns
   STEP PASS clock-entry (30 s)           clk 2%, +6.1 ps; ring_clk 1%, +3.4 ps; ring_rst_n 2%; rst_n 5%
   STEP FAIL clock-trees (725 s)          partition 26 of 891 nets over 35%, top 5 of 1233 (pending, X-10)
   STEP PASS dft (20 s)                   42 of 42 chains shift; BIST passes on the final netlists
   STEP PASS power (1046 s)               partition R0 0.431%, MY 0.661% (share 0.72%); top 0.409% (share 0.88%);
                                          current density 50.0% / 44.8%; flat drop 1.776% (budget 2%)
   STEP PASS final-floorplan-xpic_beam, final-floorplan-xpic_top, final-spares-xpic_beam, final-spares-xpic_top, ci-fourstate

``record`` is not applicable in a run that records: the run wrote its
figures to runs/signoff.csv, committed with this record. The ``faults``
check ran its six patches that are not marked for a release at the top and
seven in the partition, all caught.

.. list-table:: Figures that moved from release 1.3 (M-6)
   :header-rows: 1

   * - figure
     - M-6
     - M-7
     - why
   * - top setup / hold (sign-off)
     - +0.083 / +0.107 ns
     - +0.092 / +0.124 ns
     - the top laid out again from a netlist with the mended ring
   * - top cells after synthesis, all / logic
     - 31,207 / 30,829
     - 31,022 / 30,655
     - the same; the synthesis is timing-driven, so a small change moves
       its buffering
   * - top wire length
     - 2.650 m
     - 2.465 m
     - the same
   * - arm's rows, top's cells / with tree and repair
     - 72.6% / 81.1%
     - 72.2% / 80.1%
     - the same
   * - flat setup / hold
     - +0.083 / +0.105 ns
     - +0.086 / +0.105 ns
     - the top's paths no longer the worst; both figures are the
       partition's
   * - insertion delay
     - 1.901 to 2.537 ns
     - 1.794 to 2.525 ns
     - the top's new tree
   * - power at the peak workload, block / partition
     - 597.4 / 136.8 mW
     - 574.4 / 131.0 mW
     - the workload at full scale (runs: Power, I-8)
   * - partition drop R0 / MY, top drop
     - 0.455% / 0.678%, 0.408%
     - 0.431% / 0.661%, 0.409%
     - the same
   * - current density, partition / top
     - 51.8% / 57.0%
     - 50.0% / 44.8%
     - the same, and the top's rails under new cells
   * - flat drop at 1.25 times
     - 1.817%
     - 1.776%
     - the same
   * - clock entry, ``rst_n`` coupled
     - 1%
     - 5%
     - the top's new routing beside it (limit 10%)

Not run here: ``make antenna-strict``, and the metal-only ECO rehearsals,
whose change lists were written for release 1.3's layouts. The top's whole
run planted only the faults that are not marked for a release; the release
run below plants them all, the new fault of RR-2 among them.

H-7: hand-off read-back of the new views
----------------------------------------

``make handoff-check`` on the build of M-7, commit bc231a2 (the views are
those of cc8f1ed and equal runs/handoff_manifest.txt).

::

   PASS slow setup: 458 ports compared, worst difference -0.191 ns at scan_in[9]
   PASS slow hold: 458 ports compared, worst difference +0.170 ns at scan_in[9]
   PASS fast setup: 458 ports compared, worst difference +0.085 ns at scan_out[4]
   PASS fast hold: 458 ports compared, worst difference +0.062 ns at scan_in[9]
   liberty_readback: 24 passed, 0 failed
   lef_readback: 6 passed, 0 failed

V-5: signoff run --release on the same build
--------------------------------------------

On the build of M-7 after H-7, commit bc231a2 (the same design, views and
recorded figures as cc8f1ed), the partition first, each with ``-j 8``
(17 and 65 minutes). Every fault is planted, those marked for a release too,
and ``record`` compares each run's figures with runs/signoff.csv as M-7
wrote it.

::

   SIGNOFF PASS xpic_beam: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  faults       7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed

   SIGNOFF PASS xpic_top: 33 passed; not applicable: frozen
   PASS  rebuilt      1 of 1 items passed
   PASS  levels       1 of 1 items passed
   PASS  faults       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed

The design is still not signed off, since the clock-tree item is pending
(X-10). This state was not named a release.
