Testbenches and mutants
=======================

F-1 ran the partition's bench, coverage and mutants through sign-off. All 9
runs and coverage pass; the mutants check failed in control logic:

::

   FAIL  mutants      1 of 2 items passed, 105 s
         fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

Each of the 7 survivors was worked through. Two remove a read or write guard
that the wrappers' same-edge bypass makes redundant (93, 99, 102, 106), and
three touch the BIST collar's data-register enable and the reset of
``port_en`` (95, 96, 108), which the two idle cycles around each ``BIST_EN``
change make equivalent. No stimulus that the specification allows changes a
port, so the miss is listed in signoff/pending and the design is unchanged.

F-2 ran the top's bench and mutants. The first run caught 23 of 30:

::

   fail all: 76.667 % (at least 85), 23 of 30 caught

The top bench then gained weight saturation of both signs, alignment cases
that walk a lost sample through every buffer slot and the tie rule, a second
BIST without reset and a status read across the fall of ``mbist_en``:

::

   PASS  bench        16 of 16 items passed, 233 s
   PASS  mutants      2 of 2 items passed, 455 s

The four survivors left change outputs only while their valid is low, or
nothing at all (clock-gate test enables, an align pick forced on a lane that
is not valid, a BIST element before the March starts).

F-3 added the partition run ``+test=test_mode``: normal traffic to spread the
taps, then traffic with ``test_mode`` high (every clock gate open), gaps and
repeats, an initialization request, updates switched off and on again, and a
read-back in functional mode. With the gates open, the taps' write register
reloads in every cycle, so a write enable stuck on corrupts the taps by about
cycle 855. The control score rose to the bar:

::

   control pass 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)

We read the specification as allowing traffic while ``test_mode`` is high:
it only holds the synchronized reset inactive and opens the clock gates, and
is static within each mode. Each of the six control survivors left was run as
a scratch mutant, and none changes a specified output under the specified
protocols:

- 93, the collision check of ``u_taps.u_sram1`` ignoring ``rd_en``: a
  write-back in a cycle with no read selects the bypass word one cycle later,
  when no sample uses the read data. Only the FIR stages of a gap load it,
  which they do only with ``test_mode`` or ``scan_en`` high, so it shows on
  ``out_*`` while ``out_valid`` is low, where no value is specified;
- 99, the read of ``u_taps.u_sram4`` not suppressed on a collision: the
  sample still gets the bypass word, and the macro's model puts the old word
  into the capture register, which the next read overwrites. It shows in the
  same way as 93, and otherwise only to the wrapper's assertion, which the
  mutant runs drop;
- 106, no BIST block on the tap writes: the one extra write is an
  initialization word at the edge before ``BIST_EN`` rises, and only when
  BIST starts during an initialization, which the top's controller never
  does. Only a BIST read ahead of the first March C- write could see it, and
  the word it finds is what an initialization one cycle further on would have
  left, which the specification does not pin down;
- 95 and 108, the collar's data-register enable: they lose the address and
  data of a command issued in the first two (95) or the first (108) cycles of
  ``mbist_en``, which must be idle because they carry the ``BIST_EN`` change;
- 96, ``port_en`` without reset: it differs only while ``mbist_en`` is high
  with ``rst_n`` low, and the top clears ``BIST_EN`` with the same reset.
  Even with ``mbist_en`` held high through a reset and lowered two cycles
  after the release, it only delays ``sts_ready`` by two cycles, inside the
  272-cycle bound.

F-4 tried the six survivors again from the partition's ports, with a scratch
differential bench that prints every output in every cycle and a hand-made
copy of the RTL for each mutant. The run covered traffic with gaps and
repeats at distances 1 to 13 in func mode and with ``test_mode`` and
``scan_en`` high alone and together, configuration updates in quiet periods
and in traffic, ``rst_n`` in traffic in func mode and in test mode,
``test_mode`` falling during reset, and BIST entered after a drain, during an
initialization, straight after reset, with ``scan_en`` or ``test_mode`` high,
with 0 to 4 idle cycles before the first command, with reads before the first
write, re-entered soon after an exit, and cut by ``rst_n`` together with
``mbist_en`` at four offsets. Three seeds gave the same picture:

.. list-table:: Where each mutant's trace differs from the RTL's
   :header-rows: 1
   :widths: 14 86

   * - mutant
     - differences
   * - 93, 99
     - ``out_*`` with ``out_valid`` low, only while ``test_mode`` or
       ``scan_en`` is high; ``out_valid``, ``out_tag``, the counters,
       ``sts_ready`` and ``mbist_err`` never differ
   * - 106
     - ``mbist_err`` of the tap SRAMs 0 and 1, for the one address the
       initialization would have written next, when BIST reads every address
       before writing and was entered during an initialization
   * - 95
     - ``mbist_err`` for a read issued in the second cycle of ``mbist_en``,
       and after a reset that left ``mbist_en`` high
   * - 108
     - ``mbist_err`` for a read issued in the first cycle of ``mbist_en``,
       and after a reset that left ``mbist_en`` high
   * - 96
     - ``sts_ready`` two cycles late, only when ``mbist_en`` stayed high
       through a reset and fell two cycles after the release

Each difference needs stimulus that the specification rules out, or shows
in data that it leaves open, so no bench run was added and the reasons above
were rewritten from these traces. Checking ``out_*`` while ``out_valid`` is
low would catch 93 and 99, but the test would then fix values that neither
Interface nor the model define. The score is unchanged:

::

   before  PASS  mutants  2 of 2 items passed, 85 s
           control: 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)
           all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
   after   PASS  mutants  2 of 2 items passed, 102 s
           control: 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)
           all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)

All 10 bench runs still pass on the RTL. The lock check of the same command
failed in both runs, because the locked limits files differ from this
branch's copies. That is outside this record and was left alone.
