Antenna ratios of the merged top
================================

OpenROAD's abstract of a hardened partition carries no antenna values, so
the router's antenna check at the top does not judge the nets that cross a
partition's edge, and the kit's antenna deck counts a gate as protected
when any diode on its net exceeds 0.16 um2, even where only a higher metal
joins the diode to it. checks/antenna_strict.py (``make antenna-strict``)
derives a stricter deck from the kit's at run time, in which a ratio counts
as protected only where a diode is joined to the gate by the layers up to
the one judged, and runs it on the top's merged GDS, partitions included.
The limit is the kit's ratio of 200 for every metal and via; any violation
fails. The run takes about 27 minutes on one core, so it is not a step of
``make signoff`` or of CI.

A-1: release 1.2
----------------

The hand-off GDS of M-5 (commit 9f0401b, ``xpic_top.gds``, MD5
14c256c8e9265dc69504f1d4366e5f9f), with the script of the commit that adds
it.

::

   PASS deck: .../antenna_strict.drc, derived from .../rule_decks/antenna.drc by 4 edits
   NOTE 31 rules, 27.5 minutes, report .../antenna_strict.lyrdb
   FIGURE antenna_strict_violations 0
   PASS antenna strict: no violation in xpic_top (31 rules)

A-2: the same GDS with every antenna diode emptied
--------------------------------------------------

The GDS of A-1 with the cell ``sg13g2_antennanp`` cleared of its shapes
(every diode placed by the flow's antenna repair and beside the partitions'
pins, at both levels), as a damaged input. The script fails it:

::

   FAIL Ant.b_Metal3: 2 violations
   FAIL Ant.b_Metal4: 38 violations
   FAIL Ant.b_Metal5: 74 violations
   FAIL Ant.b_TopMetal1: 78 violations
   FAIL Ant.b_TopMetal2: 78 violations
   FIGURE antenna_strict_violations 270
   FAIL antenna strict: 270 violations in xpic_top

The run's NOTE line counted 301 rules, since it counted the items' category
tags with the rules; the script now counts the report's rules alone, and
reading both reports back with ``--read`` gives 31 rules and the same
verdicts. The same reading fails a truncated report, a report of another
cell and a missing GDS.

A-3: release 1.3
----------------

The hand-off GDS of release 1.3 (commit 1b055bd, run H-6, ``xpic_top.gds``,
MD5 6fa09e804320c69ec4f6ddb4b1065acf as the manifest lists it), with the
script unchanged since A-2, on one core:

::

   PASS deck: .../antenna_strict.drc, derived from .../rule_decks/antenna.drc by 4 edits
   NOTE 31 rules, 19.5 minutes, report .../antenna_strict.lyrdb
   FIGURE antenna_strict_violations 0
   PASS antenna strict: no violation in xpic_top (31 rules)
