Sign-off run 5: release 1.0
===========================

Sign-off run 5 judged the two databases of run 17, the release run, in its
clean clone at commit 330b19e. The command ran three times on each level:

1. ``make signoff`` ran ``signoff run`` on both levels side by side with
   ``-j 7``, from 20:32 to 21:07.
2. ``make release`` ran both with ``--release``, which applies the release
   bars and fails on any open item.
3. A run of each with ``--record`` wrote the figures to ``runs/signoff.csv``.
   The command refuses ``--record`` together with ``--release``, so the
   record needs a run of its own.

The verdicts of the first pass::

    SIGNOFF PASS tpg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tpg_eco: 31 passed; not applicable: rebuilt, levels, faults

``lock`` passed, since the clone stands beside the locked limits. ``record``
compared the figures with those that sign-off runs 3 and 4 recorded from
run 16, and passed on all 18 of each level.
DRC ran the main and extra rules (862 rules) and did not check density. A
release run of over 10,000 cells runs the main rules alone (590 rules).

``make release`` ran from 21:11 to 21:31 with ``-j 4`` on each level, beside
``make handoff`` and the record runs. Its verdicts::

    SIGNOFF PASS tpg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tpg_eco: 31 passed; not applicable: rebuilt, levels, faults
    release bars met on both levels

The report of each marks the run as a release, with no check left out and
the pending list empty. Its figures equal those of the first pass.

The record runs, with ``-j 3`` each, ended at 21:54 and 21:55::

    SIGNOFF PASS tpg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tpg_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` is not applicable there, since such a run writes the figures
rather than comparing them. It replaced run 16's figures in
``runs/signoff.csv`` with these, both levels' 16 rows.

Slack by mode and corner
------------------------

The figures of all three passes are the same, in ns:

====== ====== ======= ======= ======= =======
              Frozen ``tpg``  ECO ``tpg_eco``
------------- --------------- ---------------
Mode   Corner Setup   Hold    Setup   Hold
====== ====== ======= ======= ======= =======
func   slow   +0.139  +0.137  +0.074  +0.118
func   typ    +2.609  +0.078  +2.598  +0.071
func   fast   +2.936  +0.050  +2.933  +0.050
shift  slow   +1.448  +0.134  +2.857  +0.118
shift  typ    +3.738  +0.077  +4.772  +0.070
shift  fast   +4.887  +0.036  +5.817  +0.036
====== ====== ======= ======= ======= =======

The setup figure is the worst of setup and recovery. In shift mode it is
the recovery of ``core_rst_n`` at every corner of the frozen block, and
the worst register-to-register setup in shift is 4.886 ns at slow.

Other figures
-------------

===================================== ================= =================
Figure                                ``tpg``           ``tpg_eco``
===================================== ================= =================
Placed cells                          61,298            61,327
Utilization                           56.6%             57.2%
Cell area                             1,152,365 um2     1,174,523 um2
Wire length                           4.082 m           4.081 m
Clock-pin slew at typical             118.8 ps          119.7 ps
Slew, capacitance, fanout misses      0                 0
Static IR drop, worst rail            0.24% (2.82 mV)   0.24% (2.91 mV)
Power on the workload at typical      129.7 mW          131.7 mW
Router violations, DRC markers        0, 0              0, 0
LVS                                   clean             clean
Lines and branches covered            100%, 99.6%       100%, 99.6%
Mutants killed, all and control       30/30, 19/20      30/30, 19/20
Cells added against the frozen block                    14 (goal at most 3,590)
===================================== ================= =================

The sign-off command counts 14 cells added by the ECO, and the project's
own change check counts 29. The two count added cells differently, and we
did not work out which cells the command leaves out. Both counts lie far
under their bounds.

Not checked
-----------

DRC density, the inside of the SRAM macros and dynamic IR drop, as in
every sign-off run. The surviving control mutant is 104, ``packet_open``
without reset, which the verification document discusses.
