Clock trees, routing and views of both levels
=============================================

R-1 ran ``make xpic_top-final`` on commit fc68bdb: the partition from
synthesis to its views, then the top against them, in about 5 minutes on 8
threads.

.. list-table::
   :header-rows: 1

   * - figure
     - xpic_beam
     - xpic_top
   * - setup, slow, func (extracted)
     - +0.155 ns
     - -0.051 ns
   * - hold, fast
     - +0.109 ns
     - +0.118 ns
   * - router violations, antennas
     - 0, 0
     - 0, 0
   * - partition clock pins from the top's clk pin
     -
     - 0.60 ns
   * - SRAM clock lead over the capture flops
     - about 0.45 ns
     - 0.41 ns

The first final figures of each level read hold -0.738 ns, because the main
session timed without the extracted parasitics; the figures now come from
the functional session that reads each corner's SPEF. The top's remaining
miss is one path, the partition's scan output ``u_beam2/scan_out[0]`` to the
east-edge port ``scan_out[16]`` (4.19 ns clock-to-output in the partition's
view, then the top's wire across half the die against the 3.1 ns budget). A
4.0 ns scan-output budget in the partition was tried and taken back: its
router stood at 9 violations after 40 minutes.

The partition's views at first gave ``rst_n`` a setup check, which the top's
asynchronous-reset constraints left as four unconstrained endpoints; the
views now leave ``rst_n`` out, and flat timing bounds the release.

A clean clone at fc68bdb ran ``.ci/run`` with an empty HOME in 24.5 minutes:
``13 passed, 0 failed``.

R-2: the final flow
-------------------

R-2 is ``make xpic_top-final`` on commit 3a486d4: both levels from synthesis
through routing, the ECO stage and the final stage, with the layout stages
on six threads. The partition's flow takes about 12 minutes, of which
detailed routing is 333 s, and the top's about 5.

.. list-table::
   :header-rows: 1

   * - figure
     - xpic_beam
     - xpic_top
   * - global route overflow edges, setup there
     - 25, -0.399 ns
     - 0, -0.096 ns
   * - setup, slow, func (final, OpenROAD extraction)
     - +0.051 ns
     - +0.042 ns
   * - hold, fast
     - +0.097 ns
     - +0.116 ns
   * - router violations, antennas, unrouted nets
     - 0, 0, 0
     - 0, 0, 0
   * - partition leaf latency, top registers, SRAM lead (slow)
     -
     - 2.653 ns, 2.744 ns, 0.390 ns

The partition's global route carries 25 overflow edges into detailed
routing, in the SRAM column gap, which the router clears. The routed
partition is runs/xpic_beam_routed.png, the top runs/xpic_top_routed.png and
its arm runs/xpic_top_routed_arm.png, drawn by OpenROAD from the final DEFs.
