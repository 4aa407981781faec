Runs
====

Every run of the flow that decided something, newest last. Setup slack is at
the slow corner (1.08 V, 125 C) with 5% derates and 225 ps of setup
uncertainty, on the placed database with ideal clocks and parasitics
estimated from placement. Hold is the worst of the slow and fast corners,
also with ideal clocks, so before the tree it mostly shows the SRAM inputs'
hold at slow, which the early SRAM clock branch is planned to cover.
Overflow is the global placer's density overflow at its last iteration. No
run has reached global routing, so there is no routing overflow or DRC count
yet. Area is the cell and macro area over the core.

=== ========================== ============= ======== ======== ========= ======== === ===============
Run Record                     Stage reached WNS (ns) TNS (ns) Hold (ns) Overflow DRC Area (um2)
=== ========================== ============= ======== ======== ========= ======== === ===============
1   `01_first_synthesis.rst`_  synthesis     n/a      n/a      n/a       n/a      n/a 830,312 (cells)
2   `02_first_placement.rst`_  placement     -0.550   -29.26   -0.457    0.0998   n/a 1,807,726 (53%)
3   `03_placement_repair.rst`_ placement     +0.201   0        -0.531    0.0988   n/a 1,803,742 (53%)
4   `04_scan_enable_free.rst`_ placement     +0.004   0        -0.437    0.0993   n/a 1,813,930 (53%)
7   `07_clock_tree_trial.rst`_ clock tree    -0.692   -68.04   -0.098    n/a      n/a 1,936,749 (57%)
=== ========================== ============= ======== ======== ========= ======== === ===============

The RTL was still changing between runs 1 and 4, so each run synthesized
afresh. `05_check_seen_failure.rst`_ shows the floorplan check failing on a
database with one macro flipped, and `06_early_signoff.rst`_ the early
sign-off of the constraints on the placed database. Run 7 is a first trial
of the clock tree with no repair after it, and its hold figure has
propagated clocks.

.. _01_first_synthesis.rst: 01_first_synthesis.rst
.. _02_first_placement.rst: 02_first_placement.rst
.. _03_placement_repair.rst: 03_placement_repair.rst
.. _04_scan_enable_free.rst: 04_scan_enable_free.rst
.. _05_check_seen_failure.rst: 05_check_seen_failure.rst
.. _06_early_signoff.rst: 06_early_signoff.rst
.. _07_clock_tree_trial.rst: 07_clock_tree_trial.rst
