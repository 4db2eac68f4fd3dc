The kit's decks in tiles
========================

Sign-off runs the kit's main DRC deck on each level's GDS. It leaves the
kit's extra rules (``sg13g2_maximal.drc``) out of a release of over 10,000
cells, and the top's whole run leaves them out as well (over an hour on one
core at its area), so no run had judged them at the top. There the ten
TopMetal2 supply straps, solid and 40 or 60 um wide, broke Slt.c.TM2, which
asks for a slit in any TopMetal2 wider than 30 um.

``make kit-decks`` (checks/kit_decks_tiled.py) runs both decks on each
level's GDS cut into tiles on a 1 um grid, 600 um at the partition and
700 um at the top, each with a 60 um border, side by side. A marker counts
where its centre lies in its tile's core; the cut itself leaves markers at
the tile's edge, which lie in the border and so are not counted, while the
next tile's core covers that ground. The decks report a marker once for each
cell however often it is placed: a marker in a cell that the tile holds
whole counts once over all tiles, and one in a cell that the cut crossed is
placed by each of that cell's placements. Markers in the cells of the kit's
SRAM macro are printed and not counted, as sign-off takes the kit's macros
as black boxes. A crash, a time-out, a missing or unreadable report, or a
marker in a cell that the tile does not hold fails the check. It is the last
step of ``make signoff``; its self-test (``make kit-decks-selftest``) is a
step of CI too.

KD-1: the TopMetal2 straps alone
--------------------------------

The TopMetal2 shapes of the top's final DEF, streamed alone to a GDS, through
both decks with the committed script, in tiles of 700 um:

.. list-table::
   :header-rows: 1

   * - layout
     - straps
     - result
   * - commit 4d898b9 (its GDS equal byte for byte to M-8's, MD5
       8c0ce6058cc3ed42eb36ac332f47acb0)
     - solid, 40 and 60 um
     - FAIL, Slt.c.TM2 on all ten straps (30 markers: each strap in the core
       of three tile rows)
   * - commit 2889599
     - three pieces, slots of 2.5 um, bars every 40 um at most
     - PASS, no marker from either deck

The streams were written by a few lines of KLayout Python from the DEF's
special nets, not kept in the repository.

KD-2: both decks on the partition and the top
---------------------------------------------

On the build of commit 2889599's layout flow (the partition byte for byte
release 1.3's, GDS MD5 d5a3ec023f8a3f1d1e825ff7e79578f0; the top's GDS MD5
5344127b3ade295eb482548adf6b4842), with a first version of the script:
tiles of 600 and 700 um, the top's cut 683.136 um and 682.92 um apart
rather than on a 1 um grid; the partition on 8 jobs in 21 min (main deck 3
to 4 min a tile, extra rules 13 to 21 min), the top on 7 jobs in 74 min
(main 4 to 8 min, extra rules 16 to 59 min).

That version did not yet set the kit's cells apart, and placed each marker
by the one placement that the report names for its cell. It printed 16 and 8
markers of M2.c1 (Metal2 end-cap enclosure of Via1, 0.05 um), all in cells
of the kit's SRAM, and failed. Read again from the same reports with the
committed reading, the tiles as they were cut:

::

   xpic_beam  KIT maximal M2.c1, 4 markers in every placement of cells
              RM_IHPSG13_2P_ROWDEC6 and RM_IHPSG13_2P_DEC04
              design's own cells: no marker from either deck
   xpic_top   KIT maximal M2.c1, 2 markers in every placement of cells
              RM_IHPSG13_2P_ROWDEC6$1 and RM_IHPSG13_2P_DEC04$1 (the partition's copy)
              design's own cells: no marker from either deck

The first reading had also left out markers of cells that the cut crossed
whose named placement lay in a border; read by all their placements, those
all lie in the kit's SRAM cells at the tiles' cut lines (main and extra
rules alike) and count nowhere. The kit's SRAM breaks M2.c1 at its row
decoder inside its own layout; sign-off takes the macro as a black box, and
the check prints these markers and does not count them. The partition was
run once more with the committed script, the main deck alone: 6 tiles,
4 min, no marker, nothing set apart.

KD-3: sign-off's own extra rules at the top
-------------------------------------------

``signoff run signoff/xpic_top.toml --only drc -j 2`` with ``extra_rules =
true`` in a working copy of the configuration, on the same build's top
(GDS MD5 5344127b3ade295eb482548adf6b4842), while the KD-2 tiles, an IR run
and later a whole run and CI ran beside it:

::

   ERROR drc          2 of 3 items passed, 6386 s
           error run: klayout exited with -9: no output; see .../drc/extra.log
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF FAIL xpic_top (not signed off): 0 passed; failed: drc

The kernel's log shows the out-of-memory killer ending the deck's KLayout
process at 25.6 GB resident, 106 minutes after it started on one core. The
main rules, run in tiles by sign-off, passed. A release leaves the extra
rules out above 10,000 cells in any case, so the top's configuration keeps
them out of its whole run, and ``make kit-decks`` stands in for them at both
levels; signoff/pending lists the item (``kit_extra_rules``) with a reason
that starts with 'tool:'.

M-9: make signoff with the slotted straps
-----------------------------------------

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` on a clean clone of
commit 2889599, the ``clock_trees`` row then the only one in
signoff/pending:

::

   SIGNOFF PASS xpic_beam: 30 passed; not applicable: frozen, rebuilt, levels, record   (1109 s)
   SIGNOFF PASS xpic_top: 32 passed; not applicable: frozen, record                     (1342 s)
     drc 3 of 3 (the extra rules left out, as configured), lvs 11 of 11,
     rebuilt 1 of 1 (the manifest with the new GDS and LEF), levels 1 of 1
   flat             PASS  setup +0.085 ns, hold +0.098 ns; insertion 1.898 to 2.537 ns
   clock-entry      PASS  at most 3% (ring_clk +9.9 ps with the coupling doubled)
   clock-trees      FAIL  (pending) 26 and 5 nets over the glitch bound; setup -0.500,
                          -0.563, -0.627 ns; hold -0.336 / -0.012 / -0.335 ns slow,
                          -0.169 / -0.078 / -0.169 ns fast
   dft              PASS  every chain shifts (8 in the partition, 42 at the top), memory BIST
   power            PASS  IR 0.431% (R0), 0.661% (MY), top 0.436% (VSS; VDD 0.268%);
                          current density 50.0% and 47.8%; flat drop 1.836% of 2%
   final-floorplan, final-spares (both levels), ci-fourstate: PASS
   kit-decks-selftest PASS 7 of 7
   kit-decks        PASS  xpic_beam: 6 tiles, 12 deck runs, markers counted 0, in the kit's cells apart 4
                          xpic_top: 15 tiles, 30 deck runs, markers counted 0, in the kit's cells apart 2
                          (4796 s on 10 jobs, the top's middle row of tiles the longest)
   13 passed, 1 failed (clock-trees), 143 min

Every figure equals M-8's but the IR and current-density ones. The top's
share rose from 0.420% to 0.436% and the flat drop from 1.770% to 1.836%,
since the pieces hold 87.5% and 91.7% of the straps' widths; the top's worst
current density, a VSS Metal1 rail in the arm, rose from 46.4% to 47.8%.
The hand-off views equal the committed manifest, in which the top's GDS and
LEF are new and every other view is M-8's. runs/signoff.csv was written
again with the same figures.

The command of the ``narrow_top_straps`` fault (a release runs it), on this
build with its top DEF's VSS TopMetal2 at half width and restored after:
``FAIL flat drop: worst 2.256% at 1.25 times the workload (budget 2%)``,
the line it asks for, so the flat drop check still reads the pieces of each
strap as one strap.

H-9: hand-off read-back
-----------------------

``make handoff-check THREADS=4`` on M-9's build: liberty_readback 24 passed,
worst port difference -0.208 ns (slow setup at ``scan_in[8]``), as in H-8;
lef_readback 6 passed, the top's LEF with 467 pins in 515 rectangles, each
side piece of a strap a pin rectangle of its rail.
