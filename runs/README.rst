Runs
====

Every run of the flow that decided something, newest last. Setup slack is at
the slow corner (1.08 V, 125 C) with 5% derates and 225 ps of setup
uncertainty. Up to run 4 it is on the placed database with ideal clocks and
parasitics estimated from placement, and hold is the worst of the slow and
fast corners with ideal clocks, so it mostly shows the SRAM inputs' hold at
slow, which the early SRAM clock branch covers. From run 9 on the clocks are
propagated, the port budgets count from the tree's mean arrival, and the
figures are those after the stage's own repair, on placement parasitics for
the tree, on global-route parasitics for run 10 and on extracted parasitics
(the kit's nominal rules, with 12% more capacitance at slow and 12% less at
fast) for run 11. Overflow is the global placer's density overflow at its
last iteration up to run 8 and the global router's overflow from run 10 on.
DRC is the detailed router's count of violations. Area is the cell and macro
area over the core.

=== =============================== ============== ======== ======== ========= ======== === ===============
Run Record                          Stage reached  WNS (ns) TNS (ns) Hold (ns) Overflow DRC Area (um2)
=== =============================== ============== ======== ======== ========= ======== === ===============
1   `01_first_synthesis.rst`_       synthesis      n/a      n/a      n/a       n/a      n/a 830,312 (cells)
2   `02_first_placement.rst`_       placement      -0.550   -29.26   -0.457    0.0998   n/a 1,807,726 (53%)
3   `03_placement_repair.rst`_      placement      +0.201   0        -0.531    0.0988   n/a 1,803,742 (53%)
4   `04_scan_enable_free.rst`_      placement      +0.004   0        -0.437    0.0993   n/a 1,813,930 (53%)
7   `07_clock_tree_trial.rst`_      clock tree     -0.692   -68.04   -0.098    n/a      n/a 1,936,749 (57%)
8   `08_eight_slots_placement.rst`_ placement      0        0        -0.423    0.0997   n/a 1,798,703 (54%)
9   `09_clock_tree.rst`_            clock tree     +0.154   0        +0.048    n/a      n/a 1,860,950 (55%)
10  `10_global_route.rst`_          global route   n/a      n/a      n/a       1,301    n/a 1,860,950 (55%)
10  `10_global_route.rst`_          global route   -0.343   -0.343   +0.050    0        n/a 1,877,494 (56%)
10  `10_global_route.rst`_          global route   +0.146   0        +0.034    0        n/a 1,877,995 (56%)
11  `11_route_and_final.rst`_       detailed route -1.379   -116.68  -0.115    0        0   1,878,060 (56%)
11  `11_route_and_final.rst`_       GDS            +0.064   0        -0.018    0        0   1,880,651 (56%)
13  `13_new_summer_select.rst`_     placement      0        0        -0.458    0.0998   n/a 1,808,637 (54%)
13  `13_new_summer_select.rst`_     clock tree     +0.140   0        +0.049    n/a      n/a 1,869,521 (56%)
13  `13_new_summer_select.rst`_     global route   -0.168   -0.168   +0.015    0        n/a 1,906,693 (57%)
13  `13_new_summer_select.rst`_     detailed route n/a      n/a      n/a       0        2   1,906,693 (57%)
14  `14_clean_rebuild.rst`_         GDS            -0.102   -0.257   +0.047    0        0   1,877,209 (56%)
15  `15_flow_fixes.rst`_            GDS            -0.724   -1.146   +0.050    0        0   1,893,491 (56%)
15  `15_flow_fixes.rst`_            round 5 check  +0.053   0        +0.050    0        0   n/a
16  `16_record_run.rst`_            global route   -4.037   -251.8   -0.037    0        n/a n/a
16  `16_record_run.rst`_            GDS            +0.156   0        +0.050    0        0   1,897,880 (57%)
17  `17_release_run.rst`_           global route   -4.033   -241.4   -0.037    0        n/a n/a
17  `17_release_run.rst`_           GDS            +0.139   0        +0.050    0        0   1,897,810 (57%)
18  `18_route_detours.rst`_         detailed route -9.533   -1025.14 -0.064    0        0   n/a
19  `19_eco2_first_builds.rst`_     GDS (A)        +0.027   0        +0.045    0        0   1,932,044 (58%)
19  `19_eco2_first_builds.rst`_     GDS (B)        +0.027   0        +0.050    0        0   1,931,240 (58%)
20  `20_release_1_1_run.rst`_       GDS (1.1)      +0.027   0        +0.050    0        0   1,931,240 (58%)
21  `21_eco3_first_builds.rst`_     GDS (B)        -2.361   n/a      +0.044    0        0   1,931,240 (58%)
21  `21_eco3_first_builds.rst`_     GDS (C)        +0.027   0        +0.050    0        0   1,931,240 (58%)
22  `22_release_1_2_run.rst`_       GDS (1.2)      +0.027   0        +0.050    0        0   1,931,240 (58%)
23  `23_make_alone_run.rst`_        GDS (1.2)      +0.027   0        +0.050    0        0   1,931,240 (58%)
24  `24_release_1_3_eco.rst`_       route (1.3 C)  n/a      n/a      n/a       0        363 n/a
24  `24_release_1_3_eco.rst`_       GDS (1.3 E)    +0.033   0        +0.050    0        0   1,935,954 (58%)
24  `24_release_1_3_eco.rst`_       GDS (1.3 F)    +0.033   0        +0.050    0        0   1,935,975 (58%)
25  `25_release_1_4_eco.rst`_       route (1.4 A)  n/a      n/a      n/a       0        n/a n/a
25  `25_release_1_4_eco.rst`_       GDS (1.4 B)    +0.030   0        +0.052    0        0   n/a
25  `25_release_1_4_eco.rst`_       GDS (1.4 C)    +0.024   0        +0.050    0        0   n/a
25  `25_release_1_4_eco.rst`_       GDS (1.4 D)    +0.030   0        +0.051    0        0   1,939,838 (58%)
=== =============================== ============== ======== ======== ========= ======== === ===============

The RTL was still changing between runs 1 and 4, so each run synthesized
afresh. `05_check_seen_failure.rst`_ shows the floorplan check failing on a
database with one macro flipped, and `06_early_signoff.rst`_ the early
sign-off of the constraints on the placed database. Run 7 is a first trial
of the clock tree with no repair after it, and its hold figure has
propagated clocks. `12_own_checks.rst`_ runs the project's own checks on run
11's final layout and shows each failing on a bad copy. Run 11's hold figure
at the GDS is at fast, and its area is the final cells with the macros.
From run 14 on every figure is on the flow's own extraction, and from run 15
on hold is the worst of slow, typical and fast with the scan ports'
shift-mode budgets. Run 16 is the record run of ``make signoff`` from a
fresh clone, and `signoff_run_3.rst`_ is its sign-off. Run 17 is the
release run, one ``make signoff`` from a fresh clone with nothing pulled in
or finished by hand, and `signoff_run_5.rst`_ is its sign-off.
`18_route_detours.rst`_ runs nothing again. It reads run 17's databases to
find why the detailed routes detour nets, and its row gives run 17's figures
straight after detailed routing, before the post-route repair.
`19_eco2_first_builds.rst`_ holds the first builds of release 1.1
(``tpg_eco2``) on run 17's ``tpg_eco``, in the working checkout. Its rows
are the sign-off command's figures on build A, which failed equivalence, and
on build B, which passed every check but the first record.
Run 20 is the release run of release 1.1 from a fresh clone, and its row
gives the sign-off command's figures on ``tpg_eco2``. `21_eco3_first_builds.rst`_
holds the three first builds of release 1.2 (``tpg_eco3``) in the working
build, with the sign-off command's figures on builds B and C. Run 22 is the
release run of release 1.2, one ``make signoff`` from a fresh clone of one
commit with nothing pulled in, and its row is the sign-off command's figures
on ``tpg_eco3``. Release 1.2 changes no cell, so its area is release
1.1's. Run 23 runs ``make signoff``, ``make release`` and ``make handoff``
through make alone at the commit that runs the sign-off two levels at a time,
on release 1.2's layout, and its row is the sign-off command's figures on
``tpg_eco3``. `power_release_1_2.rst`_ runs no layout. It takes apart the sign-off
command's power figure of run 22's ``tpg_eco3`` (131.68 mW at typical on the
workload) by group, unit, clock and tree level, and estimates what clock
gating and other changes would save.

.. _01_first_synthesis.rst: 01_first_synthesis.rst
.. _02_first_placement.rst: 02_first_placement.rst
.. _03_placement_repair.rst: 03_placement_repair.rst
.. _04_scan_enable_free.rst: 04_scan_enable_free.rst
.. _05_check_seen_failure.rst: 05_check_seen_failure.rst
.. _06_early_signoff.rst: 06_early_signoff.rst
.. _07_clock_tree_trial.rst: 07_clock_tree_trial.rst
.. _08_eight_slots_placement.rst: 08_eight_slots_placement.rst
.. _09_clock_tree.rst: 09_clock_tree.rst
.. _10_global_route.rst: 10_global_route.rst
.. _11_route_and_final.rst: 11_route_and_final.rst
.. _12_own_checks.rst: 12_own_checks.rst
.. _13_new_summer_select.rst: 13_new_summer_select.rst
.. _14_clean_rebuild.rst: 14_clean_rebuild.rst
.. _15_flow_fixes.rst: 15_flow_fixes.rst
.. _16_record_run.rst: 16_record_run.rst
.. _17_release_run.rst: 17_release_run.rst
.. _19_eco2_first_builds.rst: 19_eco2_first_builds.rst
.. _18_route_detours.rst: 18_route_detours.rst
.. _20_release_1_1_run.rst: 20_release_1_1_run.rst
.. _21_eco3_first_builds.rst: 21_eco3_first_builds.rst
.. _22_release_1_2_run.rst: 22_release_1_2_run.rst
.. _23_make_alone_run.rst: 23_make_alone_run.rst
.. _24_release_1_3_eco.rst: 24_release_1_3_eco.rst
.. _25_release_1_4_eco.rst: 25_release_1_4_eco.rst
.. _signoff_run_3.rst: signoff_run_3.rst
.. _power_release_1_2.rst: power_release_1_2.rst

Five whole sign-off runs judged the routed layouts: `signoff_run_1.rst`_ on
the first route without post-route repair, `signoff_run_2.rst`_ on run 11,
`signoff_run_3.rst`_ on run 16's frozen block (SIGNOFF PASS),
`signoff_run_4.rst`_ on run 16's ECO (SIGNOFF PASS) and `signoff_run_5.rst`_
on both levels of run 17, the release (SIGNOFF PASS, with the release bars
too). The figures of the last stand in ``signoff.csv``. The four-state
and scan flush checks are described in `fourstate_reset_run.rst`_ and
`scan_flush.rst`_.

.. _signoff_run_1.rst: signoff_run_1.rst
.. _signoff_run_2.rst: signoff_run_2.rst
.. _signoff_run_4.rst: signoff_run_4.rst
.. _signoff_run_5.rst: signoff_run_5.rst
.. _fourstate_reset_run.rst: fourstate_reset_run.rst
.. _scan_flush.rst: scan_flush.rst
