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

Second fault: ``rst_n`` between ``ring_clk`` edges
---------------------------------------------------

The mend of commit 075f81a took a command on ``ready = rst_n & request_rst_n
& clk_running``, where ``request_rst_n`` came from a reset synchronizer that
``rst_n`` clears at once, at any time against ``ring_clk``. It reached the D
inputs of ``issued``, ``reading``, ``hold`` and ``overrun`` and the enable of
the held word's clock gate, none of which ``rst_n`` resets. With ``rst_n``
falling just before the edge of a command, some of them could see the
command taken and others refused, and a read could end with neither
``overrun`` nor ``cancelled`` set, or leave ``reading`` set so that a later
write shifted in read data. ``busy`` and the end of a read (``take_data``)
also read the request flop itself, which ``rst_n`` clears at once. A read
that the ``clk`` side had served, with ``rst_n`` falling just before the
edge at which the ring saw the acknowledge, ended with neither its data nor
``cancelled``, even in a zero-delay simulation.

The fix (commit b1afcae) decides every command and its outcome from signals
that change only at ``ring_clk`` edges. ``ready`` is the ring's own
synchronized reset and the ``clk`` domain seen running. The request flop is
reset by the ring's synchronized reset and ``clk_run_n`` together, so it is
released before ``ready`` can rise and still falls at once on either reset,
and ``u_request_rst_sync`` is gone. ``busy`` and ``take_data`` follow
``issued``, which is set and cleared with the request at edges. A command
taken in the two edges after ``rst_n`` falls is cancelled when the ring sees
the ``clk`` domain in reset. On the ``clk`` side the read data's clock gate
took its enable from ``request_seen & ~ack``, both reset by ``rst_n``, so
``ack`` falling first could open it once while ``rst_n`` asserted. The
strobe now uses ``served``, which follows ``ack`` but is set in reset, so
neither term can rise. Commands are still taken from the fourth
``ring_clk`` edge after ``ring_rst_n`` rises and from the sixth after
``rst_n`` rises, whichever way each synchronizer resolves.

RR-3: the ring's side alone, the reset falling either side of an edge
---------------------------------------------------------------------

``make ring-bench`` (commit 46523dc) now also gives an update, a read and a
served read twice each, with ``clk_run_n`` falling 0.1 ns before and 0.1 ns
after the deciding edge, and the two runs must end alike and legally. On
the ring of commit 672cba7, with its request reset tied to ``rst_n &
clk_run_n`` as the top drove it, the ten release cases pass and the new
cases fail:

::

   update, clk_run_n falls before E: refused, status 0010, clk side took no word
   update, clk_run_n falls after E: cancelled, status 1000, clk side took no word
   served read, clk_run_n falls before E: illegal, status 0000, clk side took word 00213579bdf, sr[31:0] 13579bdf
   served read, clk_run_n falls after E: completed, status 0000, clk side took word 00213579bdf, sr[31:0] a5c30f69
   BENCH FAIL 4 errors

On the mended ring all sixteen cases pass in both simulators: the update
and the read are cancelled either way round (status 1000), and the served
read completes with its data either way round.

RR-4: reset crossings of the whole top
--------------------------------------

``make reset-crossings`` (commit f185d62) lists every flop, memory or macro
input of the elaborated top whose data, enable or clock gate reaches a flop
that ``rst_n`` or ``ring_rst_n`` clears while its own reset does not. On the
RTL of commit 672cba7 it shows the fault above, among 418 folded groups:

::

   rst_n  u_ring.u_request_rst_sync.release_q  u_ring.u_serial.issued    1  1
   rst_n  u_ring.u_serial.request              u_ring.u_serial.reading   1  1
   rst_n  u_ring.u_serial.request              u_ring.u_serial.shift_reg 1 40
   rst_n  u_ring.u_regs.ack                    u_ring.u_regs.read_data   1 32

On the mended RTL none of these remain, and ``served`` replaces ``ack`` as a
source of ``read_data``. Every one of the 405 groups ends at a flop, memory
or macro input with no reset at all, so no reset lands on a flop that
another reset clears. We judged each group from the RTL (reasoned, not
simulated):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - destinations
     - why the reset leaves no lasting effect
   * - ``u_ring.u_serial.held`` (``ring_rst_n``)
     - The gate's enable is cut by ``ready`` at once. Where ``busy`` falls
       first, the word can still load at the edge at which ``ring_rst_n``
       asserts, but the ``clk`` side reads it within four ``clk`` cycles of
       the request's rise, before that edge (the held word's crossing
       reason).
   * - ``u_ring.u_regs.read_data`` (``rst_n``)
     - Both terms of the strobe fall in reset, so the gate cannot open.
   * - ``u_align`` release and slot registers, the partitions' input
       registers, ``u_iso`` data registers
     - Taken only under a valid flag that the reset clears.
   * - SRAM pins and bypass registers of the partitions and ``u_iso``
     - Every reset initializes all 256 words of each SRAM before the block
       reports ready.
   * - ``u_upd``, ``u_err``, ``u_fir`` data and the collars' address and
       data registers
     - Written back or compared only under a write enable, stage update or
       BIST enable that the reset clears.

The listing follows only one stage from a reset, sees no latches, macros'
insides or timing, and leaves scan paths out (``test_mode`` 0). The race
at the held word's gate is reasoned, not timed.

The three fault patches on the ring, which only a release plants, follow
the new RTL (two were rewritten for it). Each was applied to commit 911cce7
and the top's bench run on it with ``signoff run --only design,bench``:

::

   ring_reset_loads   fail run/test=reset_xfer: BENCH FAIL 719 mismatches
   ring_toggle        fail run/test=init_bist: BENCH FAIL 1 mismatches
   ring_run_assumed   fail run/test=reset_both: BENCH FAIL 3 mismatches

On this ring the clk-running flag's old reset also lets the update at the
third and fourth edges be taken and then cancelled (status 1100), where the
ring of RR-2 refused it.

M-8: make signoff with the ring decided at edges
-------------------------------------------------

A clean clone of commit 44c3f0e, ``make signoff THREADS=10
SIGNOFF_FLAGS=--record`` alone (95 minutes, with CI of the next commit
running beside it for the last 11). Both levels were synthesized and laid
out from the checkout; the partition came out byte for byte as in release
1.3, and the top equal to the layout kept in X-12 and to the committed
manifest (``rebuilt`` is judged at a release).

::

   STEP PASS xpic_beam-signoff (1681 s)   SIGNOFF PASS xpic_beam: 30 passed; not applicable: frozen, rebuilt, levels, record
   STEP PASS xpic_top-signoff (2043 s)    SIGNOFF PASS xpic_top: 32 passed; not applicable: frozen, record
   STEP PASS flat (240 s)                 setup +0.085 ns, hold +0.098 ns; insertion 1.898 to 2.537 ns
   STEP PASS clock-entry (33 s)           clk 1%, +4.6 ps; ring_clk 3%, +9.9 ps; ring_rst_n 2%; rst_n 1%
   STEP FAIL clock-trees (676 s)          partition 26 of 891 nets over 35%, top 5 of 834 (pending, X-12)
   STEP PASS dft (19 s)                   42 of 42 chains shift (446 to 461 flops); BIST passes on the final netlists
   STEP PASS power (958 s)                partition R0 0.431%, MY 0.661% (share 0.72%); top 0.420% (share 0.88%);
                                          current density 50.0% / 46.4%; flat drop 1.770% (budget 2%)
   STEP PASS final-floorplan-xpic_beam, final-floorplan-xpic_top, final-spares-xpic_beam, final-spares-xpic_top, ci-fourstate

The run wrote its figures to runs/signoff.csv. The top's mutants gave 26 of
30 and 18 of 20 in control logic, above the bars; the new survivor, the
ring's reset synchronizer stuck released, is answered in W-14.

.. list-table:: Figures that moved from M-7
   :header-rows: 1

   * - figure
     - M-7
     - M-8
     - why
   * - top setup / hold (sign-off)
     - +0.092 / +0.124 ns
     - +0.085 / +0.098 ns
     - the top laid out again from the new netlist; its tree is a new one
       (757 buffers against 1,154), and the ECO rounds add hold buffers at
       the channel and scan inputs
   * - top cells after synthesis, all / logic
     - 31,022 / 30,655
     - 30,911 / 30,545
     - the same; the synthesis is timing-driven
   * - top wire length
     - 2.465 m
     - 2.520 m
     - the same
   * - arm's rows, top's cells / with tree and repair
     - 72.2% / 80.1%
     - 72.5% / 81.2%
     - the same
   * - flat setup / hold
     - +0.086 / +0.105 ns
     - +0.085 / +0.098 ns
     - the top's paths
   * - insertion delay
     - 1.794 to 2.525 ns
     - 1.898 to 2.537 ns
     - the top's new tree
   * - power at the peak workload, block / partition
     - 574.4 / 131.0 mW
     - 575.0 / 131.0 mW
     - the same
   * - top drop, current density at the top, flat drop
     - 0.409%, 44.8%, 1.776%
     - 0.420%, 46.4%, 1.770%
     - the top's new cells on its rails
   * - clock entry, ``ring_clk`` with the coupling doubled
     - 1%, +3.4 ps
     - 3%, +9.9 ps
     - a partition output routed beside it in the channel's mouth (limit
       10 ps)
   * - clock trees at the top: nets over 35%, setup, hold slow / fast
     - 5, -0.478, -0.264 / -0.134 ns
     - 5, -0.563, -0.012 / -0.078 ns
     - X-11 and X-12

W-14: the top's whole sign-off with the extended bench
------------------------------------------------------

M-8's top gave 18 of 20 control mutants caught. The new survivor held the
output of ``u_ring.u_ring_rst_sync`` released, so that ``ring_rst_n``
reached no flop of the ring, and every run passed on it: the write after a
ring reset is taken whole when the ring was never reset. Commit 911cce7
has ``+test=reset_ring`` set ``overrun`` with an update refused while the
ring is busy before its reset pulse, so the status read after the reset must
find it cleared (Interface, Resets). With the ring's synchronized reset tied
high, the run fails:

::

   [57848.7 ns] MISMATCH ring status 0010 after ring_rst_n and one write
   BENCH FAIL 1 mismatches

The top's whole sign-off was then run again on M-8's build with the bench of
commit 911cce7 (``make xpic_top-signoff THREADS=8 SIGNOFF_FLAGS=--record``,
32 minutes, beside CI):

::

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed        lines 96.9%, branches 94.7%
   PASS  mutants      2 of 2 items passed        26 of 30, 19 of 20 in control logic
   PASS  faults       6 of 6 items passed        10 more are planted only at a release
   SIGNOFF PASS xpic_top: 32 passed; not applicable: frozen, record

Its recorded figures equal M-8's. The five survivors are those of M-7's
draw: four in the 30 drawn over all modules (clock-gate test enables twice,
an align pick on a lane that is not valid, a BIST element before the March
starts; runs/function.rst, F-2) and, in control logic, the BIST's wait-count
compare held true, which was not answered here.

H-8: hand-off read-back of the new views
----------------------------------------

``make handoff-check`` on the build of M-8 after W-14 (the views are those
of commit 44c3f0e and equal runs/handoff_manifest.txt), 2 minutes.

::

   PASS slow setup: 458 ports compared, worst difference -0.208 ns at scan_in[8]
   PASS slow hold: 458 ports compared, worst difference +0.176 ns at scan_in[8]
   PASS fast setup: 458 ports compared, worst difference -0.087 ns at scan_in[8]
   PASS fast hold: 458 ports compared, worst difference +0.070 ns at scan_in[8]
   liberty_readback: 24 passed, 0 failed
   lef_readback: 6 passed, 0 failed

The worst port moved from 0.191 ns (H-7) to 0.208 ns, at a scan input as
before.
