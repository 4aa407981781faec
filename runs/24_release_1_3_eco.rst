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
release 1.1's ECO did, closed in two repair rounds (setup -0.110 ns at slow
before the first, +0.033 ns after it, hold +0.050 ns) and gave SIGNOFF PASS,
30 checks passed. Its own checks found one fault: the floorplan check traced
core chain 4 for only 491 flops, and the scan flush reported it with
inverted polarity::

    FAIL scan_all_chained: 10221 of 10758 scan flops on the chains
    FAIL scan_core_split: core chains of 491 1029 1028 1029 1028 1029 1028 1029 flops
    chain 4: 1028 flops, inverted polarity

Link 2's second reset stage feeds the next flop of its chain through hold
buffers, not straight into a scan input, and the patch stage had moved those
buffers behind the new inverter with the functional load. The stage now
leaves on the stage every load whose path through buffers and inverters ends
in a scan input. Build F, from the patch stage on, gave all chains true
polarity, the same routing in four iterations (2,005, 524, 537 and 0
violations), and the same closure after two rounds.

=========================== ========= ========= ========= ========= ========= =========
Build                       A         B         C         D         E         F
=========================== ========= ========= ========= ========= ========= =========
Stage reached               patch     patch     route     route     final     final
Detailed route violations                       363                 0         0
Setup at slow (ns)                                                  +0.033    +0.033
Hold (ns)                                                           +0.050    +0.050
Own checks                                                          chain 4   pass
=========================== ========= ========= ========= ========= ========= =========

The setup and hold figures are those of the flow's last repair round on its
own extraction. Builds E and F ran in the working tree, and F in a build
folder of its own while sign-off judged E, which is why two builds overlap
in time. Build F is release 1.3's layout.

Release 1.3's figures
---------------------

``signoff run signoff/tpg_eco4.toml --record -j 8`` on build F, with the
update in force, took 38 min and ended::

    PASS  slack        39 of 39 items passed, 373 s
    PASS  equiv        6 of 6 items passed, 447 s
    PASS  gatesim      24 of 24 items passed, 681 s
    PASS  lvs          10 of 10 items passed, 739 s
    PASS  mutants      2 of 2 items passed, 809 s
    PASS  drc          3 of 3 items passed, 2170 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS tpg_eco4: 30 passed; not applicable: rebuilt, levels, faults, record

Its record check did not compare anything, since this run wrote the level's
first 16 rows into ``runs/signoff.csv``. Build E had given SIGNOFF PASS too,
30 checks, with the same slack.

=========================== ============== ==============
Figure                      Release 1.2    Release 1.3
=========================== ============== ==============
Setup at slow (func)        +0.027 ns      +0.033 ns
Hold at fast                +0.050 ns      +0.050 ns
Clock-pin slew, typical     141.8 ps       139.4 ps
Utilization                 57.6%          57.7%
Placed cells                62,130         62,612
Power, workload, typical    131.7 mW       132.0 mW
Static IR drop              0.25%          0.25%
Coverage, lines, branches   528, 242       540, 246
Link gap at slow, late      +0.517 ns      +0.287 ns
=========================== ============== ==============

``make check-eco4`` on build F: 73 of 73 floorplan items, the scan flush of
all twelve chains (26,586 bits, none wrong), hold buffers 3.69% of the cell
area with no delay cell, the TopMetal2 spacing, the four-state run on the
synthesized netlist, no withdrawn cell in either netlist and every macro in
place passed. The change count failed by one cell, 622 against the level's
own target of 621 (1.00% of 62,130), and stands in ``signoff/pending``.

``make check-link-gap-tpg_eco4`` passed at both corners, with a least
margin of +0.070 ns at slow and +0.271 ns at fast. On the four released
levels, the same check fails at slow by 0.124 to 0.160 ns (the ECO record's
table) and passes at fast.

What was not run
----------------

The sign-off command did not run again on the four released levels in this
run, and ``make release`` and ``make handoff`` did not run. No clean clone of
one commit has built release 1.3 through make alone: the ECO ran on copies
of this run's release 1.1 and 1.2 databases with make told to take them as
they were. The scripts that built F are the committed ones, and the two
shared scripts that changed since build A (the chain restitch proc and the
cone script's references) were checked against release 1.1's patch stage,
whose DEF and log came out the same.

The SHA-256 sums of this run's final DEFs, for the next clean run::

    2609f57dd3fa9df0c9bccfa2f8e62da6d84813159ae5a604b587ffb8de2f2ad1  tpg/final.def
    b85af736fe5d00b1abae58bc10479a050d34a6ef3e90d17e03b2f11ce11c57bf  tpg_eco/final.def
    da81e91832e200cca6836cf536ab90b2c1dded157c5b62ec721d0c7861044cc8  tpg_eco2/final.def
    f45b7c5a052d3b849e127276cbed2622f668d6384d3afc734142535cffc7f056  tpg_eco3/final.def
    1805901a1cc75f2ac7990d59b7169aa4a3a27828378d49113f444876a399ba3f  tpg_eco4/final.def (build F)
