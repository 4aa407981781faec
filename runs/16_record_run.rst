Run 16: make signoff from a fresh clone
=======================================

This is the record run of the frozen block and its ECO. We cloned the
repository at commit 97fd018 into an empty folder, pointed ``build/`` at an
empty folder and started ``make signoff THREADS=8`` at 12:52. While it ran
we landed fixes to the post-route rounds, and the clone pulled each of them
before the stage that it changed had started: 217d98c and 35aab3c (rounds in
sessions of their own, splitting of nets that keep a capacitance miss), a3a74bf
(five rounds), b82ca88 and e5097f3 (the ECO's rounds), and ec4a7cf (nets
that keep a slew miss are split too, pulled while round 5 was starting). At
13:58 we stopped the make by mistake in the first post-route round, and
restarted it at once. Because ``flow/tree.tcl`` had changed, the restart
ran every stage from the clock tree repair on again. Synthesis to the clock
tree ran on the scripts of 97fd018, which the later commits leave unchanged
there, and the stages after it on the scripts as pulled. Post-route rounds
1 to 4 ran before ec4a7cf and round 5 with it, so a make from the final
commit would run the post-route rounds again. Stage times, on 8 threads
beside other work:

=================== ======== ======================================
Stage               Minutes  Result
=================== ======== ======================================
Synthesis           0.5      56,490 cells
Floorplan to place  3        placed, 54% utilization
Clock tree          8        38 flops given leaf buffers of their own
Tree repair         2        57,936 cells, hold buffers 1.32%
Global route        9        overflow 0
Detailed route      15       router violations 0
Post-route repair   16       919 nets rerouted, router violations 0
Post-route rounds   43       five rounds, router violations 0
Final and GDS       3        see below
=================== ======== ======================================

The post-route rounds
---------------------

The global route stage's second repair round left setup at -4.04 ns at slow
on 200 endpoints, after setup had been met at +0.124 ns at the end of its
first. The incremental global route that follows each of its rounds had
given some nets long detours. The repair after detailed routing then
started from -9.533 ns with 239 slew and 53 capacitance violators, and left
-5.249 ns. The rounds took it from there:

===== ============================== ======== ====== ======== ==========
Round Found before its repair        Setup    Hold   Split    Rerouted
===== ============================== ======== ====== ======== ==========
1     87 slew or capacitance misses  -5.249   +0.021 26 nets  71 nets
2     4 misses                       -0.326   +0.050 0        11 nets
3     4 misses                       -1.299   +0.050 0        15 nets
4     4 slew misses                  +0.156   +0.050 0        0
5     the same 4                     +0.156   +0.050 2 nets   4 nets
===== ============================== ======== ====== ======== ==========

Setup and hold are the worst over the three corners in ns. Rounds 2 to 4
show the detours again: each reroute of a few nets brings back a setup or
slew miss on one of them. Round 4 shows ``repair_design`` leaving a slew
miss that only the route makes, which round 5, with the split extended to
slew misses, moved behind buffers at the drivers.

The frozen database
-------------------

The final stage's own extraction, at every corner::

    slew violators 0, capacitance violators 0
    slow: worst clock-pin slew 192 ps at u_calibration_2.sample_pedestals[0]$_DFF_PN0_/CLK over 10745 pins
    typ: worst clock-pin slew 119 ps at u_calibration_2.sample_pedestals[0]$_DFF_PN0_/CLK over 10745 pins
    fast: worst clock-pin slew 74 ps at u_calibration_2.sample_pedestals[0]$_DFF_PN0_/CLK over 10745 pins
    slow: setup 0.156 ns (total 0.000 ns, 0 endpoints), hold 0.099 ns (total 0.000 ns, 0 endpoints)
    typ: setup 2.623 ns (total 0.000 ns, 0 endpoints), hold 0.078 ns (total 0.000 ns, 0 endpoints)
    fast: setup 2.977 ns (total 0.000 ns, 0 endpoints), hold 0.050 ns (total 0.000 ns, 0 endpoints)

============================= ============= =============
Figure                        Run 14        Run 16
============================= ============= =============
Setup at slow (ns)            -0.102        +0.156
Hold, worst corner (ns)       +0.047        +0.050
Slew and capacitance misses   not looked    0
Clock-pin slew at typical     not looked    119 ps
Standard cells                59,374        61,194
Hold buffer area share        2.87%         3.79%
Utilization                   56%           57%
Router violations             0             0
============================= ============= =============

Sign-off of the frozen block
----------------------------

The make ran the flow to the frozen block's GDS at 15:26. We then ran the
sign-off command on it by hand with ``--record`` (sign-off run 3), since its
figures had moved from those in ``runs/signoff.csv`` and the make's own run
compares against that file. It gave SIGNOFF PASS. The project's own checks
ran by hand on the same database, with the commands of ``make checks``, and
all passed.

The ECO
-------

The make went on to the ECO. Its route stage finished the route and a first
round of repair, and its second round found nothing to repair, but the stage
then stopped, since the round wrote its end mark one folder too deep::

    nothing to repair
    Error: eco_post_repair.tcl, 37 couldn't open "build/tpg_eco/objects/objects/eco_4_round_2.odb.clean": no such file or directory

We fixed the path (1c13b3b) and finished the stage by hand as the stage
itself ends, by copying the last round's database to ``eco_4_route.odb``.
The final stage and the GDS then ran by hand with the make's commands. A
new make would have run every stage from the clock tree repair again,
because ``flow/tree.tcl`` changed during the run, so we kept to the same
commands instead. The ECO's figures are in the ECO record, and its sign-off
run is sign-off run 4.

Wall time
---------

From the start at 12:52 to the ECO's GDS at 16:09 took 3 hours 17 minutes
of wall time, of which about an hour was lost to the stop at 13:58 and the
stages that the restart ran again. Both sign-off runs then took about 35
minutes each, side by side.
