Specification
=============

Tatabanya-XPIC is the cross-polarization and beam-isolation canceller for one
group of four co-frequency beams of the payload processor. It is built in IHP
SG13G2 at 160 MHz (6.25 ns) as the block ``xpic_top``, which holds four copies
of one hardened partition, ``xpic_beam``, one per beam. A partition removes the
leakage between its beam's horizontal (H) and vertical (V) streams with an
adaptive 2x2 complex FIR per subchannel. The top aligns the four input
streams, subtracts from each beam a weighted copy of its neighbor, and holds
the configuration ring and the memory BIST. Every beam moves one sample per
polarization per cycle, 1.28 Gsample/s for the block.

What is seen at the ports and registers, with the arithmetic, is specified in
Interface and is not repeated here. Sizes below are estimates from the kit's
data until the first synthesis and placement replace them.

Data flow and units
-------------------

Samples move from west to east across the die.

- The ``chn_*`` port registers and ``u_align`` sit at the west end of the top.
  ``u_align`` releases one tag to all four partitions in the same cycle, and
  the partitions run in lockstep.
- Each partition registers its inputs, filters them, and closes its own
  adaptation loop. Both errors use both outputs, so every tap update couples
  the polarizations.
- ``u_iso`` takes the four partition outputs, subtracts the neighbor (beam
  ``b ^ 1``, pairs 0-1 and 2-3) and adapts its weights. The results leave
  through the ``rtr_*`` port registers at the east end.
- ``u_ring`` runs on ``ring_clk`` and reaches every configuration and status
  register through one clock-domain crossing. ``u_mbist`` tests all 27 SRAMs
  through their BIST ports.

.. list-table:: Levels and units
   :header-rows: 1
   :widths: 14 18 68

   * - level
     - instance
     - function
   * - ``xpic_top``
     - ``u_align``
     - stream alignment, one 6-entry buffer per beam
   * -
     - ``u_iso``
     - beam isolation, weights in 3 SRAMs
   * -
     - ``u_ring``
     - configuration register ring and its crossing to ``clk``
   * -
     - ``u_mbist``
     - memory BIST controller for all 27 SRAMs
   * -
     - ``u_beam0`` to ``u_beam3``
     - the four ``xpic_beam`` partitions
   * - ``xpic_beam``
     - ``u_fir``
     - 2x2 complex FIR
   * -
     - ``u_err``
     - direct and cross error terms
   * -
     - ``u_upd``
     - sign-data tap update, rounding, saturation and write-back
   * -
     - ``u_taps``
     - 5 tap SRAMs
   * -
     - ``u_hist``
     - 1 SRAM with each subchannel's previous sample
   * -
     - ``u_ctl``
     - tag hazard check, tap initialization, status counters
   * -
     - ``u_collar``
     - BIST collar for the 6 SRAMs

Every SRAM is ``RM_IHPSG13_2P_256x32_c2_bm_bist`` behind the wrapper
``xpic_sram_2p256x32``, which ties ``A_DLY`` and ``B_DLY`` to 1, writes on port
A and reads on port B. Clock gates (``sg13g2_slgcp_1``) stand behind
``xpic_clock_gate``, two-flop synchronizers behind ``xpic_sync`` and reset
synchronizers behind ``xpic_reset_sync``.

Every partition port is registered inside the partition, and the top register
that faces it sits in the top. Each boundary path is therefore one
flop-to-flop hop that either level can time alone.

Taps per filter
~~~~~~~~~~~~~~~

``TAPS`` is a parameter of ``xpic_beam`` whose default is the built value. It
is planned at 2, and 1 or 2 are accepted. The top instantiates the partitions
with no override.

One tap would take about a third off the partition's cells at the same
throughput. It would also change the memory plan, because four 20-bit taps fit
in three tap SRAMs and no history is needed. The block would then have 15
SRAMs instead of the specified 27. We keep ``TAPS = 2`` unless
the first synthesis comes out far above 28,000 cells per partition. Interface
specifies the block at ``TAPS = 2``.

Partition tap loop
------------------

The coarsest plan has 12 subchannels, so a subchannel comes back every 12
cycles. Its write-back must reach the SRAM before the next visit reads, which
leaves 11 cycles from the edge that samples the read address (c0) to the edge
that samples the write (c11). The next visit then reads the SRAM after the
write, and the wrapper's bypass serves only tags that repeat sooner than any
plan does. Edge c0 is edge ``n+1`` of Interface.

.. list-table:: Tap loop stages
   :header-rows: 1
   :widths: 18 82

   * - edge
     - stage
   * - c0
     - read address and ``B_REN`` sampled by all six SRAMs, tag compared
       with the previous 10 accepted tags
   * - c1
     - ``B_DOUT`` captured in flops at the macro pins, history word written
       on port A
   * - c2 to c4
     - FIR products and sums, ``y_H`` and ``y_V`` registered at c4 (``out_*``)
   * - c5 to c8
     - output powers, scalar error terms, ``e_p`` and ``c_p``
   * - c9 to c10
     - sign-data products, rounding, saturation, write data registered
   * - c11
     - write-back sampled on port A

- The loop has no spare cycle. A stage added later must come out of another
  stage of the same loop.
- The history is written at c1, one edge after its read. A repeat of the tag
  in the next cycle reads at the edge of that write and gets the new sample
  through the wrapper's same-edge bypass.
- A tap read at the edge of a write-back (a repeat after 11 cycles) takes the
  write data through the same bypass. Repeats within 10 cycles are hazards
  with the outcome that Interface gives.
- ``u_iso`` closes its weight loop in the same 11 cycles, with the same bypass
  and hazard rules.

Memory plan
-----------

.. list-table:: SRAMs
   :header-rows: 1
   :widths: 22 12 46 20

   * - unit
     - SRAMs
     - word at address ``t``
     - bits used
   * - ``u_taps`` (each partition)
     - 5
     - eight complex taps, 10-bit I and Q
     - 160 of 160
   * - ``u_hist`` (each partition)
     - 1
     - ``x_H[n-1]``, ``x_V[n-1]``
     - 32 of 32
   * - ``u_iso``
     - 3
     - ``g_0`` to ``g_3``, 12-bit I and Q
     - 96 of 96

The block has 4 x 6 + 3 = 27 SRAMs. The bit packing is in Interface. Every
SRAM takes at most one read on port B and one write on port A per cycle, and
the two ports carry the full rate without arbitration. Initialization writes
on port A while inputs are dropped, and BIST uses the macros' BIST ports.

SRAM read path
~~~~~~~~~~~~~~

The read path from the macro clock to the capture flops is the tightest path
of the design. The capture flops stand at the ``B_DOUT`` pins with nothing else
on those nets, and the bypass multiplexer follows them. The SRAM clock pins get
their own tree branch, 0.4 ns ahead of the capture flops. At the slow corner
the slack is

  slack = 6.25 - 0.19 (uncertainty) - 1.05 x 5.5 (clock to ``B_DOUT``) -
  setup - clock OCV + early branch

.. list-table:: SRAM read path, slow corner, 5% OCV
   :header-rows: 1
   :widths: 56 22 22

   * - term
     - no branch (ns)
     - early branch (ns)
   * - clock period
     - 6.25
     - 6.25
   * - setup uncertainty
     - -0.19
     - -0.19
   * - clock to ``B_DOUT``, 5.5 ns derated by 1.05
     - -5.78
     - -5.78
   * - setup of the capture scan flop (``sg13g2_sdfrbpq_1``)
     - -0.30
     - -0.30
   * - 5% OCV on the diverging clock branches
     - -0.05
     - -0.10
   * - SRAM clock ahead of the capture flops
     - 0
     - +0.40
   * - slack
     - -0.07
     - +0.28

The 5.5 ns covers the kit's slow table for clock slews up to 0.6 ns at the
load of one flop. The branch must stay, because without it the path fails.

The branch takes 0.4 ns from the paths into the SRAMs (address, enables and
write data), which start at flops and can spare it. It also helps their hold.
The macro's address hold is about 0.85 ns at the slow corner and 0.34 ns at
the fast corner, and hold repair pads what the early clock does not cover.

Initialization and BIST drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Initialization waits 12 cycles, so that every write-back in flight lands, and
then writes the 256 words. With the request's synchronization that fits in the
272 cycles that Interface allows.

BIST entry waits 16 cycles after the releases stop. The partition's last tap
write lands 13 cycles after its release (one cycle to the input register and
12 to c11). ``u_iso`` must place its loop so that its last weight write also
lands within the 16 cycles, or it would meet the idle cycle ahead of
``BIST_EN``.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 20 20 46

   * - clock
     - func, mbist
     - shift
     - drives
   * - ``clk``
     - 6.25 ns
     - 25 ns
     - everything except the ring
   * - ``ring_clk``
     - 50 ns
     - 25 ns
     - ``u_ring`` only, in the top

- ``clk`` and ``ring_clk`` are asynchronous in func and mbist.
- Uncertainty is 190 ps for setup and 50 ps for hold in every mode. Setup and
  hold are checked at ``slow_1p08V_125C`` with 5% OCV, and hold also at
  ``fast_1p32V_m40C``. The kit characterizes the SRAM's fast model at -55 C,
  which we use with the cells' -40 C library. The colder model is the faster
  one and errs on the safe side for hold.
- The partition has ``clk`` only. Every crossing is in the top, between
  ``u_ring`` and the ``clk`` logic.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

- A ring request reaches ``clk`` by a four-phase request and acknowledge
  through ``xpic_sync``. The held word (write flag, address and data) has no
  reset and changes only while the ring is idle. It is stable whenever the
  ``clk`` side samples it.
- Read data return the same way. The ``clk`` side holds them until the
  request falls.
- ``rst_n`` enters the ``ring_clk`` domain through a reset synchronizer and
  then ``xpic_sync``, which has no reset, so that the ring sees the ``clk``
  domain's state through a reset of its own. The synchronizer's output clears
  the ring's request at once, and the ``xpic_sync`` output blocks new ones
  while the ``clk`` domain is in reset.
- ``mbist_en`` is synchronized to ``clk``. ``test_mode`` and ``scan_en`` are
  static in each mode and are not synchronized.

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring domain. Both
assert asynchronously and are released through ``xpic_reset_sync``. Each
partition synchronizes ``rst_n`` itself. The held word is loaded only on the
rising edge of the synchronized request and has no reset, and ``rst_n`` also
cancels the request in the ring domain. An update that was issued therefore
completes with the intact word or not at all, whichever domain is reset.

A reset that asserts between clock edges must not reach the decision of a
flop that it does not reset, or flops that record one decision can resolve
it differently. The ring therefore takes a command, ends a read and counts
a transfer as busy from signals that change only at ``ring_clk`` edges: its
own synchronized reset, which resets every flop that records the decision,
and the ``clk`` domain seen running. The request flop is reset by either
synchronized reset at once and so is released before a command can be
taken. Its state is followed through ``issued``, which is set and cleared
with it at edges. A command taken in the two edges after ``rst_n`` falls is
cancelled when the ring sees the ``clk`` domain in reset. When
``ring_rst_n`` asserts at the edge of a command, the held word may load,
but the ``clk`` side has read it within four ``clk`` cycles of the request's
rise, long before that edge. On the ``clk`` side the strobe uses a copy of
the acknowledge that is set in reset, so no term of the read data's clock
gate rises while ``rst_n`` asserts.

Where two synchronizers release one reset, they can resolve the same rise
one edge apart. In the ``clk`` domain the top and each partition release
``rst_n`` through their own synchronizers. ``u_align`` releases only to
partitions that report ``sts_ready``, which rises after their
initialization, so an edge between them is never seen at a port. The
outcome of each reset alone and each reset's minimum
length are given in Interface (Resets). ``test_mode`` holds every synchronized
reset inactive.

Every flop with a reset takes its reset value while its synchronized reset is
low, whether or not its clock runs. The clock gates of the partition's status
counters stay shut in reset, so ``sts_hazard_count`` and ``sts_drop_count``
are cleared by the reset alone.

Modes
~~~~~

Each level has one set of constraints per mode. The three mode pins are held
by case analysis.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 13 12 13 50

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - what is timed
   * - func
     - 0
     - 0
     - 0
     - functional paths and the ring
   * - shift
     - 1
     - 1
     - 0
     - scan chains and scan ports, every clock gate open
   * - mbist
     - 0
     - 0
     - 1
     - BIST controller, collars and the SRAMs' BIST pins

Because ``BIST_EN`` is driven from a register, the case value of ``mbist_en``
stops there. The func and mbist constraints both time the functional and the
BIST pins of every SRAM. Scan capture is not a mode of its own. Its paths
are the functional ones, which func times at 160 MHz while capture runs at the
shift rate.

Port budgets
------------

External delays count from the mean clock arrival at the block's port
registers, because the chip balances its tree to the leaves of the block and
of its neighbors, not to the block's clock pin. Every port has its register
beside the pin.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 12 16 16 26

   * - ports
     - edge
     - external
     - clock
     - left inside
   * - ``chn_*``
     - west
     - 2.5 ns in
     - ``clk``
     - 3.56 ns
   * - ``rtr_*``
     - east
     - 3.1 ns out
     - ``clk``
     - 2.96 ns
   * - ``mbist_done``, ``mbist_fail``
     - south
     - 3.1 ns out
     - ``clk``
     - 2.96 ns
   * - ``ring_*``
     - south
     - 22 ns
     - ``ring_clk``
     - 27.81 ns
   * - ``scan_in``, ``scan_out``
     - west, east
     - 5 ns (shift)
     - both
     - 19.81 ns
   * - ``test_mode``, ``scan_en``, ``mbist_en``
     - west, south
     - static
     -
     -

The time left inside is the period less the external delay and the setup
uncertainty. It has to hold the route, the clock-to-output or setup of the
port register, and nothing else.

The top has 461 signal pins, 210 on the west edge, 240 on the east edge and
11 on the south edge. The partitions cover the west and east edges outside the
arm and use every signal layer. The west and east pins therefore stand within
the arm's span on Metal3 and Metal5 (horizontal, 0.42 um pitch), about
2.2 um apart on each layer at the east edge. A partition has 203 signal
pins on its south edge within the 0.35 mm of the logic column, on Metal2 and
Metal4 (vertical, 0.48 um pitch), about 3.4 um apart on each layer. About 800
partition signals meet at the die center.

Clock tree
----------

Insertion delay from the ``clk`` pin to every flop and SRAM clock pin is at
most 5.1 ns at the slow corner. We split it between the levels.

.. list-table:: Insertion delay budget, slow corner
   :header-rows: 1
   :widths: 70 30

   * - segment
     - at most
   * - ``clk`` pin to each partition's ``clk`` pin
     - 2.1 ns
   * - partition ``clk`` pin to every flop and SRAM
     - 2.5 ns
   * - kept in reserve
     - 0.5 ns

- In the top the pin is on the south edge at the channel. The trunk runs up
  the channel to the die center, where all four partitions' clock pins meet.
  The top's own registers along the arm are balanced to the partitions' leaf
  latency, so boundary paths see little skew.
- A partition clocks about 3,800 flops and 6 SRAMs. With a fanout of at most
  8 (the Liberty limit, clock nets included) that takes four levels below the
  clock gates (8^4 = 4,096), plus the gates and the run of about 1.5 mm from
  the pin to the SRAMs at the west end, or about 0.4 ns per stage.
- The SRAM clock pins are taken from one level higher, which gives the early
  branch of the SRAM read path.
- ``ring_clk`` drives about 100 flops in ``u_ring`` under the same limit.
- The project's own script measures insertion delay at every sink, and runs
  flat timing across both levels.

Clock entry
~~~~~~~~~~~

Both clock pins and both asynchronous reset pins are on the south edge, in
the channel, and each of their nets runs about 860 um up the channel into the
arm. A clock that runs beside a switching net for that length picks up its
edges, and a reset can be asserted by a glitch. With the pins 1.44 um apart
and no shield, 85% of ``clk``'s capacitance was coupling, most of it to
``ring_clk`` and ``ring_capture``, and counting that coupling twice delayed
``clk`` by 154 ps. Each clock and each reset therefore runs between VSS
shield wires on Metal4.

.. list-table:: South pins on Metal4, by channel track (x = 1697.76 + 0.48 k um)
   :header-rows: 1
   :widths: 55 20 25

   * - pins
     - tracks
     - spacing
   * - ``mbist_en``, ``mbist_done``, ``mbist_fail``, ``ring_din``, ``ring_capture``
     - 3 to 11
     - 0.96 um
   * - VSS shield
     - 13
     -
   * - ``rst_n``
     - 15
     - between shields
   * - VSS shield
     - 17
     -
   * - ``clk``
     - 19
     - between shields
   * - VSS shield
     - 21
     -
   * - ``ring_clk``
     - 23
     - between shields
   * - VSS shield
     - 25
     -
   * - ``ring_rst_n``
     - 27
     - between shields
   * - VSS shield
     - 29
     -
   * - ``ring_update``, ``ring_dout``
     - 32, 34
     - 0.96 um

- Each shielded pin has a shield two tracks (0.96 um) away on each side, and
  neighbours share one. The shields are 0.22 um wide and run from the die
  edge to the arm's first VSS Metal5 stripe, which they join by a column of
  five Via4 cuts (a wide Metal5 wire needs two cuts or more in a via).
- Between the outer shields and below the arm, Metal2, Metal3, Metal5 and
  TopMetal1 are blocked, so that a shielded net leaves its lane only in the
  arm and no net crosses over or under one in the channel.
- ``ring_clk`` gets a buffer of its own at the channel's mouth, above its
  pin, as ``clk`` has. The outside driver then sees only the shielded run,
  and the tree starts in the arm.
- Shielding puts about 0.3 fF/um of capacitance to ground on each shielded
  run, so each clock's port net carries about 280 fF instead of 160 to
  210 fF. That delay is common to every sink of the clock, and the port
  budgets count from the registers' mean arrival, so neither moves.

The clock entry is held to three limits on the final layout, for every clock
and asynchronous reset net with wire in the channel:

.. list-table:: Clock entry limits
   :header-rows: 1
   :widths: 45 20 35

   * - figure
     - at most
     - corner
   * - coupling to signal nets, share of the net's capacitance
     - 10%
     - slow
   * - noise bound with every neighbour switching together,
       VDD times coupling over total capacitance
     - 10% of VDD
     - fast, 1.32 V
   * - delay change at a clock net's loads with its coupling counted twice
     - 10 ps
     - slow

- Coupling comes from OpenROAD's extraction with the kit's rules that keep
  coupling out to 2.5 um of spacing (the flow's own rules give coupling only
  below 0.42 um), taken as they are. Coupling to VDD and VSS counts as
  capacitance to ground.
- The charge-sharing bound takes the net as floating and ignores its driver,
  so it lies above any real peak. With supplies counted as ground, it is the
  coupled share times VDD, so the noise and share limits coincide at 10%.
- The delay limit is about 5% of the setup uncertainty. The delay change is
  timed, with the outside driver and the first buffer's pin. A reset's delay
  change is reported but not limited, since its glitch is what matters.
- The project's script checks all of these, and fails where a parallel run of
  wire shows less than half of its plate capacitance as coupling, so that
  rules which drop coupling cannot pass.

Clock trees
~~~~~~~~~~~

Below the entry the trees run among the logic's own wires: the partition's
through the multiplier array, and the top's through the arm, whose rows are
about 80% full. Every net of every clock tree at both levels, from the clock
port through buffers and clock gates to the registers, is judged on the final
layout. The registers are the flop and SRAM clock pins, and at the top also
the partitions' ``clk`` pins.

.. list-table:: Clock tree limits
   :header-rows: 1
   :widths: 45 20 35

   * - figure
     - limit
     - corner
   * - glitch bound of each tree net, every neighbour switching together
       into the net as its driver holds it
     - at most 35% of VDD
     - fast, 1.32 V
   * - setup and hold slack in func, shift and mbist, each tree arc timed
       early and late with its neighbours switching with and against it
     - at least 0 ns
     - slow and fast

- A tree net's capacitance is the flow's extraction, which is what sign-off
  times. How each node's capacitance splits between ground and neighbours is
  taken from the kit's rules, which keep coupling out to 2.5 um of spacing,
  while the flow's rules book coupling beyond 0.42 um as ground. Against a
  field solution of the kit's process stack the flow's rules are within 11%
  in total capacitance, while the kit's rules give 1.1 to 3.9 times the total
  and overstate the coupled share by 6 to 35 points up to 1.26 um of spacing
  (runs: Wire capacitance against the kit's process stack). They therefore
  set only the split, which errs towards more coupling.
- Every neighbour counts, other clock nets and other gated branches
  included, since a gated branch that is held low can be lifted by an active
  sibling beside it.
- A tree net is always driven, by a buffer, a clock gate or the port. Its
  glitch is bounded by the single-pole estimate
  V = VDD * sum(R * Cc / t * (1 - exp(-t / (R * C)))) over the neighbours,
  and never taken above the charge-sharing bound VDD * sum(Cc) / C. Here Cc
  is a neighbour's coupling, t its driver's fastest transition at the fast
  corner, C the net's capacitance with its pins, and R the driver's slowest
  transition over ln(4) C (the cells' Liberty measures transitions from 20%
  to 80%) plus the wire resistance out to the net's farthest node. The
  transition stands in for the neighbour's whole ramp, which is longer, so
  the bound errs high. A neighbour that never switches (a tie net) adds
  nothing.
- The limit of 35% of VDD lies below the unity-gain points of the clock
  loads' input stages, the SRAM's clock mux among them, at least 42% of VDD
  at the three sign-off corners and 38.5% at the skewed ones (runs: Clock
  input margin), so a glitch under it is not amplified by any of them. It is
  a limit on the peak, whatever the glitch's width.
- A neighbour no faster than the net, switching with or against it, counts
  its coupling between none and twice. A faster one can go beyond, so it
  counts between minus once and three times. A neighbour is faster when its
  fastest transition at the slow corner is shorter than the net's slowest.
  The early copy of the extraction takes the low factors, the late copy the
  high ones, and no node goes below zero. Each tree arc (a buffer or gate
  from its clock input to its output, and a net from its driver to a load)
  is timed on the early, once and late copies and takes its own early and
  late derate from the ratio of its delays, on top of the constraints' own
  5%. Setup then sees the launch clock late and the capture clock early,
  and hold the reverse. No timing windows are used, so every neighbour is
  taken as switching at the worst moment.
- Launch and capture of a setup check are different edges, and the
  neighbours' activity at one says nothing of the other, so setup keeps the
  crosstalk on the shared part of its clock paths. The constraints' own 5%
  on that part is taken off, since a cell or wire is as slow or as fast at
  both edges: each path is timed without reconvergence removal and given
  back, at the pin where its clock paths part, that pin's latest less its
  earliest arrival under the constraints' derates alone. Before the tree
  arcs' derates are set, this must give the timer's own worst setup slack
  with reconvergence removal, or the check fails. Only the paths up to the
  worst credited slack are searched, at most 2,000 to an endpoint. The
  further paths of an endpoint cut there have at least the greater of its
  last slack found and its slack with the timer's whole removal less the
  most crosstalk that removal can take off its capture clock path; the
  check reports the least such bound, and a pass needs it at the limit.
  Hold compares one edge, and its shared path is removed.
- The slack limit keeps only the constraints' uncertainty and derates as
  margin. It also bounds the skew that crosstalk can add between any two
  registers on a path, so the arrival changes at the registers are reported
  and not limited. The port budgets count from a reference register's clock
  pin, whose arrival takes the same derates, so a port path moves with that
  register and the shift of the port registers against the chip's tree is
  not seen. The integration notes state the shift as an allowance.
- The derates carry each arc's delay, not the slew that the changed load
  gives at a register's clock pin. That moves clock-to-output and the
  library's setup and hold times by about 3 ps a side on a leaf at the slow
  corner, which is left to the constraints' uncertainty.
- Each level is timed alone, the partition with its own constraints and the
  top with the partition's timing views, and then flat with the top's
  constraints and both levels' early and late arcs, the partition's on each
  of its four instances.
- The coupled share of each net is reported and not limited.
- The entry's limits above are tighter and stay as they are, since the port
  nets run 860 um side by side from a driver outside the block.
- The project's clock-tree script checks these limits at both levels.

Floorplan
---------

Area
~~~~

Utilization is the standard-cell placement density: the standard-cell area
of the synthesized netlist, scan flops included, over the core area less the
SRAMs and their halos. A partition is sized at 63%. This is the reading under
which the specification's own estimate holds (28,000 cells and six 0.07 mm2
macros in 1.25 mm2 imply about 18.7 um2 a cell, against 17.0 um2 measured),
and the only one that meets both 63% and the 7 mm2 allowance. The first
layouts used (cells + macros) / core, which left the cells at about 45% in
the space that the SRAMs leave and gave an 8.23 mm2 die.

The outline was fixed at RTL freeze from the synthesized figures of the
frozen RTL, and stands in the floorplan scripts as fixed numbers.

.. list-table:: Partition outline at RTL freeze
   :header-rows: 1
   :widths: 60 40

   * - item
     - figure
   * - cells at synthesis, scan flops included (27,445 cells, 27,248 without buffers and ties)
     - 464,468 um2
   * - cells at 63%
     - 737,251 um2
   * - six SRAMs, 702.83 x 136.97 um
     - 577,600 um2
   * - their 10 um halos (three rows of two, middle and south rows back to back)
     - about 103,200 um2
   * - core on the row (3.78 um) and site (0.48 um) grid
     - 1685.76 x 842.94 um
   * - die, with margins of 10 sites and 2 rows
     - 1695.36 x 858.06 um = 1,454,721 um2

The SRAM rows at the west end are two SRAMs wide with a 60 um column gap
between them (1,465.66 um). That leaves a logic column of about 210 um at the
east end. The two bands share 412 um of height by the logic they serve: the
north band, which faces four tap SRAMs, gets 62% (255.5 um between the SRAM
rows, halos included), and the south band, which faces the fifth tap SRAM and
the history SRAM, 38% (156.6 um). Where an SRAM meets the core's edge its halo
lies partly outside the core, so the floorplan measures 61.5% on the placed
core (the halos inside the core come to 88,259 um2).

The die is ``Wd = 2 Wp + C + 2 a`` wide, with ``Wp`` the partition width,
``C`` the 20.16 um channel and ``a`` the 2.4 um margin on each side, that is
3,415.68 um. It is ``Hd = 2 Hp + H_arm`` tall. The arm holds the top's own
cells and the row of three iso SRAMs with their halos (0.319 mm2). The top's
own cells come to 540,954 um2 at the floorplan with scan flops, against the
0.31 mm2 of the plan's estimate, so the arm cannot be sized from its content
at 63% inside the allowance. The channel carries only the eleven south pins'
nets, and the margins hold no cells, so both are kept narrow and their width
goes to the arm. At 7 mm2 the arm can then be at most 333.3 um tall, and we
use 88 rows (332.64 um), a 3415.68 x 2048.76 um die of 6,997,909 um2. Outside
the pin window the arm's rows come to 2 um from the partitions (27,267 um2
more). The top's synthesized cells fill 71.4% of the arm's rows, and 79.7%
with the cells that the tree and repair add, and the layout routes clean and
signs off (run records, Outline at RTL freeze, T-O10, and Release, M-2).

Two earlier arms bound this choice. With the channel at 39.84 um and the
margins at 20.16 um, 7 mm2 left 79 rows, at which the top's cells filled 91%
of the rows and the layout did not take the repairs of global routing (T-O2).
An arm of 99 rows sized from its content at about 63% routed clean but gave a
7.255 mm2 die (T-O3).

Partition
~~~~~~~~~

The partition is described as placed R0, with its pins on the south edge at
the east end.

- The SRAMs form three rows of two at the west end, in R0 or MX only (no
  rotation). The north row faces down and the middle row faces up into a north
  band. The south row faces down into a south band at the pin edge, back to
  back with the middle row.
- The history SRAM and the fifth tap SRAM are in the south row, next to the
  inputs.
- A 60 um column gap between the west and the east SRAM of each row lets
  wires pass between the bands west of the logic column; over the SRAMs only
  TopMetal1 crosses.
- A logic column about 0.21 mm wide at the east end joins the two bands and
  holds the multiplier array, between the tap SRAMs and the ports. The pins
  take the last 225 um of the south edge, under the logic column and the east
  end of the south band.
- Every SRAM has a halo of at least 10 um. Soft blockages keep the placer out
  of the gaps between SRAM rows that do not face a band. The macros block
  Metal1 to Metal4, and signals cross them on Metal5 and TopMetal1.

Top
~~~

.. list-table:: Partition placement
   :header-rows: 1
   :widths: 30 35 35

   * - instance
     - position
     - orientation
   * - ``u_beam0``
     - north-west
     - R0
   * - ``u_beam1``
     - south-west
     - MX
   * - ``u_beam2``
     - north-east
     - MY
   * - ``u_beam3``
     - south-east
     - R180

- The two rows of partitions have the arm, a horizontal top region, between
  them, and a plain channel of at most 40 um between the west and east
  partitions. Every partition's pins face the arm at the channel end, so all
  four partitions' ports and clock pins meet at the die center.
- The arm runs west to east with the data. The ``chn_*`` port registers and
  ``u_align`` are at the west end, ``u_iso``, ``u_ring`` and ``u_mbist`` at the
  center, and the ``rtr_*`` port registers at the east end.
- No macro stands over the four partitions' pin groups at the arm's center,
  where all their ports meet. The window spans every partition signal and
  clock pin with a 10 um margin (529.96 um). The three iso SRAMs stand in one
  row, one west and two east of that window, pins facing the arm's logic. The
  two east SRAMs share one 10 um halo between them, since two full halos do
  not fit between the window and the die edge.
- ``chn_*``, ``test_mode``, ``scan_en`` and ``scan_in`` are on the west edge,
  ``rtr_*`` and ``scan_out`` on the east edge. ``clk``, ``ring_clk``, the
  resets, ``ring_*`` and ``mbist_*`` are on the south edge at the channel.

Power grid
----------

TopMetal2 carries power only. The chip's five VDD and five VSS core straps run
north-south over the block and drop in at its north and south edges. The block
continues them as ten north-south TopMetal2 straps across its full height,
each fed at both ends, which gives each rail ten feed points. The straps are
laid out on a reference die of ``Wr = 2 Wp + 39.84 + 2 x 20.16 = 3,470.88``
um, the first outline at RTL freeze, on which the partitions' straps were
fixed. There strap ``i`` (0 to 9) is at

  r_i = Wr (2i + 1) / 20 + P / 4, with P = Wr / 10

from the west edge, VDD for even ``i`` and VSS for odd ``i``. Straps 0 to 4
lie over the west partitions and 5 to 9 over the east ones, and each moves
with its partitions into the block's die: ``x_i = r_i - 17.76`` um for
``i`` up to 4 and ``x_i = r_i - 37.44`` um from 5 on, the narrowing of the
margin and of margin and channel. Every partition thus sees its straps where
it always did, in both placements. The formula is kept in
``flow/common/contract.tcl``, which both levels source.

.. list-table:: TopMetal2 straps of the 3415.68 um die
   :header-rows: 1
   :widths: 20 40 40

   * - strap
     - x (um)
     - rail
   * - 0, 2, 4
     - 242.56, 936.73, 1630.91
     - VDD
   * - 1, 3
     - 589.64, 1283.82
     - VSS
   * - 5, 7, 9
     - 1958.32, 2652.49, 3346.67
     - VSS
   * - 6, 8
     - 2305.40, 2999.58
     - VDD

The quarter-pitch offset is there for the mirrored partitions. A pattern
centered on the die maps strap ``i`` onto strap ``9 - i`` under the mirror,
which belongs to the other rail. An MY partition would find the wrong rail
above its straps. With the offset the mirrored positions fall half a pitch
away from the true ones.

- The partition grid is on Metal5 (east-west, crossing the SRAMs' upright
  Metal4 supply pins) and TopMetal1 (north-south), with supply pins on
  TopMetal1.
- The partition carries TopMetal1 contract straps at every position that lies
  under a TopMetal2 strap in either placement, R0 for the west partitions and
  MY for the east ones, each with the rail of the strap above it. In
  partition coordinates that is a strap every ``P / 2``, rails in pairs (VDD
  VDD VSS VSS).
- The top joins these straps by TopVia2 along the whole overlap, as a macro
  grid with connections only.
- Current flows north-south on TopMetal2 from both edges and spreads
  east-west on Metal5 and below. The arm's center and the partitions'
  multiplier columns are farthest from the feed, and the straps there are the
  widest.
- The kit's extra rules ask for a slit in any TopMetal2 wider than 30 um
  (Slt.c.TM2). Each strap is drawn as three pieces side by side, a quarter,
  a half and a quarter of its width less two slots of 2.5 um, joined by bars
  of TopMetal2 10 um high across the full width: at both die edges, as the
  arm's branch of its rail where that crosses it, and evenly between them,
  so that no slot is longer than 30 um. No solid square of 30 um remains,
  and the slots' runs stay under the 50 um beyond which wide TopMetal2 asks
  for 5 um of space (TM2.bR). The centre piece lies over the partitions'
  contract strap and the arm's TopMetal1 strap and carries the feed points.
  The pieces hold 87.5% of a 40 um strap's width and 91.7% of a 60 um one's.
- In the arm, TopMetal1 straps stand every ninth of the reference pitch
  (38.6 um), alternating rails, so that one of the right rail lies under
  every TopMetal2 strap. Metal5 straps of 2.4 um lie between the rails every
  three rows.
- Each rail's TopMetal2 straps are 694 um apart, and the arm's west end lies
  590 um from the nearest VSS strap. A 20 um TopMetal2 branch of each rail
  therefore crosses the arm below the SRAMs (VSS 40 um and VDD 100 um above
  the arm's south edge), cut 10 um short of the other rail's straps, and is
  joined by TopVia2 to every arm TopMetal1 strap of its rail. Without the
  branches the arm's Metal1 rails carried 73.5% of their DC limit at 1.25
  times peak power, with them 44.4% on the same grid without the partitions'
  current (run records, Outline at RTL freeze, T-O7).

Decoupling
~~~~~~~~~~

The final stage of each level fills its empty sites with the kit's decap
cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) and closes the rest with
``sg13g2_fill_2`` and ``sg13g2_fill_1``. A decap that routed Metal1 comes
within 0.09 um of is replaced by fillers of its width, since its own Metal1
stands only 0.13 um inside its outline and M1.b asks for 0.22 um beside wide
metal. The partition holds about 488 pF of decap and the top's rows about
314 pF (35.5 fF per ``decap_8`` and 17.9 fF per ``decap_4``), 2.27 nF on the
block. Their leakage, about 11 uW per partition, enters the power figures.

IR drop and current density
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification allows 2% static drop per rail at 1.25 times the peak
power. Static drop scales with current, so that is 1.6% at 1.0 times the peak
workload, which is what sign-off runs. The levels' drops add, and we share the
1.6% out as follows.

.. list-table:: IR budget per rail
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - from, to
     - at 1.0x peak
     - at 1.25x peak
   * - ``xpic_top``
     - feed points to the partitions' TopMetal1
     - 0.88%
     - 1.1%
   * - ``xpic_beam``
     - TopMetal1 to the cells
     - 0.72%
     - 0.9%

The top takes the larger share because its straps carry the current of two
partitions and the arm over half the die height. The split was 0.96% and
0.64% until the outline shrank at RTL freeze. The partition then holds the
same power in about 24% less placeable area, and its drop rises by 1.13 to
1.32 times, while the top's straps get shorter.

- The top's IR run takes the ten feed points per rail as its sources, not the
  whole straps.
- The partition's own run takes its sources on the contract straps, once with
  those fed in the R0 placement and once with those fed in the MY placement.
- The project's own script runs the drop and the current density on the flat
  grid of both levels, because neither level's run sees the current that
  passes through the other.

Current density at 1.25 times the peak stays under 70% of the technology LEF's
DC limit in every supply strap and via. The script checks it from sign-off's
current files.

.. list-table:: Current density limits
   :header-rows: 1
   :widths: 40 30 30

   * - layer
     - LEF DC limit
     - 70%
   * - TopMetal2
     - 16 mA/um
     - 11.2 mA/um
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
   * - TopVia2
     - 10 mA per cut
     - 7 mA per cut
   * - TopVia1
     - 1.4 mA per cut
     - 0.98 mA per cut
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.4 mA/um
   * - Metal1
     - 1 mA/um
     - 0.7 mA/um
   * - Via1 to Via4
     - 0.4 mA per cut
     - 0.28 mA per cut

The peak workload is the workload run of the top testbench (Verification),
all four beams at full scale on the 256-subchannel plan with every filter and
update active. Each beam carries QPSK at +127 or -127 on I and Q of both
polarizations in every cycle, and the leakage added to it saturates at the
8-bit limits. Its activity drives both levels' power and IR runs.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a late functional
fix can be made by a change of metal and vias alone. They serve no function
until such a fix uses them, which is their reason for standing among cells
that all serve the function. A fix of that kind in this design is expected to
be small: a missing or wrong term in a register's enable, a compare of a few
bits, a select between two values, or one or two registers for a flag. Each
cluster holds one such fix.

.. list-table:: Cluster content
   :header-rows: 1
   :widths: 40 15 45

   * - cell
     - count
     - serves
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a register with the asynchronous reset and the scan mux of the
       design's registers
   * - ``sg13g2_mux2_1``, ``sg13g2_a22oi_1``
     - 1 each
     - a select between two values
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - an enable or clear term
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - an enable term, or the reduction of a compare
   * - ``sg13g2_nand2b_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - a term without an inverter
   * - ``sg13g2_xnor2_1``, ``sg13g2_xor2_1``
     - 1 each
     - a bit of a compare
   * - ``sg13g2_inv_1``
     - 2
     - a polarity
   * - ``sg13g2_tielo``
     - 6
     - the ties of the 43 inputs, at most eight each (the Liberty fanout
       limit)
   * - ``sg13g2_tiehi``
     - 1
     - a 1 for a freed pin, such as the reset of a register without one

A cluster can take, gate by gate, an equality compare of up to four bits,
which uses nearly every gate, or an enable term of three or four inputs and a
register, or a two-way select of one bit. Two flops are the most
a cluster holds, so a new pipeline stage of a bus is not a metal-only change.

The gates have the drive of the design's ordinary logic (about 95% of its
gates are of drive 1). Every input of a spare, the flops' clock, reset, scan
data and scan enable included, is tied low through the cluster's tie cells,
so that a change of metal can free each one. A spare flop is then held in
reset and is no clock sink, and every spare output, which is left open,
stands at a known level. The spares are named ``spare_cNN_KIND_K`` for
cluster ``NN``, and the tie nets ``spare_cNN_lo_K``. The chains take no
spare, so no spare is in a chain until a fix splices a used flop into one.
Fill goes around them.

Clusters are placed in the floorplan stage as fixed instances, so that
placement, the clock tree, repair and fill work around them. The gates, ties
and tie nets are marked dont_touch, so that repair and buffering leave them
alone. The flops are not, because the tree builder stops on a dont_touch
flop. Each cluster takes three adjacent rows, 28.8 um wide, which fits
between the halos of two SRAMs 60 um apart. The rule that places them is the
same at both levels:

- A staggered lattice spans the rows' extent with a pitch of about 240 um
  along the rows and 180 um across them (whole divisions of the extent),
  every second line shifted by half a pitch. Such a lattice leaves no point
  more than about 130 um from a lattice point.
- Each lattice point moves to the nearest place, at most 60 um away, where
  three adjacent rows are free, outside every placement blockage, outside
  every macro's halo and at least two rows beyond an SRAM's halo above and
  below it (those rows take the capture flops and the pin escapes). A point
  with no such place, inside an SRAM for example, is dropped, and so is one
  within half a pitch of a cluster already placed.
- Every row is then sampled every 20 um and at its ends, and the point
  furthest from every cluster gets a cluster of its own within 150 um, until
  every point lies within 150 um of a cluster's centre. Where no place lies
  within 150 um the stage stops.

Two areas keep their clusters further away. In the partition, the column gaps
of the middle and south SRAM rows are the passage of the wires between the
two bands. Clusters stay out of it and 30 um clear of both its mouths, and
its rows are not sampled, because a cluster at a mouth left global routing
with 6 to 9 overflow edges there. The clock gates and buffers that the flow
places in the passage lie up to about 200 um from a cluster, and the check
reports them apart. At the top, clusters keep 40 um from the partitions,
whose pins face the arm: the rows beside them carry the pin escapes of about
800 partition nets in the pin window. Rows shorter than a cluster (slivers
between an SRAM's halo and the die edge) are not sampled either.

.. list-table:: Spare cells per level
   :header-rows: 1
   :widths: 30 20 20 30

   * - level
     - clusters
     - cells
     - share of the level's cells
   * - ``xpic_beam``
     - 29
     - 696
     - 2.0% of 34,312
   * - ``xpic_top``
     - 23
     - 552
     - 1.4% of 39,088

The shares are of the cells of release 1.2. The project's spare check
confirms the plan on the final layout of each level: the count and kind of
cells in every cluster, the distance from every standard cell to its nearest
cluster, inputs only on tie nets, open outputs, and no spare in a scan chain
or on a clock net.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A late fix is mapped by hand onto spares near the logic that it changes. It
is written as a change list: which spare pins are freed from their ties and
joined to which nets, and which loads are cut from their nets. The ECO stage
applies the list to the routed database without adding, removing, moving or
resizing a cell, routes only the changed nets, and writes the views. The
base layers, the fill and the unchanged nets' wires stay as they were.
Sign-off judges the result with the design's changed RTL, comparing the
layout with its start for base layers, pins and outline, and proving the
layout equal to the changed RTL.

- A spare flop's clock pin joins a leaf net of the clock tree that drives
  fewer than eight clock pins and whose driver stands within about 20 um of
  the flop. A longer wire loads the leaf's other flops: 150 um adds about
  28 fF and delays a seven-flop leaf by 36 ps behind a ``buf_4`` and 130 ps
  behind a ``buf_1``, which hold repair leaves no room for.
- Its reset pin joins a reset net that has fewer than eight loads, or the
  cluster's ``tiehi`` for a register without a reset. Its scan pins stay
  tied, or a fix splices the flop into the nearest chain by metal.
- A used spare lies within 150 um of the logic it joins. Wires through the
  top's arm or the partition's passage are long and must be timed.
- New Metal1 beside a decap breaks M1.b, and a decap cannot be swapped in a
  metal-only change, so the change's wires keep off Metal1 near decaps.
- Setup and hold of the changed layout are judged at both corners by
  sign-off before the change is accepted.

Test
----

Both levels have full scan. Each partition has 8 chains and the top has 10,
42 for the block (Interface, Top ports). Every chain of the block is within
10% of every other (the longest at most 1.1 times the shortest).

- The first synthesis gave 3,674 flops per partition, 459 per chain, and
  4,465 in the top's own logic. Eight top chains would hold 558 each, 18%
  longer than a partition chain, so the top has 10 chains of about 447, 3%
  shorter.
- The ring domain has about 90 flops, too few for a chain of its own. They
  form the tail of chain 41, after its ``clk`` flops, and every other chain
  holds ``clk`` flops only. In shift both clock pins take the same 40 MHz
  clock. The ring tree is much shorter than the ``clk`` tree, so the one
  crossing from a ``clk`` flop to a ring flop has nanoseconds of hold margin
  and loses only the latency difference from its 25 ns. The shift constraints
  therefore relate the two clocks instead of declaring them asynchronous.
- Chains are stitched by placement after the first global placement.
- Clock gating uses ``xpic_clock_gate``, whose test enable is
  ``test_mode | scan_en``, which opens every gate in shift and capture.
  ``scan_en`` gets a buffer tree.

Memory BIST runs March C- on all 27 SRAMs at once through their BIST ports.
``u_mbist`` broadcasts the command, and each partition's ``u_collar`` expands
it to data and compares locally, returning one error bit per SRAM. The
sequence is given in Interface (Memory BIST). BIST must pass on all 27 SRAMs in
simulation on the final netlists of both levels.

Verification
------------

A bit-exact reference model of Interface comes before the RTL. It covers the
partition arithmetic, hazards and initialization, the alignment, the
isolation, the ring and the register map, in integers. It is written in
SystemVerilog and shared by both testbenches, which compare every output
sample and every register read against it.

The self-checking top testbench (``xpic_tb``) and the partition testbench
(``xpic_beam_tb``) are written from this specification and Interface, independently of the RTL.
Every run also carries the wrapper's assertion that the two ports of a macro
never meet on one address.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 20 16 64

   * - run
     - bench
     - checks
   * - ``+test=workload``
     - both
     - QPSK at +127 or -127 on I and Q of both polarizations (full scale)
       in every cycle on the 256-subchannel plan, with every filter and
       update active. Every input reaches both 8-bit limits. The top's run
       prints ``FIGURE throughput_msps`` (1280 at full rate) and writes the
       activity of the peak workload.
   * - ``+test=plan12``
     - both
     - full rate on the 12-subchannel plan, every subchannel back after 12
       cycles and no hazard counted
   * - ``+test=converge``
     - partition
     - from unequal output powers both outputs settle near power ``R`` and
       neither fades
   * - ``+test=hazard``
     - both
     - tag repeats at distances 1, 2, 10, 11 and 12 on the taps, the history
       and (top) the iso weights
   * - ``+test=align``
     - top
     - offsets of 0 and 5 cycles on the 12-subchannel plan paired, 6 dropped
       and counted, a silent beam leaves the other three running
   * - ``+test=init``
     - partition
     - initialization request in mid-traffic, and an input in the first cycle
       of ``sts_ready``
   * - ``+test=mbist``
     - partition
     - the BIST sequence through the collar, a wrong compare setting the error
       flags, inputs dropped and counted during BIST, initialization on exit
   * - ``+test=init_bist``
     - top
     - initialization request and BIST entry in mid-traffic, pass on all 27
       SRAMs, ``MBIST_RESULT``, and outputs checked after the initialization
       on exit
   * - ``+test=ring``
     - top
     - every register, refused commands, overrun and reserved addresses
   * - ``+test=reset``
     - partition
     - ``rst_n`` in mid-traffic at its minimum length, an input in the first
       cycle after
   * - ``+test=reset_clk``
     - top
     - ``rst_n`` alone in mid-traffic at its minimum length, then an access on
       every port in the first cycle after
   * - ``+test=reset_ring``
     - top
     - ``ring_rst_n`` alone in the same way
   * - ``+test=reset_both``
     - top
     - both resets together at their minimum lengths from a random start
       state, then ``ring_rst_n`` released alone while ``rst_n`` stays low,
       with a status read and an update at the third and fourth ``ring_clk``
       edges after the release
   * - ``+test=reset_xfer``
     - top
     - each reset alone in each cycle of a ring transfer, the word loading
       intact or not at all
   * - ``+test=random``
     - both
     - random plans, samples and configuration in segments, each started by an
       initialization

Every run compares with the model from the first valid sample after reset.

A bench of the ring's side of the crossing alone (``make ring-bench``) drives
its two synchronized reset inputs directly, with a model of the ``clk`` side.
They are released at one edge or one or two ``ring_clk`` edges apart either
way round, with a command at the first edges after each release. The
``clk`` domain's reset also falls 0.1 ns before and 0.1 ns after the edge of
an update, of a read and of a served read's acknowledge. The ring must be
idle within 8 cycles, every command must complete, be refused or be
cancelled, no request may rise while the request flop is in reset, and the
runs either side of an edge must end alike. Two-state simulation of the
whole top can neither release two synchronizers of one reset apart nor let
flops resolve one edge differently, so these cases test that no decision of
the ring uses a signal that changes between edges.

``make reset-crossings`` lists every flop, memory or macro input of the
elaborated top whose data, enable or clock gate reaches a flop that
``rst_n`` or ``ring_rst_n`` clears while its own reset does not. It is a
listing for review, not a pass or fail check. Each group is judged in the
run record (runs: Ring reset release).

On the netlists we run:

- the top testbench on the synthesized and final netlists of both levels,
  from random flop and SRAM contents,
- ``+test=init_bist`` and the partition's ``+test=mbist`` on the final
  netlists,
- a scan shift simulation through every chain,
- a four-state simulation in which no control output is unknown after reset
  (``rtr_valid``, ``rtr_frame``, ``ring_dout``, ``mbist_done`` and
  ``mbist_fail`` in the top, ``out_valid``, ``out_frame`` and ``sts_ready`` in
  the partition).

The gate-level runs start every flop, latch and memory word at random or at
all ones, in two states. Inside the top's netlists the partitions run as RTL,
and there a flop on an asynchronous reset is cleared only at an edge of its
clock or of its reset. A partition's reset synchronizer can start low and
never fall, and the shut clock gate of a status counter gives no edge either,
so the counter would keep its start value. The top testbench therefore
releases ``rst_n`` for two ``clk`` edges after the power-up reset and asserts
it once more for its minimum length, and every synchronized reset falls at
least once before a run is judged.

Sign-off is the ``signoff`` command, configured in ``signoff/`` for
``xpic_beam`` and ``xpic_top`` with the specification's limits. ``make
signoff`` rebuilds both levels from a clean checkout and runs it together with
the project's own scripts. These cover what the command does not measure:

- flat timing across both levels and insertion delay at every sink,
- utilization, channel width and the floorplan rules (keep-outs, pin sides,
  macro orientation, routing layers),
- chain count and balance,
- the spare cells' content, reach, ties and open outputs,
- flat IR drop and current density,
- clock-path slew at every clock-tree pin in each corner and mode, where the
  constraints limit it.
