Release runs
============

M-1: make signoff from a clean checkout
---------------------------------------

Commit 433878f cloned into an empty folder with an empty build folder, and
``make signoff THREADS=6`` alone. The final DEFs and synthesized netlists of
both levels had the same checksums as those of O-6 and T-O6.

::

   STEP PASS xpic_beam-signoff (1291 s)   SIGNOFF PASS xpic_beam: 30 passed
   STEP PASS xpic_top-signoff (2781 s)    SIGNOFF OPEN xpic_top (not signed off): 30 passed; open: goals
   STEP PASS flat (196 s)
   STEP PASS dft (14 s)
   STEP PASS power (679 s)
   STEP PASS final-floorplan-xpic_beam (14 s)
   STEP PASS final-floorplan-xpic_top (13 s)
   STEP PASS ci-fourstate (3 s)
   8 passed, 0 failed

A level whose only misses are listed as pending gives SIGNOFF OPEN and exit
0, so the step passes; the top is not signed off.

V-1: signoff run --release
--------------------------

On the same checkout after M-1. Partition:

::

   N/A   frozen       the configuration freezes nothing 
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed,
   PASS  design       14 of 14 items passed,
   PASS  size         2 of 2 items passed,
   PASS  bench        13 of 13 items passed,
   PASS  structure    6 of 6 items passed,
   PASS  placement    3 of 3 items passed,
   PASS  antenna      1 of 1 items passed,
   PASS  grid         7 of 7 items passed,
   PASS  crossings    6 of 6 items passed,
   PASS  equiv        6 of 6 items passed,
   PASS  macros       7 of 7 items passed,
   PASS  coverage     3 of 3 items passed,
   PASS  parasitics   3 of 3 items passed,
   PASS  electrical   28 of 28 items passed,
   PASS  corners      15 of 15 items passed,
   PASS  slack        60 of 60 items passed,
   PASS  constrained  26 of 26 items passed,
   PASS  clocks       15 of 15 items passed,
   PASS  exceptions   3 of 3 items passed,
   PASS  sdc          32 of 32 items passed,
   PASS  routing      6 of 6 items passed,
   PASS  power        3 of 3 items passed,
   PASS  gatesim      20 of 20 items passed,
   PASS  rtl          7 of 7 items passed,
   PASS  ir           2 of 2 items passed,
   PASS  mutants      2 of 2 items passed,
   PASS  lvs          10 of 10 items passed,
   PASS  drc          3 of 3 items passed,
   N/A   levels       no macro is a hardened
   PASS  goals        1 of 1 items passed,
   N/A   faults       no [[fault]] is listed for
   PASS  record       16 of 16 items passed,
   SIGNOFF PASS xpic_beam: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing 
   PASS  lock         2 of 2 items passed,
   PASS  design       14 of 14 items passed,
   PASS  size         2 of 2 items passed,
   PASS  structure    6 of 6 items passed,
   PASS  antenna      1 of 1 items passed,
   PASS  placement    3 of 3 items passed,
   PASS  equiv        6 of 6 items passed,
   PASS  grid         7 of 7 items passed,
   PASS  crossings    10 of 10 items passed,
   PASS  parasitics   3 of 3 items passed,
   PASS  electrical   28 of 28 items passed,
   PASS  corners      15 of 15 items passed,
   PASS  slack        69 of 69 items passed,
   PASS  routing      6 of 6 items passed,
   PASS  drc          3 of 3 items passed,
   PASS  lvs          11 of 11 items passed,
   PASS  bench        16 of 16 items passed,
   PASS  macros       11 of 11 items passed,
   PASS  coverage     3 of 3 items passed,
   PASS  constrained  26 of 26 items passed,
   PASS  clocks       24 of 24 items passed,
   PASS  exceptions   3 of 3 items passed,
   PASS  sdc          33 of 33 items passed,
   PASS  rtl          7 of 7 items passed,
   PASS  gatesim      24 of 24 items passed,
   PASS  power        4 of 4 items passed,
   PASS  ir           2 of 2 items passed,
   PASS  mutants      2 of 2 items passed,
   PASS  levels       1 of 1 items passed,
   FAIL  goals        1 of 2 items passed,
   N/A   faults       no [[fault]] is listed for
   PASS  record       16 of 16 items passed,
   SIGNOFF FAIL xpic_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The top's goals item fails on ``die_area_um2`` (7.2553e+06, at most 7e+06):
the release bars take the pending row as a failure. Both release runs note
that the kit's extra DRC rules were not run for a release of over 10,000
cells.

M-2: make signoff on the 7 mm2 outline
--------------------------------------

Commit 4f028cd cloned into an empty folder with an empty build folder, and
``make signoff THREADS=10`` alone, with an empty HOME. The partition's final
DEF has the same checksum as that of O-6, and the top's as that of the run
that chose its layout (T-O10).

::

   STEP PASS xpic_beam-signoff (986 s)    SIGNOFF PASS xpic_beam: 30 passed
   STEP FAIL xpic_top-signoff (2091 s)    SIGNOFF FAIL xpic_top (not signed off): 30 passed; failed: record
                                          fail core_area_um2: 1.1097e+06, recorded as 1.2195e+06
                                          fail die_area_um2: 6.9979e+06, recorded as 7.2553e+06
   STEP PASS flat (192 s)                 setup +0.098 ns, hold +0.094 ns; insertion 1.935 to 2.660 ns
   STEP PASS dft (18 s)                   8 of 8 and 42 of 42 chains shift; BIST passes
   STEP PASS power (721 s)                current density 51.4% / 44.5%; flat drop 1.643% (budget 2%)
   STEP PASS final-floorplan-xpic_beam (15 s)
   STEP PASS final-floorplan-xpic_top (13 s)
   STEP PASS ci-fourstate (3 s)
   7 passed, 1 failed

The top's run passed every other check: DRC, LVS, routing, slack (setup
+0.142 ns, hold +0.109 ns), gate-level runs 24 of 24, IR (VDD 0.238%, VSS
0.417% of 0.88%) and both goals (die 6.9979e+06 um2, at most 7e+06). The
record check holds the figures within 2% of runs/signoff.csv, which still
held those of the 99-row top. They were written by sign-off's own ``--record``
on the same build (size, power, slack, exceptions, constrained, parasitics,
routing, goals, design and placement) and committed as 3f9ed35, which changes
nothing else.

T-O11: the top's whole sign-off on the recorded figures
-------------------------------------------------------

The same build as M-2, its checkout moved to 3f9ed35, and the top's whole
sign-off run again:

::

   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        69 of 69 items passed   (setup +0.142 ns, hold +0.109 ns)
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed     (VDD 0.238%, VSS 0.417% of 0.88)
   PASS  gatesim      24 of 24 items passed
   PASS  goals        2 of 2 items passed     (die_area_um2 6.9979e+06, at most 7e+06)
   PASS  record       16 of 16 items passed
   SIGNOFF PASS xpic_top: 31 passed; not applicable: frozen, rebuilt, faults

With the partition's SIGNOFF PASS of M-2 on the same GDS (``levels`` passes),
both levels are signed off.

M-3: make signoff on the final commit
-------------------------------------

Commit 60c4062 cloned into an empty folder with an empty build folder, and
``make signoff THREADS=6`` alone, with a separate HOME. Both final DEFs have
the same checksums as those of M-2.

::

   STEP PASS xpic_beam-signoff (1123 s)   SIGNOFF PASS xpic_beam: 30 passed
   STEP PASS xpic_top-signoff (2484 s)    SIGNOFF PASS xpic_top: 31 passed
   STEP PASS flat (200 s)                 setup +0.098 ns, hold +0.094 ns; insertion 1.935 to 2.660 ns
   STEP PASS dft (17 s)
   STEP PASS power (762 s)                current density 51.4% / 44.5%; flat drop 1.643% (budget 2%)
   STEP PASS final-floorplan-xpic_beam (12 s)
   STEP PASS final-floorplan-xpic_top (13 s)
   STEP PASS ci-fourstate (3 s)
   8 passed, 0 failed

A clean clone of the same commit with an empty HOME also passed ``.ci/run``,
13 of 13 steps, in 23 minutes.

M-4: make signoff for release 1.1
---------------------------------

Commit e126ad0 cloned into an empty folder with an empty build folder and a
separate HOME, and ``make signoff THREADS=6`` alone (65 minutes). The final
DEFs of both levels have the same checksums as those of M-3. The partition's
whole sign-off ran once: the top's step found its report and did not run it
again.

::

   STEP PASS xpic_beam-signoff (1287 s)   SIGNOFF PASS xpic_beam: 31 passed; not applicable: frozen, rebuilt, levels
   STEP PASS xpic_top-signoff (1813 s)    SIGNOFF PASS xpic_top: 33 passed; not applicable: frozen
   STEP PASS flat (178 s)                 setup +0.098 ns, hold +0.094 ns; insertion 1.935 to 2.660 ns
   STEP PASS dft (15 s)                   42 of 42 chains shift; BIST passes
   STEP PASS power (587 s)                current density 51.4% / 44.5%; flat drop 1.643% (budget 2%)
   STEP PASS final-floorplan-xpic_beam (11 s)
   STEP PASS final-floorplan-xpic_top (11 s)
   STEP PASS ci-fourstate (3 s)
   8 passed, 0 failed

The top's step built the hand-off views first, and its sign-off compared them
with the committed manifest:

::

   PASS  rebuilt      1 of 1 items passed     (runs/handoff_manifest.txt equals build/handoff/MANIFEST.txt)
   PASS  faults       5 of 5 items passed     (9 faults are planted only at a release)

H-4: hand-off read-back for release 1.1
---------------------------------------

``make handoff`` and ``make handoff-check`` on the build of M-4. Every port
of the top's timing model lies within 0.213 ns of flat timing, and both LEFs
match their GDS.

::

   PASS slow setup: 458 ports compared, worst difference -0.213 ns at scan_in[8]
   PASS slow hold: 458 ports compared, worst difference +0.185 ns at scan_in[8]
   PASS fast setup: 458 ports compared, worst difference -0.089 ns at scan_in[8]
   PASS fast hold: 458 ports compared, worst difference +0.070 ns at scan_in[8]
   liberty_readback: 24 passed, 0 failed
   lef_readback: 6 passed, 0 failed

V-2: signoff run --release for release 1.1
------------------------------------------

On the build of M-4, after H-4, the partition first (12 minutes), then the
top (44 minutes). Every fault is planted, those marked for a release too.

::

   SIGNOFF PASS xpic_beam: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  faults       7 of 7 items passed     (5 bench patches, utilization, current density)
   PASS  mutants      2 of 2 items passed     (29 of 30, 14 of 20 in control logic)
   PASS  record       16 of 16 items passed

   SIGNOFF PASS xpic_top: 33 passed; not applicable: frozen
   PASS  rebuilt      1 of 1 items passed     (runs/handoff_manifest.txt equals build/handoff/MANIFEST.txt)
   PASS  levels       1 of 1 items passed
   PASS  faults       14 of 14 items passed   (7 bench patches, 7 command faults)
   PASS  mutants      2 of 2 items passed     (26 of 30, 19 of 20 in control logic)
   PASS  record       16 of 16 items passed

Each bench patch failed the run that its design review row names, for
example::

   ring_toggle        caught by bench:run/test=init_bist: MISMATCH outputs resumed 313 cycles after the event, later than 293
   init_no_wait_only  caught by bench:run/test=init: sts_ready rose 258 cycles after the request, before the wait and 256 words
   sram_no_bypass     caught by bench:run/test=hazard: Assertion failed in xpic_beam_tb.dut.u_hist.u_sram.ports_apart

Each command fault failed its check with the line it names (``FAIL
utilization:``, ``FAIL current density:`` at both levels, ``FAIL flat
drop:``, ``FAIL func slow setup top_to_partition: no paths``, ``FAIL func
slow clock slew:``, ``FAIL chain 32:``, ``FAIL slow setup:``, ``FAIL xpic_top
pins:``). Faults that would need a new layout were left out: a slower clock
tree against the insertion limit, a denser placement against utilization,
and a sparser grid; the damaged constraints, DEF widths and netlists stand
in for them.
