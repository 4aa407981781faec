Run 24: release 1.3 by ECO on release 1.2
==========================================

We rebuilt all four released levels from an empty build in a fresh clone of
commit a199d80 with ``make final eco eco2 eco3`` (default settings, eight
threads), in 2 h 59 min from 06:06 to 09:05. That build is the start of
release 1.3, whose ECO ran from the working tree on copies of release 1.1's
and release 1.2's final databases with ``make -o build/tpg_eco3/final.odb
-o build/tpg_eco2/final.odb ... eco4 THREADS=8``, so that make would not
rebuild the released levels. No earlier build was on the machine, so the
four final DEFs could not be compared with run 22's or run 23's. Their
SHA-256 sums are listed at the end for the next clean run.

Five builds
-----------

Build A stopped in the patch stage::

    Error: eco4_1_patch.tcl, 108 key "u_config_decoder.status_clear" not known in dictionary

The link error bits' cones read release 1.2's registered clear, which release
1.2 built on a spare flop that keeps the spare's name
(``spare_10_sdfrbpq_0``). The stage now maps the resynthesized name onto that
flop and stops if the database lacks it.

Build B stopped at the start of the route stage::

    Error: eco4_2_route.tcl, 6 eco4_1_patch.odb holds no global routes

Release 1.2's final database was read from a spliced DEF and holds no route
guides at all (0 of 62,324 nets, against 62,253 of 62,273 in release 1.1's).
The incremental global route gave guides to the 943 changed nets only, and
the shared check wants guides on the block. The patch stage now ends with
one global route, which leaves wired nets alone, and the route stage checks
instead that every net of two or more pins has wires or guides (27 nets
with a single pin have neither).

Build C routed, but the detailed router did not converge. After eight
iterations 363 violations were left, 335 of them Metal2 shorts, falling by
a few per iteration::

    [INFO DRT-0199]   Number of violations = 2248.
    [INFO DRT-0199]   Number of violations = 547.
    ...
    [INFO DRT-0199]   Number of violations = 366.
    Metal Spacing       29      1
    Short              335      1

The router moves a net's wires only within its guides, so every wired net
without guides stood fixed and the patch nets could not push through. We
stopped the run. The patch stage now gives each net that release 1.2 left
with release 1.1's pins release 1.1's guides (62,179 nets). The nets that
release 1.2 rewired keep none and stay fixed.

Build D stopped in the route stage on four tie cells::

    [ERROR DRT-0222] Pin u_link_core_reset_0.stage1$_DFF_PN0__29051/L_HI is not visited by any guide

They had driven the first stages' old D input (a constant 1) and were left
without a load, since the sweep keeps tie cells for the spares. The patch
stage now removes a tie cell that the patch leaves without a load.

Build E routed in four iterations (2,074, 532, 536 and 0 violations), as
release 1.1's ECO did.

=========================== ========= ========= ========= ========= =========
Build                       A         B         C         D         E
=========================== ========= ========= ========= ========= =========
Stage reached               patch     patch     route     route     final
Detailed route violations                       363                 0
=========================== ========= ========= ========= ========= =========
