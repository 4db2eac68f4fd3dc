Wire capacitance against the kit's process stack
================================================

Two OpenRCX rules files are in use on this design. The timing sign-off
extracts with the flow's pattern rules (``IHP_rcx_patterns.rules`` of the
flow's platform), and the clock-coupling check extracts with the kit's
magic-derived rules (``ihp-sg13g2.nom.magic.rules``). On real nets they
differ widely in total capacitance, so we checked both against a field
solution of the kit's own stack, the typical ITF (``sg13g2_typ.itf``).

checks/rc_calibration.py solves the 2D Laplace equation over a wire's cross
section by finite volumes. The stack is taken from the ITF as written, with
only dielectrics adding height, so that every conductor sits on the
dielectric listed below it. This puts Metal3 at z = 3.43 to 3.92 um and
leaves 0.54 um of oxide between adjacent metals, which matches the kit's
magic area capacitance of Metal3 to Metal2 (67.2 aF/um2). The ground plane is
the top of the field oxide (z = 0.80 um), where Activ and GatPoly start,
which stands for a cell area dense with diffusion and poly. The sides
(at +-30 um) and the top of the stack (z = 20.03 um, in air) carry no flux.
The grid is 0.01 um near the wires and grows with distance. The victim is at
1 V and every other conductor at 0 V, and each capacitance is the charge on a
conductor from the net flux out of its nodes (Gauss), so the charges of a
case sum to zero.

We ran these cases:

* Metal3 victim of width 0.2 um with 0.2 um neighbours on both sides at
  0.22, 0.28, 0.56, 0.76, 1.26 and 2.5 um, alone over the substrate.
* The same between full metal sheets on Metal2 and Metal4 (the densely
  routed worst case for ground), and between sheets on Metal1 and Metal5.
* A 0.4 um victim at 0.56 and 0.76 um (the double-width, double-spacing
  rule), in all three contexts.
* Metal4 and Metal5 victims at 0.28 and 1.26 um, alone and between the
  adjacent layers' sheets (Metal3/Metal5, Metal4/TopMetal1).

The rules files are read as OpenRCX reads them. A row is distance (um),
coupling, fringe and resistance, and capacitances are in pF/um. For every
wire OpenRCX books the coupling once per neighbour and the fringe once per
side, so the total of a wire with neighbours on both sides is
2 x (coupling + fringe). Between rows it interpolates linearly, below the
first row it holds the first, and its last row (2.52 um) has the coupling
folded into the fringe. The tables are for width 0.2 um only, and OpenRCX
applies the last width to wider wires, so the 0.4 um victim gets the 0.2 um
values. The cases map to the tables ``Metal 3 OVER 0`` (substrate only),
``Metal 3 OVER 2 UNDER 4`` and ``Metal 3 OVER 1 UNDER 5``, and likewise for
Metal4 and Metal5.

K-1: solver against both rules files
------------------------------------

Run K-1 is ``checks/rc_calibration.py --step 0.01 --converge`` of commit
8a25db1 under /opt/eda/bin/python, with every case solved again at half the
grid step. Metal3, fF/um, ``cc`` per neighbour, share = lateral coupling over
total:

.. list-table::
   :header-rows: 1

   * - width / spacing (um)
     - planes
     - solver total
     - solver cc
     - solver share
     - flow total
     - flow cc
     - kit total
     - kit cc
   * - 0.2 / 0.28
     - none
     - 0.215
     - 0.099
     - 92%
     - 0.234
     - 0.079
     - 0.736
     - 0.365
   * - 0.2 / 0.76
     - none
     - 0.118
     - 0.046
     - 79%
     - 0.118
     - 0
     - 0.223
     - 0.106
   * - 0.2 / 0.28
     - Metal2, Metal4
     - 0.230
     - 0.083
     - 73%
     - 0.251
     - 0.076
     - 0.831
     - 0.365
   * - 0.2 / 0.76
     - Metal2, Metal4
     - 0.153
     - 0.024
     - 32%
     - 0.163
     - 0
     - 0.364
     - 0.106
   * - 0.2 / 0.28
     - Metal1, Metal5
     - 0.218
     - 0.094
     - 87%
     - 0.237
     - 0.079
     - 0.759
     - 0.365
   * - 0.2 / 0.76
     - Metal1, Metal5
     - 0.124
     - 0.039
     - 63%
     - 0.126
     - 0
     - 0.259
     - 0.106
   * - 0.4 / 0.56
     - none
     - 0.152
     - 0.062
     - 82%
     - 0.142
     - 0
     - 0.304
     - 0.148
   * - 0.4 / 0.56
     - Metal2, Metal4
     - 0.194
     - 0.038
     - 40%
     - 0.173
     - 0
     - 0.429
     - 0.148

Metal4 and Metal5 behave as Metal3 does (Metal4 between sheets is the same
geometry as Metal3 between sheets). All 32 cases are in the script's output.
The last lines of K-1:

::

   Metal3 w=0.20 s=1.26 planes=Metal1/Metal5           0.1047  0.0225  0.0225  0.0302  0.0295 -0.0000  42.9%  0.1046  0.0224  +0.1%  +0.1%
   Largest change on halving the step: 0.2% (within 2%)
   ...
   Metal3 w=0.20 s=0.28 planes=Metal2/Metal4           0.2295  0.0832  72.5%  0.2505  0.0759  60.6%  0.8307  0.3653  87.9%
   Metal3 w=0.20 s=0.76 planes=Metal2/Metal4           0.1531  0.0242  31.6%  0.1633  0.0000   0.0%  0.3643  0.1061  58.2%
   Metal3 w=0.40 s=0.56 planes=Metal2/Metal4           0.1942  0.0384  39.5%  0.1731  0.0000   0.0%  0.4294  0.1476  68.8%
   ...
   flow rules: total +2% on average (-11% .. +11%, rms 7%), coupling x0.00 .. x1.03 of the solver's, coupled share -38 points on average (-84 .. -0)
   kit rules: total +151% on average (+13% .. +290%, rms 171%), coupling x0.10 .. x9.24 of the solver's, coupled share +15 points on average (-42 .. +35)

Halving the grid step moved no total or coupling by more than 0.2%, and
the charges of every case balance to 1e-3.

What we found
-------------

* For total capacitance the flow's rules agree with the stack. They are
  within -11% to +11% of the solver in every case, +2% on average. The
  0.4 um wire is 7% to 11% low because the rules have no wider table.
* The kit's rules put 1.1 to 3.9 times the solver's total on a wire. Their
  coupling is 3.7 times the solver's at minimum pitch, 2.0 times at 1.26 um
  without planes and up to 9.2 times where planes shield the neighbours
  (Metal4 at 1.26 um). The coupling column is exactly twice the magic tech
  file's Metal3 sidewall value, 37.679 / (s - 0.045) aF/um (0.031 fF/um at
  1.26 um against 0.062 in the rules). The magic value itself matches the
  solver without planes at 1.26 um (0.032 fF/um) but is 1.6 times the
  solver at 0.28 um.
* Neither file gives a usable coupled share. The flow's rules book no
  coupling at all from 0.42 um on, where the solver finds a share of 1% to
  84%, and at 0.28 um their coupling is 7% to 22% low. The kit's rules
  overstate the share by 6 to 35 points up to 1.26 um, and their coupling in
  fF is 2 to 9 times too high. At 2.5 um their coupling drops to 0.002
  fF/um, because OpenRCX interpolates towards the last row, in which the
  coupling is folded into the fringe. A coupling check run on the kit's
  rules is therefore pessimistic in both share and absolute coupling up to
  1.26 um, while beyond 2.1 um its coupling falls to zero at 2.52 um.

We keep the flow's rules for timing. For coupling, the kit's rules can only
serve as a pessimistic bound, and the solver's shares above are the
reference until rules with correct coupling are generated from the ITF.

K-2: self-test
--------------

checks/rc_calibration_selftest.sh runs the solver's self-test, in which full
width plates between open sides carry a uniform field, so eps*A/d is exact:
a Metal3 sheet over a Metal2 sheet (0.54 um of oxide, ER 4.1) and a Metal1
sheet over the ground plane through the nitride and the oxide in series.
The solver must agree within 2%. Five damaged inputs must make the script
exit non-zero: an expected permittivity of 3.9, an expected plate distance
of 0.49 um, a missing ITF file, an ITF line with a misspelt keyword and a
rules table one row short. Run K-2 on commit 8a25db1:

::

   OK   good: exit 0, SELFTEST PASS
   OK   wrong_er: exit 1, FAIL Metal3 plate over Metal2 plate: solver 0.6723 fF/um, analytic 0.6395 fF/um, error +5.13%
   OK   wrong_gap: exit 1, FAIL Metal3 plate over Metal2 plate: solver 0.6723 fF/um, analytic 0.7409 fF/um, error -9.26%
   OK   missing_itf: exit 1, FAIL ITF file not found: .../no_such.itf
   OK   bad_itf: exit 1, FAIL .../bad_keyword.itf:32: unparsed ITF line: DIELECTRC ox3               {THICKNESS=1.03   ER=4.1 }
   OK   bad_rules: exit 1, FAIL .../short_table.rules:351: bad rules row: END DIST
   rc_calibration self-test: 6 passed, 0 failed

What the model leaves out
-------------------------

* Wires on the adjacent layers run across the victim in a real layout. The
  model has them either as full sheets at 0 V or not at all, and real
  routing lies between the two, with those wires also being signal nets.
* It is 2D, so line ends, vias, jogs and the 3D fringe of short pieces are
  absent. The figures hold for long parallel runs.
* Cross sections are nominal rectangles from the typical ITF, with no etch
  bias, no sloped sidewalls, no metal fill and no other corner.
* The ground plane at the top of the field oxide gives more substrate
  capacitance than a wire over field oxide alone, which would see the
  silicon 0.4 um lower. It matters only without planes, where the substrate
  takes 0.014 to 0.041 fF/um.
* The diagonal tables (``DIAGUNDER``) and the resistance tables of the rules
  were not compared.
