Scan and memory BIST on netlists
================================

D-1 ran the scan shift simulation and the memory BIST run on the clock-tree
netlists of both levels.

::

   42 of 42 chains passed
   BIST done 2597 cycles after mbist_en
   BENCH PASS

A copy with two chains crossed failed both chains (237 of 478 bits wrong),
and a copy with one BIST write-data bit tied low failed BIST on SRAM 2 of
each beam. The runs are zero-delay: they prove the chains' order and length,
not their timing.

D-2 ran both on the final netlists of commit 3a486d4 (``make dft``, the
netlists that the final stage writes under ``views/``).

::

   scan xpic_beam: 8 of 8 chains passed, 0 other failures, simulator exit 0, 938 shifts
   scan xpic_top: 42 of 42 chains passed, 0 other failures, simulator exit 0, 972 shifts
   [48462.5 ns] init_bist: BIST done 2597 cycles after mbist_en
   PASS mbist: init_bist on xpic_top.v with xpic_beam.v in u_beam0 to u_beam3

The ECO's port buffers and split output nets sit on the chains' ends, and
the shifts pass through them.

D-3: the frozen outline
-----------------------

``make dft`` on the final netlists of O-6 and T-O6 (commit 5f90bdb):

::

   scan xpic_beam: 8 of 8 chains passed, 0 other failures, 938 shifts
   scan xpic_top: 42 of 42 chains passed, 0 other failures, 972 shifts
   PASS mbist: init_bist on xpic_top.v with xpic_beam.v in u_beam0 to u_beam3
