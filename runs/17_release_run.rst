Run 17: the release run
=======================

This is the run that release 1.0 rests on. We cloned the repository at
commit 330b19e into an empty folder beside the locked limits, pointed
``build/`` at an empty folder and started ``make signoff THREADS=8`` at
18:34. Nothing was pulled into the clone during the run and nothing was
finished by hand. The make built both levels to GDS, ran the sign-off
command on each, and ran the project's own checks on both. We then ran
``make release`` in the same clone. Sign-off run 5 records the sign-off runs.

The first attempt
-----------------

We had started the same make at 17:04 in another fresh clone, at commit
3c67732. It stopped at 18:21 in the frozen block's post-route stage::

    objects/5_4_round_3.odb: 0 electrical misses, setup 0.139 ns, hold 0.050 ns
    nothing to repair
    Error: 5_4_round.tcl, 27 invoked "return" outside of a proc.

Round 4 was the first round of either level to find nothing to repair on a
make from committed scripts. A bare ``return`` at the top of a script is an
error in OpenROAD, so the session ended with an error after writing its
database and its end mark, and the stage failed. Run 16 never took that
branch in the frozen block, since its fifth round still split nets, and
its ECO stopped one step earlier on the wrong end-mark path and was
finished by hand. The ECO's round script had the same ``return``. The
sign-off target's ``tail -3`` on two logs also failed, as GNU tail wants
``-n 3`` with more than one file. Commit 330b19e ends both rounds with
``exit`` and fixes the two ``tail`` calls.

We pulled 330b19e into the first clone and ran the make again there as a
check ahead of the clean run. Its stamps held every stage up to the tree
repair, and it ran again from the post-route stage, whose script had
changed. It gave the same figures as the clean run below, to the last
printed digit, and passed ``make release`` at 20:43, while the clean run's
own sign-off was still running. Its ``make handoff`` and ``make images``
also ran there first, and the picture of the routed block in ``runs/`` is
from it.

Stage times
-----------

On 8 threads, with the check run beside it for most of the time:

=================== ======== ===================================================
Stage               Minutes  Result
=================== ======== ===================================================
Synthesis           0.5      56,490 cells
Floorplan to place  4        placed, 54% utilization
Clock tree          7        38 flops given leaf buffers of their own
Tree repair         2        hold buffers 1.32%
Global route        8        overflow 0, setup -4.03 ns after the second round
Detailed route      15       router violations 0
Post-route repair   14       setup -9.533 ns before, 919 nets rerouted
Post-route rounds   28       four rounds, router violations 0
Final and GDS       6        frozen block's GDS at 19:58
ECO to GDS          34       ECO's GDS at 20:32
Sign-off, checks    about 45 both levels, side by side
=================== ======== ===================================================

From the start to the ECO's GDS took 1 hour 58 minutes, against 3 hours 17
minutes for run 16, which lost about an hour to a restart.

Post-route rounds
-----------------

The post-route repair found the same detours as in run 16 (239 slew and 53
capacitance violators, setup -9.533 ns at slow on 557 endpoints). The
rounds then ran on the committed scripts throughout:

===== ============================== ======== ====== ======== ==========
Round Found before its repair        Setup    Hold   Split    Rerouted
===== ============================== ======== ====== ======== ==========
1     87 slew or capacitance misses  -5.249   +0.021 28 nets  75 nets
2     none                           -0.337   +0.050 0        6 nets
3     none                           -1.326   +0.050 0        15 nets
4     none                           +0.139   +0.050 ends
===== ============================== ======== ====== ======== ==========

Setup and hold are the worst over the three corners in ns, as the round
found them. Rounds 2 and 3 repaired setup only, and each reroute brought a
new detour back, as in run 16. Round 4 found setup and hold met with the
margin that the round keeps, and no electrical miss, so it ended the stage.

The final stage's own extraction::

    slew violators 0, capacitance violators 0
    slow: worst clock-pin slew 192 ps at u_calibration_2.sample_pedestals[0]$_DFF_PN0_/CLK over 10745 pins
    typ: worst clock-pin slew 119 ps at u_calibration_2.sample_pedestals[0]$_DFF_PN0_/CLK over 10745 pins
    slow: setup 0.139 ns (total 0.000 ns, 0 endpoints), hold 0.099 ns (total 0.000 ns, 0 endpoints)
    fast: setup 2.975 ns (total 0.000 ns, 0 endpoints), hold 0.050 ns (total 0.000 ns, 0 endpoints)

The ECO's route stage routed again every net of the swapped cells with no
violation. Its first round found four electrical misses on new routes,
split them and rerouted 27 nets, and its second round found nothing to
repair.

Against run 16
--------------

Figures from the sign-off command (sign-off run 4 for run 16's ECO, sign-off
run 3 for its frozen block, sign-off run 5 for this run) and from
``make check-eco``:

=================================== ============ ============
Figure                              Run 16       Run 17
=================================== ============ ============
Frozen setup, func, slow (ns)       +0.156       +0.139
Frozen hold, worst (ns)             +0.036       +0.036
Frozen placed cells                 61,309       61,298
Frozen clock-pin slew, typ (ps)     118.8        118.8
ECO setup, func, slow (ns)          +0.098       +0.074
ECO hold, worst (ns)                +0.034       +0.036
ECO placed cells                    61,330       61,327
ECO changed beyond swaps            22 (0.04%)   29 (0.05%)
ECO clock-pin slew, typ (ps)        120.5        119.7
=================================== ============ ============

Run 16's post-route rounds 1 to 4 ran on scripts from before the split of
slew-miss nets, and its fifth with it. This run's rounds all split both
kinds, and its frozen block came out 11 cells smaller with 17 ps less
setup slack. Both are within the 2% that the sign-off command's record
check allows against ``runs/signoff.csv``.

What was not checked
--------------------

The make does not build the hand-off views. ``make handoff`` ran in the
clean clone after it, and the integration notes give its result. DRC
density, the inside of the SRAM macros and dynamic IR drop were not
checked, as in every sign-off run.
