Handoff read-back
=================

H-1 built ``build/handoff`` from the final layouts of both levels in the
scratch build ``ir_build``, with the stages taken as they stood, and read it
back with ``make handoff-check``. Every check passed.

The Liberty read-back instantiates the slow and fast models of ``xpic_top`` in
a wrapper and times it with the functional constraints. Flat timing of both
levels' netlists and parasitics gives the reference. The port budgets count
from one register's clock arrival, which the model cannot see, so the wrapper
takes that arrival from the flat session of the same corner.

::

   reference register, slow   u_beam0/u_upd.g_old[7].taps_q[45]  2.618 to 2.894 ns
   reference register, fast   u_beam3/u_upd.g_old[4].taps_q[153] 1.082 to 1.196 ns

.. list-table:: Model against flat timing, 458 ports per check (limit 0.3125 ns on clk, 2.5 ns on ring_clk)
   :header-rows: 1

   * - corner
     - check
     - worst difference (ns)
     - port
     - result
   * - slow
     - setup
     - -0.115
     - ``scan_in[3]``
     - pass
   * - slow
     - hold
     - +0.094
     - ``scan_in[3]``
     - pass
   * - fast
     - setup
     - +0.067
     - ``scan_out[6]``
     - pass
   * - fast
     - hold
     - -0.052
     - ``scan_out[22]``
     - pass

``test_mode``, ``scan_en`` and ``mbist_en`` are held constant in func and go
untimed on both sides, as do the hold checks of both resets. The release of
``rst_n`` and ``ring_rst_n`` is bounded by ``set_max_delay -ignore_clock_latency``,
which reaches the model as a setup check against its clock pin with the
clock tree inside. Those two ports are listed but not compared (slow setup:
4.518 ns flat, 6.181 ns model for ``rst_n``).

The LEF read-back found the outline and every pin of both abstracts on the
GDS pin shapes and labels.

::

   xpic_top    (0,0;3745.44,2196.18)  467 pins (465 signal), 495 rectangles
   xpic_beam   (0,0;1832.64,922.32)   205 pins (203 signal), 323 rectangles

``make handoff-selftest`` ran ten cases as expected. The small abstract of
``tests/cases/handoff_damage.py`` passed, and failed with a pin moved by 1 um,
a pin on Metal4, a width 1 um larger and a pin left out. The top's LEF failed
with ``chn_hi[0]`` moved by one site. The slow model failed with the
``rtr_hi[0]`` arcs 1 ns later (-1.071 ns), and the fast model with the
``chn_vq[5]`` checks 1 ns larger (-0.990 ns).

Not checked: the typ model, the shift and mbist modes (the models are written
in func only), the GDS against the netlists, and the netlists with supplies
beyond their VDD and VSS connections.

H-2: the release checkout
-------------------------

``make handoff handoff-check handoff-selftest`` on the clean checkout of
commit 433878f after ``make signoff`` (run M-1), with the layouts of T-O6 and
O-6:

::

   PASS slow setup: 458 ports compared, worst difference -0.196 ns at scan_in[8]
   PASS slow hold: 458 ports compared, worst difference +0.182 ns at scan_in[8]
   PASS fast setup: 458 ports compared, worst difference -0.098 ns at scan_in[8]
   PASS fast hold: 458 ports compared, worst difference +0.079 ns at scan_in[8]
   liberty_readback: 24 passed, 0 failed
   lef_readback: 6 passed, 0 failed
   handoff selftest: 10 of 10 cases as expected

The limit is 0.3125 ns (5% of the period). The weaknesses of H-1 stand.

H-3: the 7 mm2 outline
----------------------

``make handoff handoff-check handoff-selftest`` on the clean checkout of
commit 3f9ed35 (the flow of 4f028cd) after ``make signoff`` (run M-2):

::

   PASS slow setup: 458 ports compared, worst difference -0.213 ns at scan_in[8]
   PASS slow hold: 458 ports compared, worst difference +0.185 ns at scan_in[8]
   PASS fast setup: 458 ports compared, worst difference -0.089 ns at scan_in[8]
   PASS fast hold: 458 ports compared, worst difference +0.070 ns at scan_in[8]
   liberty_readback: 24 passed, 0 failed
   PASS xpic_top outline: (0,0;3415.68,2048.76) in both
   lef_readback: 6 passed, 0 failed
   handoff selftest: 10 of 10 cases as expected

The limit is 0.3125 ns. The hand-off LEF's full-height TopMetal2 rectangles
were read back against the integration notes' strap table: VDD at 242.56,
936.73, 1630.91, 2305.40 and 2999.58 um and VSS at 589.64, 1283.82, 1958.32,
2652.49 and 3346.67 um, 40 um wide but 60 um at 1630.91 and 1958.32, as the
table gives. The flat reference for ``ring_clk`` arrives 0.927 to 1.025 ns
after the pin at the slow corner and 0.373 to 0.412 ns at the fast one.
