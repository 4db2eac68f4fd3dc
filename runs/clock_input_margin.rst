Clock input margin
==================

The noise limit on the clock nets is set by how far a clock input can be
pushed off its rail before the first stage behind it starts to switch. We
measured that as a DC noise margin on the kit's cells that take a clock in
our design: the buffers and inverters of the trees, the scan flop, the
clock gate and the SRAM macro's clock pins.

U-1: DC margins at the sign-off corners
---------------------------------------

``checks/clock_input_margin.py`` builds one ngspice deck for each corner
from the kit's cell netlists and sweeps the clock input from 0 to VDD in
0.5 mV steps, with the other inputs at their enabling values. It records
the transfer curve of the first stage behind the input and takes the two
points where its gain is exactly -1. The low margin is VIL/VDD and the high
margin is 1 - VIH/VDD, so the driving gate's output is taken at the rails.

The first stage is found from the netlist itself, as every node pulled up
and down by transistors whose gates include the pin:

.. list-table::
   :header-rows: 1

   * - cell
     - pin
     - node measured
     - other inputs
   * - sg13g2_inv_1, sg13g2_inv_16
     - A
     - Y
     -
   * - sg13g2_buf_1, sg13g2_buf_8, sg13g2_buf_16
     - A
     - net1
     -
   * - sg13g2_sdfrbpq_1
     - CLK
     - clkneg
     - RESET_B high, D, SCD and SCE low
   * - sg13g2_slgcp_1
     - CLK
     - CLKb, net5
     - GATE high, SCE low

The clock gate has two stages on CLK. CLKb is the latch's inverter and
net5 is the NAND that drives GCLK, so both are reported. With GATE high the
latched enable stays at VDD over the whole sweep (checked once with a probe
on ``int_GATE`` at the typical corner). A buffer's first stage is more
conservative than its output, because the second stage still has a gain
below one where the first reaches -1.

Run U-1 is the script as committed with this note, on main at 6ad60ed,
scratch folder ``ugain/run`` under the cache (4 s on 2 cores):

.. list-table::
   :header-rows: 1

   * - corner
     - models, VDD, temperature
     - min VIL/VDD
     - worst low side
     - min 1 - VIH/VDD
     - worst high side
   * - fast
     - mos_ff, 1.32 V, -40 C
     - 0.422
     - sg13g2_slgcp_1 CLK (CLKb)
     - 0.428
     - sg13g2_buf_1 A (net1)
   * - typical
     - mos_tt, 1.20 V, 25 C
     - 0.427
     - sg13g2_slgcp_1 CLK (CLKb)
     - 0.434
     - sg13g2_buf_1 A (net1)
   * - slow
     - mos_ss, 1.08 V, 125 C
     - 0.428
     - sg13g2_slgcp_1 CLK (CLKb)
     - 0.432
     - sg13g2_buf_1 A (net1)

The buffers and the flop lie within 0.004 of the inverters, since their
first stages have nearly the same P/N ratio (1.12/0.74 um in the inverters). Lines from the report::

   fast      1.32  sg13g2_inv_1      A    Y          0.438     0.429   0.506
   fast      1.32  sg13g2_buf_1      A    net1       0.439     0.428   0.507
   fast      1.32  sg13g2_sdfrbpq_1  CLK  clkneg     0.438     0.429   0.506
   fast      1.32  sg13g2_slgcp_1    CLK  CLKb       0.422     0.446   0.492
   fast      1.32  sg13g2_slgcp_1    CLK  net5       0.442     0.432   0.502

   fast     minimum VIL/VDD 0.422 (sg13g2_slgcp_1 CLK, CLKb), minimum 1-VIH/VDD 0.428 (sg13g2_buf_1 A, net1)
   typical  minimum VIL/VDD 0.427 (sg13g2_slgcp_1 CLK, CLKb), minimum 1-VIH/VDD 0.434 (sg13g2_buf_1 A, net1)
   slow     minimum VIL/VDD 0.428 (sg13g2_slgcp_1 CLK, CLKb), minimum 1-VIH/VDD 0.432 (sg13g2_buf_1 A, net1)

The peak gain of these stages is 16 to 18 (27 to 30 for the NAND), so the
unity-gain points sit 0.06 to 0.07 VDD either side of the switching point.
The margins barely move between the three corners.

U-2: skewed corners
-------------------

The same script with ``--skewed`` adds the sf and fs model sections at the
fast and slow supply and temperature (scratch folder ``ugain/skew``). They
shift the switching point by up to 0.035 VDD and take up to 0.045 from one
side:

.. list-table::
   :header-rows: 1

   * - corner
     - min VIL/VDD
     - min 1 - VIH/VDD
   * - sf, 1.32 V, -40 C
     - 0.456
     - 0.412
   * - fs, 1.32 V, -40 C
     - 0.407
     - 0.461
   * - sf, 1.08 V, 125 C
     - 0.451
     - 0.388
   * - fs, 1.08 V, 125 C
     - 0.385
     - 0.454

The worst cells are the same as in U-1. A limit that must hold over the
skewed corners too should take 0.385 rather than 0.422.

U-3: SRAM clock inputs
----------------------

The macro (RM_IHPSG13_2P_256x32_c2_bm_bist) is given by the kit as a CDL
transistor netlist. The script follows each clock pin down its hierarchy
to the transistor subcircuit it reaches and sweeps that subcircuit alone,
written into the deck from the CDL. Every clock pin reaches exactly one
mux in its port's control block and nothing else:

.. list-table::
   :header-rows: 1

   * - pin
     - reaches
     - passed when
   * - A_CLK, B_CLK
     - ``X?_CTRL.XI87`` (RSC_IHPSG13_MX2X2) A0, through CK_I
     - ?_BIST_EN low
   * - A_BIST_CLK, B_BIST_CLK
     - ``X?_CTRL.XI87`` (RSC_IHPSG13_MX2X2) A1, through BIST_CK_I
     - ?_BIST_EN high

The mux's first stage is net010, a pair of two-transistor stacks per
input with the select transistor next to the output. The stack walk added
to the stage search finds it and leaves the standard cells' nodes as they
were. The unused data input is held low. At the other select value the
pin's stacks are cut off and net010 stays at VDD, with a peak gain of
1e-5, so that case takes nothing from the margin and is reported as
blocked. Both ports use the same control block, so the B rows equal the A
rows.

Run U-3 is the script as committed with this note (main at bd1fc26 plus
this change, scratch folder ``ugain2/run`` under the cache, 8 s on
2 cores). The SRAM rows are:

.. list-table::
   :header-rows: 1

   * - corner
     - VIL/VDD
     - 1 - VIH/VDD
     - VM/VDD
   * - fast, 1.32 V, -40 C
     - 0.451
     - 0.428
     - 0.514
   * - typical, 1.20 V, 25 C
     - 0.459
     - 0.437
     - 0.513
   * - slow, 1.08 V, 125 C
     - 0.464
     - 0.436
     - 0.514
   * - sf, 1.32 V, -40 C
     - 0.485
     - 0.415
     - 0.537
   * - fs, 1.32 V, -40 C
     - 0.434
     - 0.465
     - 0.487
   * - sf, 1.08 V, 125 C
     - 0.491
     - 0.387
     - 0.552
   * - fs, 1.08 V, 125 C
     - 0.422
     - 0.455
     - 0.485

A_CLK and A_BIST_CLK give the same figures. The mux switches above
VDD/2, so its high side is the weaker one, and its stacked stage has a
peak gain of 37 to 49. At the fast corner its high side (0.4278) is now
the minimum, just under sg13g2_buf_1 (0.4282). Lines from the report::

   fast      1.32  RSC_IHPSG13_MX2X2 A_CLK      net010     0.451     0.428   0.514  XA_CTRL.XI87 A0, A_BIST_EN=0, A_BIST_CLK=0
   fast      1.32  RSC_IHPSG13_MX2X2 A_CLK      net010          blocked, peak gain 0.000  XA_CTRL.XI87 A0, A_BIST_EN=1, A_BIST_CLK=0
   fast      1.32  RSC_IHPSG13_MX2X2 A_BIST_CLK net010     0.451     0.428   0.514  XA_CTRL.XI87 A1, A_BIST_EN=1, A_CLK=0

   all      minimum VIL/VDD 0.422 (fast sg13g2_slgcp_1 CLK, CLKb), minimum 1-VIH/VDD 0.428 (fast RSC_IHPSG13_MX2X2 A_CLK, net010)

With ``--skewed`` (scratch folder ``ugain2/skew``) the mux sets the high
side at sf, 1.08 V, 125 C (0.387 against 0.388 before). The overall
minimum is unchanged at both levels:

.. list-table::
   :header-rows: 1

   * - corners
     - min VIL/VDD
     - min 1 - VIH/VDD
     - overall
   * - sign-off
     - 0.422 (sg13g2_slgcp_1 CLK, fast)
     - 0.428 (SRAM A_CLK, fast)
     - 0.422
   * - with skewed
     - 0.385 (sg13g2_slgcp_1 CLK, fs slow)
     - 0.387 (SRAM A_CLK, sf slow)
     - 0.385

Failing cases
-------------

A check that cannot run exits 1: ngspice or PDK_ROOT missing, an ngspice
error in the log, a curve file of the wrong size or with unparsed values, a
netlist line that is not a transistor, an input without an enabling value,
an output that does not swing, or no unity-gain point inside the sweep.
For the SRAM it also exits 1 when the CDL is missing, a clock pin is not
on the macro or reaches no transistor, a line on its path is not an
instance, or no stage output is found behind it.
The extraction is also checked on every run against a tanh curve whose
unity-gain points are known in closed form. ``--selftest`` runs five
damaged cases and passes only if each of them fails. The last two were
added with U-3 (the SRAM netlist missing, and the clock pins swept at the
select value that blocks them)::

   PASS damage deck: exit 1, FAIL ngspice failed in .../damage_deck/fast (exit 1): ERROR, library file cornerMOSlv.lib, section definition mos_xx not found
   PASS damage flat: exit 1, FAIL fast sg13g2_inv_1 A (Y): output swings 0.000 V of 1.32 V
   PASS damage expect: exit 1, FAIL extraction: VIL 0.50429 VIH 0.69571 V, expected 0.51430 0.69570 V
   PASS damage netlist: exit 1, FAIL kit file missing (sram): .../sg13g2_sram/cdl/missing.cdl
   PASS damage select: exit 1, FAIL fast RSC_IHPSG13_MX2X2 A_CLK (net010): output swings -0.000 V of 1.32 V
   selftest: 5 passed, 0 failed

With the flat damage made inert in a scratch copy of the script, the
self-test failed as it should (``FAIL damage flat: exited 0``,
``selftest: 2 passed, 1 failed``, exit 1).

What the DC margin leaves out
-----------------------------

- A glitch narrower than the stage's delay must reach a higher peak to
  switch the stage, because the stage's own capacitance filters it. The DC
  margin is therefore a conservative limit on the peak of a coupled glitch.
- The sweep uses the mean models. Local mismatch (the ``*_mismatch``
  sections) and supply or ground bounce at the receiver are not included,
  and both take from the margin.
- The margins are referred to an ideal driver at the rails. A driver whose
  quiet level is off its rail loses that offset from the margin.
- Only the cells and pins listed above were measured. The SRAM's
  transistors are sized from the CDL with the model's own diffusion
  areas, because the CDL gives none. The check is not part of CI.
