Integration notes
=================

Tatabanya-XPIC is delivered as one hard block, ``xpic_top``, with its four
``xpic_beam`` partitions inside. The payload processor carries four copies,
one per group of four co-frequency beams. Each copy takes its streams from the
channelizer, which abuts its west edge, and sends them to the beam router east
of it. Ports, registers and the ring protocol are specified in Interface.

Deliverables
------------

The Makefile builds every view from a checkout of the repository, and
``make handoff`` collects them in one folder, ``build/handoff``, with a README
that lists each file's checksum and the SRAM model behind each timing corner.
``make handoff-check`` reads the folder back as an integrator would.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - contents
   * - GDS
     - merged layout of the block with its four partitions
   * - LEF
     - abstract of ``xpic_top`` with its outline, pins, TopMetal2 supply straps
       and obstructions on every signal layer
   * - Liberty
     - timing model of ``xpic_top`` at ``slow_1p08V_125C``,
       ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
   * - netlist
     - final Verilog netlists of ``xpic_top`` and ``xpic_beam``, with and
       without supply connections
   * - SPEF
     - parasitics of both levels at each corner, from OpenROAD's extraction
       of the final layout
   * - SDC
     - constraints of ``xpic_top`` for each mode (func, shift, mbist)
   * - IR and current density
     - static drop per rail and current density in every supply strap and via
       at the peak workload, for both levels and for their flat grid

The kit characterizes the SRAM's fast model at -55 C, so the fast timing model
is made with that model and the cells' -40 C library.

Pins and neighbors
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - edge
     - ports
     - faces
   * - west
     - ``chn_*``, ``test_mode``, ``scan_en``, ``scan_in``
     - the channelizer, abutting
   * - east
     - ``rtr_*``, ``scan_out``
     - the beam router, farther away
   * - south
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``ring_*``,
       ``mbist_*``
     - the chip's clock, reset, configuration and test signals
   * - north
     - none
     - supply feed only

- The west and east pins stand within the span of the block's central arm,
  on Metal3 and Metal5. Their exact positions are in the LEF.
- The south pins are grouped at the middle of the edge, where the block's
  clock trunk starts, with the ring pins beside ``clk``.
- Signals use Metal1 to TopMetal1. TopMetal2 carries power only.
- The budgets at the pins are 2.5 ns input delay on ``chn_*``, 3.1 ns output
  delay on ``rtr_*``, ``mbist_done`` and ``mbist_fail``, and 22 ns on the
  ring pins against ``ring_clk``. They count from the mean clock arrival at
  the block's port registers, so the chip's tree must deliver the same
  arrival to the neighbors' registers that talk to these ports.

Clocks
------

``clk`` runs at 160 MHz and ``ring_clk`` at 20 MHz, asynchronous to it. In scan
shift both pins take the same 40 MHz clock, in phase, because one scan chain
passes from ``clk`` flops to ring flops.

Insertion delay from the ``clk`` pin to every flop and SRAM clock pin is at
most 5.1 ns at the slow corner. Inside the block it is split into at most
2.1 ns to the partitions' clock pins and 2.5 ns inside the partitions, with
0.5 ns kept in reserve. On the final layouts it is 1.835 to 2.538 ns at the
slow corner over 19,265 clock pins (108 of them SRAM clock pins), 0.630 ns
of it to the partitions' clock pins and 1.908 ns inside them (run T-3). The
SRAMs are clocked 0.358 to 0.440 ns ahead of their capture flops, for their
read access. The Liberty model carries the block's clock latency for the
chip's balancing.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring domain. Both
assert asynchronously and are released through synchronizers inside the
block. Either may be applied alone. The minimum low time of each reset, and
what each does alone, are given in Interface (Resets). After ``rst_n`` the
block initializes its SRAMs and drops ``chn_*`` samples until it is done.
``test_mode`` holds every internal reset inactive.

Power feed
----------

The block is fed at ten points per rail, on TopMetal2 at its north and south
edges. The chip's five VDD and five VSS core straps run north-south over the
block and drop in there, and the block continues them across its full height,
each fed at both ends. Strap ``i`` (0 to 9) must stand at

  x_i = (4i + 3) Wd / 40

from the block's west edge, with ``Wd`` the block's width, VDD for even ``i``
and VSS for odd ``i``. This is the formula of the block's power contract
between its levels. For the block's width of 3470.88 um that is 260.32 um
plus ``i`` times 347.09 um; the straps are 40 um wide, the two beside the
channel 60 um.

The block's static drop, from these feed points to its cells, is held to 2%
per rail at 1.25 times the peak power, 0.88% of it at peak power for the top's
grid and 0.72% for a partition's. The chip's own drop to the feed points is
not part of it. On the final layouts (run I-3) a partition drops at most
0.528% fed as placed R0 and 0.514% fed as placed MY, and current density
stays at or under 51.4% of the technology LEF's DC limit in the partition and
58.7% in the top (at 1.25 times the peak power, against 70%). The top's own
grid drops 0.369% on VDD and 0.562% on VSS, and on the flat grid of both
levels the worst cell sees 1.579% at 1.25 times the peak power, against 2%.
The block draws 597 mW at the peak workload (each partition 136.8 mW), with
the activity of the top's testbench workload. The partitions'
SRAMs enter these runs by their Liberty power, and the SRAM has a typical
view only, so these figures are estimates.

Test access
-----------

.. list-table:: Mode pins
   :header-rows: 1
   :widths: 25 25 25 25

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
   * - functional
     - 0
     - 0
     - 0
   * - scan shift
     - 1
     - 1
     - 0
   * - memory BIST
     - 0
     - 0
     - 1

- Full scan with 42 chains on ``scan_in`` and ``scan_out``. Chains 0 to 31
  pass through the partitions, 8 per beam, and chains 32 to 41 are in the top;
  chain 41 ends on the ``ring_clk`` flops.
  Chain lengths are within 10% of each other. Shift runs at 40 MHz with a
  5 ns budget on the scan pins.
- Memory BIST starts when ``mbist_en`` rises and ends with ``mbist_done``,
  with ``mbist_fail`` high if any SRAM failed. The result of each of the 27
  SRAMs is read through the ring (``MBIST_RESULT``). The sequence is in
  Interface (Memory BIST).
- The configuration ring gives serial access to every configuration and
  status register at 20 MHz.

Open items
----------

- Die area. The block is 3470.88 x 2090.34 um, 7.255 mm2, against the 7 mm2
  that the chip floorplan holds. Each partition meets its own goal (1,454,721
  against 1,460,000 um2). The top's own cells come to 539,359 um2 with scan
  flops, against the 0.31 mm2 of the first estimate; inside 7 mm2 they would
  fill 91% of the arm's rows, and that layout did not take its timing repairs
  (run records, Outline at RTL freeze, T-O2).
