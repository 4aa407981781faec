Run 22: release 1.2 from a clean clone
======================================

Run 22 is the release run of release 1.2. We cloned the repository at
commit 6015f95 into a fresh folder (``/work/clean22``), pointed ``build/`` at
an empty folder and started ``make signoff THREADS=8`` at 13:21:38. Nothing
was pulled into the clone until ``make signoff``, ``make release`` and
``make handoff`` had ended. Two of the four sign-off runs inside
``make signoff`` were killed by the kernel for lack of memory, and we ran
those two again by hand in the same clone, on the same databases, with the
same command. ``make release`` then ran in two halves from the command line,
for the same reason. Both steps are told below.

Stage times
-----------

=================================== ======== =========
Step                                End      Wall time
=================================== ======== =========
Frozen block ``tpg`` to GDS         14:56    1 h 35 min
Kit-update ECO ``tpg_eco`` to GDS   15:33    37 min
Release 1.1 ``tpg_eco2`` to GDS     16:03    30 min
Release 1.2 ``tpg_eco3`` to GDS     16:08    5 min
Sign-off command on the four        16:54    46 min
levels, side by side
Own checks of all four levels       17:07    13 min
Sign-off of ``tpg_eco`` and         17:41    37 min
``tpg_eco3`` again, by hand
``make -j2 handoff THREADS=2``,     17:40    32 min
beside them
``make release``, first half        18:02    13 min
(``tpg_eco3`` and ``tpg``)
``make release``, second half       18:28    13 min
(``tpg_eco2`` and ``tpg_eco``)
=================================== ======== =========

From the clone to the last release verdict took 5 h 07 min, and
``make signoff`` alone 3 h 46 min. The second half of ``make release``
started at 18:16, 13 minutes after the first had ended. The layout steps
alone, from the empty build folder to the GDS of ``tpg_eco3``, took 2 h 46
min. Release 1.2's own level takes 5 minutes of that: the synthesis of the
patched RTL (30 s), the patch (1 min), the held route (3 min) and the GDS.

Reproduction
------------

Every final DEF and netlist equals its reference byte for byte:

============ ======================================= =====================
Level        Reference                               ``final.def``, ``final.v``
============ ======================================= =====================
``tpg``      run 20 (release 1.1's clean run)        identical
``tpg_eco``  run 20                                  identical
``tpg_eco2`` run 20                                  identical
``tpg_eco3`` run 21, build C and the make-driven     identical
             rebuild
============ ======================================= =====================

So every figure of run 21's build C in the ECO record and the README is also
run 22's, and the figures of releases 1.0 and 1.1 are unchanged.

The sign-off runs inside make
-----------------------------

``make signoff`` starts the sign-off command on all four levels at once,
with four jobs each. Two of them gave their verdict::

    SIGNOFF PASS tpg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tpg_eco2: 31 passed; not applicable: rebuilt, levels, faults

The other two stopped without one. The kernel's log shows why::

    [125516.300232] Out of memory: Killed process 12053 (python3) total-vm:11473960kB, anon-rss:7146616kB
    [125890.927093] Out of memory: Killed process 12051 (python3) total-vm:10399236kB, anon-rss:6217912kB

Those are the sign-off processes of ``tpg_eco3`` (killed at 16:17, after
its slack and corner checks had passed) and of ``tpg_eco`` (16:23, after
its LVS had passed). At the first kill the four sign-off processes held 5
to 7 GB each, and their jobs ran 12 KLayout sessions of up to 2.9 GB,
together more than the machine's 47 GB. Run 20 had run three levels side by
side with five jobs each and stayed inside it. The fourth level of release
1.2 was the one too many. The make went on to the project's checks, which
all passed, and ended at 17:07 with::

    all release 1.2 checks passed
    FAILED: signoff-tpg_eco signoff-tpg_eco3

We then ran ``signoff run signoff/tpg_eco.toml -j 4`` and
``signoff run signoff/tpg_eco3.toml -j 4`` side by side in the clone, on the
databases that make had built, from 17:04 to 17:41. With
``make -j2 handoff THREADS=2`` beside them the machine used at most 33.8 GB
(sampled every 15 s). Both passed::

    SIGNOFF PASS tpg_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tpg_eco3: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 192 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

The record check compared each level's figures with ``runs/signoff.csv``
and found them within its bounds, so the file is unchanged.

================= ========= ========= ========= =========
Figure            tpg       tpg_eco   tpg_eco2  tpg_eco3
================= ========= ========= ========= =========
Setup, worst (ns) +0.139    +0.074    +0.027    +0.027
Hold, worst (ns)  +0.036    +0.036    +0.050    +0.050
Power (mW)        129.72    131.68    132.76    131.68
Cell area (um2)   1,152,365 1,174,523 1,185,796 1,185,796
Synthesized cells 56,490    56,490    56,139    57,285
Cells, buffers    42,664    42,664    42,425    43,511
and ties aside
================= ========= ========= ========= =========

The last row is the size check's own line, for example on ``tpg``::

    cells                42664 cells (at most 93000), buffers and ties aside; 62000 planned

The project's own checks
------------------------

Every set passed in ``make signoff``. On ``tpg_eco3`` they gave no withdrawn
cell in the final netlist (62,138 instances) or in the synthesized one
(57,293), the macros where ``tpg_eco2`` has them, the scan flush of all 12
chains (26,558 bits, none wrong, with 60 spare flops apart and the clear
flop in a chain), every floorplan and scan item with core chains of 1027 and
1028 flops, hold buffers at 3.70% of cell area with no delay cell, no wide
TopMetal2 line, and the four-state run on the new synthesized netlist. The
patch check found every patch net whole and 0 patch shapes within a pitch of
release 1.0's 23 detoured nets (108 crossings), and the mask list named
Metal1 to Metal5 and Via1 to Via4::

    Layers that differ: Metal1.drawing 8/0, Metal2.drawing 10/0, Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0, Via3.drawing 49/0, Metal4.drawing 50/0, Via4.drawing 66/0, Metal5.drawing 67/0

The checks of the other levels gave what run 20 gave: 29 cells changed
beyond the swaps on ``tpg_eco`` (0.05%), 379 beyond the spares on
``tpg_eco2`` (0.62%), hold shares of 3.79%, 3.73% and 3.70%, and 12 chains
flushed on each.

Hand-off
--------

``make -j2 handoff THREADS=2`` ran from 17:08 to 17:40, beside the two
sign-off runs, and found every stage up to date. Each level's views were
present and the acceptance check passed 170 of 170 items on each. The worst
model difference under chip conditions was at slow on ``link0_data[43]``,
38.5 ps on ``tpg`` against a bound of 43.6 ps and 39.0 ps on the three ECO
levels against 44.2 ps.

Release bars
------------

``make release`` starts all four levels at once as well, so we ran it as
``make release LEVELS="tpg_eco3 tpg" SIGNOFF_JOBS=6`` and then with
``LEVELS="tpg_eco2 tpg_eco"``. Each half took 13 minutes, and the machine
used at most 31.5 GB in them (sampled every 15 s). Every level met the
release bars::

    SIGNOFF PASS tpg_eco3: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tpg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    release bars met on every level
    SIGNOFF PASS tpg_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tpg_eco: 31 passed; not applicable: rebuilt, levels, faults
    release bars met on every level

The release run of ``tpg_eco3`` gave the slack of the ECO record to the
last digit:

====== ======= =============== ===============
Mode   Corner  Setup (ns)      Hold (ns)
====== ======= =============== ===============
func   slow    +0.027          +0.111
func   typ     +2.598          +0.070
func   fast    +2.931          +0.050
shift  slow    +2.834          +0.111
shift  typ     +4.754          +0.070
shift  fast    +5.807          +0.050
====== ======= =============== ===============

Its worst setup path is still release 1.1's, from
``u_slice_control.read_word_index[1]`` to ``u_tower_summer_1.linear[13]``,
at 0.026779 ns against 0.026729 ns on ``tpg_eco2``. Frozen found 0 changes
on each kept item, the goal check found 143 nets rerouted against at most
143, and equivalence proved 10,750 of 10,750 registers' next states, 130 of
130 outputs and 2,256 of 2,256 macro inputs against the resynthesized
netlist.

What went wrong, and the fix
----------------------------

The sign-off and release targets of commit 6015f95 run every level's
sign-off at once, which needs more memory than the machine has. The commit
after this record runs them two levels at a time (``SIGNOFF_SIDE_BY_SIDE``),
with four jobs each, which is what the hand runs above did. It changes no
stage, script or layout, but it has not yet had a clean run of its own.

Not checked in this run: DRC density, the SRAMs' inside and dynamic IR drop,
as on every level, and the hand-off views in a real chip flow.
