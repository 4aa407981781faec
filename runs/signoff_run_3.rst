Sign-off run 3: the frozen block of run 16
==========================================

We ran ``signoff run signoff/tpg.toml --record -j 6`` in the run 16 clone on
its final database, at commit 8a71107, which empties the pending list. It
took 33 minutes of wall time, 19 of them in DRC, beside the ECO on 8 threads.
The verdict::

    SIGNOFF PASS tpg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable because the clone stands outside the tree that
holds the locked limits. CI compares the lock at every landing, and its
limits files are the ones in the clone. ``record`` wrote its 16 figures to
``runs/signoff.csv`` rather than comparing them, which a run with
``--record`` does. DRC ran the main and extra rules and did not check
density.

What changed since sign-off run 2
---------------------------------

Every row that sign-off run 2 left in the pending list passes, and the list
is empty.

=================================== ================================ ==================
Item                                Sign-off run 2 (run 11)          Sign-off run 3
=================================== ================================ ==================
Setup, func, slow                   +0.064 ns                        +0.156 ns
Hold, func, fast                    -0.031 ns, 1 endpoint            +0.050 ns
Hold, shift, fast                   -0.206 ns, 3 endpoints           +0.036 ns
Hold, shift, typical                -0.175 ns                        +0.077 ns
Slew, all corners                   12 pins over at slow             0
Capacitance, all corners            10 pins over at slow             0
Clock-pin slew at typical           415 ps (limit 150)               119 ps
Port buffers                        155 ports without one            every port
Placed cells                        59,839                           61,309
Utilization                         56.1%                            56.6%
Hold buffer area share              3.23%                            3.79%
IR drop                             0.34%                            0.24%
Power, workload, typical            130.8 mW                         129.7 mW
Control mutants caught              17 of 20                         19 of 20
DRC, LVS                            clean                            clean
=================================== ================================ ==================

The slack per mode and corner, in ns:

====== ====== ======= =======
Mode   Corner Setup   Hold
====== ====== ======= =======
func   slow   +0.156  +0.137
func   typ    +2.612  +0.078
func   fast   +2.938  +0.050
shift  slow   +1.448  +0.134
shift  typ    +3.743  +0.077
shift  fast   +4.892  +0.036
====== ====== ======= =======

The worst clock-pin slew is 192 ps at slow, 119 ps at typical and 74 ps at
fast by the flow's own extraction, and sign-off reads 118.8 ps at typical,
the corner that it judges. Clock latency is 2.73 ns at slow and port skew
0.39 ns.

What was not checked
--------------------

DRC density, the inside of the SRAM macros (black boxes), and dynamic IR
drop. The lock comparison was left to CI, as above. The project's own
checks ran on the same database in the same clone, all passing: the
floorplan targets (73 items, utilization 56.5% on the final database), the
hold-buffer share (3.79%), the TopMetal2 spacing, the scan flush of all
twelve chains (26,499 bits, none wrong) and the four-state reset run (1,650
edges, no unknown output).
