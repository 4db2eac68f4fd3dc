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
a scratch mutant, and none changes a port under the specified protocols:

- 93, the collision check of ``u_taps.u_sram1`` ignoring ``rd_en``: it acts
  only without a read, and then shows the written word on the read data for
  one cycle, which no output uses;
- 99, the read of ``u_taps.u_sram4`` not suppressed on a collision: the
  sample still gets the bypass data, and only the SRAM's own output register
  differs until the next read (the wrapper's assertion catches it, but the
  mutant runs drop assertions);
- 106, no BIST block on ``u_taps.u_sram0`` writes: the extra write lands
  before ``BIST_EN`` rises, March C- writes every word before reading, and
  initialization rewrites them after;
- 95 and 108, the collar's data-register enable: they differ only at the
  edges that fall in the two idle cycles around each ``BIST_EN`` change;
- 96, ``port_en`` without reset: it differs only if ``mbist_en`` is high
  while ``rst_n`` is low, and the top clears ``BIST_EN`` with the same reset
  and raises it again no sooner than 18 cycles later.
