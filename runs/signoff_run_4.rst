Sign-off run 4: the ECO of run 16
=================================

We ran ``signoff run signoff/tpg_eco.toml --record -j 7`` in the run 16
clone on the ECO's final database, at commit 1c13b3b. It took 38 minutes of
wall time, 22 of them in DRC, beside the hand-off views. The verdict::

    SIGNOFF PASS tpg_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The corners take their RC from the update's extraction rules, which make
writes from the kit's (Metal1 to Metal5 capacitance times 1.08). ``frozen``
compared the ECO with the frozen final database and passed on logic, pins,
pin order and outline. ``lock`` and ``record`` are not applicable for the
same reasons as in sign-off run 3, and the run wrote 16 figures to
``runs/signoff.csv``.

====== ====== ======= =======
Mode   Corner Setup   Hold
====== ====== ======= =======
func   slow   +0.098  +0.121
func   typ    +2.604  +0.074
func   fast   +2.935  +0.050
shift  slow   +2.872  +0.121
shift  typ            +0.071
shift  fast           +0.034
====== ====== ======= =======

Slack is in ns. Slew, capacitance and fanout pass at every corner, the
clock-pin slew at typical is 120.5 ps, the die is unchanged, utilization is
57.2% with 61,330 placed cells, static IR drop 0.24% and power 131.7 mW on
the workload at typical. DRC (main and extra rules, density not checked)
and LVS are clean. The goal on cells added counts 12, against at most 3,590.

Not checked: DRC density, the inside of the SRAM macros and dynamic IR
drop, as in sign-off run 3.
