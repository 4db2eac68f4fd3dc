Flat timing across both levels
==============================

T-1 read both levels' netlists and parasitics flat. Insertion delay passed;
three misses showed that neither level sees alone.

::

   flat setup WNS / TNS (func, slow)      -0.254 / -1.283 ns, 11 endpoints
   flat hold WNS, shift (slow / fast)     -1.069 / -0.446 ns
   insertion delay                        1.897 to 2.594 ns (limit 5.1)
   SRAM clock lead over capture flops     0.403 to 0.456 ns

- Inside ``u_beam1`` -0.208 ns: an output of the partition drives the top's
  wire to the isolation registers, and was sized for the 10 fF of its own
  constraints. The partition's outputs now carry 60 fF.
- A partition's last scan flop drives ``scan_out`` on the east edge over the
  top's wire, -0.254 ns against the 3.1 ns output budget in func. The top's
  repair must buffer that wire; open until the next top run.
- Shift hold from ``ring_clk`` to ``clk``: shift timed the two clocks
  together without the crossing bounds, so functional crossing paths were
  held to hold checks. Shift now keeps the crossing bound from ``ring_clk``
  to ``clk``, and the one scan hop, from ``clk`` to ``ring_clk``, keeps its
  hold check.

The fixes are in commit f938b53.

T-2 read the final layouts of commit 3a486d4 (``make flat``), with both
levels' parasitics from OpenROAD's extraction. Every mode and corner passed.

::

   flat setup WNS / TNS (slow)            +0.052 / 0.000 ns
   flat hold WNS / TNS (fast)             +0.059 / 0.000 ns
   insertion delay                        2.375 to 2.958 ns (limit 5.1)

.. list-table:: Flat timing, T-1 against T-2
   :header-rows: 1

   * - figure
     - T-1
     - T-2
   * - setup WNS, func, slow
     - -0.254 ns
     - +0.052 ns
   * - hold WNS, shift
     - -1.069 ns
     - +0.059 ns
   * - insertion delay
     - 1.897 to 2.594 ns
     - 2.375 to 2.958 ns

The partition's scan outputs now leave through a buffer at the top's pin,
and the partition holds them to a tighter budget in its ECO stage, so the
path across the arm meets the 3.1 ns port budget. The clock-tree slew is
only reported (480 ps at the slow corner), since the constraints set no
clock-path transition limit; sign-off's clock check holds the clock pins to
150 ps at the typical corner and passed at both levels.

T-3: the frozen outline
-----------------------

``make flat`` on the partition of O-6 and the top of T-O6 (commit 5f90bdb),
both netlists with their own parasitics, at the slow and fast corners in
func, shift and mbist:

::

   FIGURE flat_setup_slack_ns 0.098          (inside a partition, u_fir.part_im[5])
   FIGURE flat_setup_slack_top_to_partition_ns 1.202
   FIGURE flat_setup_slack_partition_to_top_ns 2.300
   FIGURE flat_hold_slack_ns 0.127
   FIGURE flat_hold_slack_top_to_partition_ns 0.208
   FIGURE flat_hold_slack_partition_to_top_ns 0.319
   PASS func slow insertion: 19265 sinks (108 SRAM clock pins), 1.835 to 2.538 ns, limit 5.10 ns
   FIGURE flat_insertion_top_ns 0.630
   FIGURE flat_insertion_partition_ns 1.908
   FIGURE flat_sram_lead_min_ns 0.358
   FIGURE flat_sram_lead_max_ns 0.440
