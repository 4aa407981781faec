Run 23: the sign-off targets through make alone
===============================================

Run 23 tries the sign-off and release targets that run the sign-off command
two levels at a time. Run 22 could not use them, since its commit 6015f95
started all four levels at once and the machine ran out of memory. We
cloned commit 6c0132b, the commit that made the change, into a fresh folder
(``/work/clean23``) with an empty build folder, and ran ``make signoff``,
``make release`` and ``make handoff`` one after the other with their
default settings, from 19:13:56. Nothing was pulled into the clone and
nothing was run by hand in it while they ran.

This is not the clean run of release 1.2.1. Commit 6c0132b carries release
1.2's bench, not release 1.2.1's. The machine was also shared with the work
on release 1.2.1 for most of the run (bench builds, mutant draws, proofs and
a full CI run), so the times and the memory below are upper bounds for the
flow alone.

Stage times and memory
----------------------

We sampled the machine's used memory every 10 s with ``free``, over all that
ran on it and not only make.

=================================== ======== ========== ==============
Step                                End      Wall time  Memory, peak
=================================== ======== ========== ==============
Frozen block ``tpg`` to GDS         20:48    1 h 34 min
Kit-update ECO ``tpg_eco`` to GDS   21:24    36 min
Release 1.1 ``tpg_eco2`` to GDS     21:57    33 min
Release 1.2 ``tpg_eco3`` to GDS     22:02    5 min      14.6 GB (layout)
Sign-off, ``tpg`` and ``tpg_eco``   22:40    38 min     31.1 GB
Sign-off, ``tpg_eco2`` and          23:27    47 min     32.9 GB
``tpg_eco3``
Own checks of all four levels       23:41    14 min
``make signoff`` in all             23:41    4 h 27 min 32.9 GB
``make release``, ``tpg`` and       00:02    21 min     22.7 GB
``tpg_eco``
``make release``, ``tpg_eco2`` and  00:20    18 min     24.7 GB
``tpg_eco3``
``make handoff``, ``tpg`` only      00:40    20 min     2.5 GB
=================================== ======== ========== ==============

The CI run of release 1.2.1 (22:15 to 22:36) ran beside the first sign-off
wave, so that wave's peak counts it too. The second wave ran with little
else on the machine.

Reproduction
------------

Every final DEF and netlist equals run 22's byte for byte (``cmp`` of
``final.def`` and ``final.v`` on all four levels), so run 22's figures
stand, and the sign-off command's figures of this run equal them to the
last digit, for example ``setup_slack_ns=0.026779 hold_slack_ns=0.050051
power_mw=131.68`` on ``tpg_eco3``.

Verdicts
--------

``make signoff`` ended with every level signed off and every set of checks
passed::

    SIGNOFF PASS tpg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tpg_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tpg_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tpg_eco3: 31 passed; not applicable: rebuilt, levels, faults
    all checks passed
    all ECO checks passed
    all release 1.1 checks passed
    all release 1.2 checks passed
    every level signed off, all checks passed

The record check passed 18 of 18 items on each level, so
``runs/signoff.csv`` stays as it is. Each level's own draw left the one
survivor it leaves in run 22, ``packet_open`` without reset.

``make release`` ran the release bars in the same two waves, from 23:41 to
00:20, and every level met them::

    SIGNOFF PASS tpg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tpg_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tpg_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tpg_eco3: 31 passed; not applicable: rebuilt, levels, faults
    release bars met on every level

``make handoff`` started at 00:20 and wrote and accepted ``tpg``'s views in
20 minutes, 170 of 170 items, with the worst model difference under chip
conditions at 38.54 ps on ``link0_data[43]`` setup at slow (bound 43.6 ps),
as in run 22. We stopped it at 00:46, while it wrote ``tpg_eco``'s views,
because the session had to end. The hand-off of the three ECO levels was
therefore not made in this run. At this pace all four levels take about 80
minutes one after the other, against 32 minutes for run 22's ``make -j2
handoff THREADS=2``, which ran two levels at a time on the same databases
and accepted all four.

What this shows
---------------

Two sign-off runs at a time stay well inside the machine's 47 GB, with
room for a CI run beside them, and the waves add about 40 minutes to
``make signoff`` against run 22's four at once. The release 1.2.1 commit
changes no stage or layout script, only the bench, the proofs, the sign-off
configurations' macro model and the documents, so its clean run should take
about as long: 2 h 50 min of layout, 1 h 25 min of sign-off and 15 min of
checks, 40 minutes of release waves and about 80 minutes of hand-off, some
6 h 20 min in all. It must start at the beginning of a session.

Not checked in this run: DRC density, the SRAMs' inside and dynamic IR drop,
as on every level, and the hand-off views in a real chip flow.
