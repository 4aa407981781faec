Run 25: release 1.4 by ECO on release 1.3
==========================================

Release 1.4 keeps the elastic buffer's entries through a link reset and
stops the read register one edge before the core side's clear. We built it
from the working tree with ``make eco5 THREADS=8 -o build/tpg_eco4/final.odb
-o build/tpg_eco4/final.v``, on release 1.3's final database of run 24 (build
F), which stayed in the build folder from the session before. The ``-o``
options keep make from rebuilding the released levels, whose stamps had
moved with the shared scripts. Four builds were needed.

Four builds
-----------

Build A took the first RTL, with the one-hot write select and the entries
without reset but release 1.3's two-stage core copy. The patch stage moved
the write side's 16 registers of each link off the entries' reset tree,
and the route stage stopped at once::

    [ERROR DRT-0222] Pin place22396/X is not visited by any guide

``place22396`` is a buffer of link 3's tree whose every load was a write
pointer flop, so it was left driving nothing. The stage now sweeps the
buffers that the move leaves without loads. While that build ran we found
that keeping the entries makes the word loaded at E + 1 a live word, which
release 1.3's clear just after E + 1 cuts as it lands, so we gave
``link_reset_sync`` its third stage and ``load_stop`` (design review, case
28).

Build B routed clean, with setup +0.030 ns at slow and hold +0.052 ns at
fast in the ECO's own rounds. A sign-off run of every check that needs no
bench passed on it (23 checks, DRC and LVS clean, equivalence and the RTL
proof included). A review of the change then found, among five document
points, a one-cycle pulse on the lock when a lock is due at the clear's edge
(design review, cases 29 to 35), so ``load_stop`` now also holds back the
lock.

Build C took that RTL. Its ``--record`` run failed the fanout limit on four
pins at every corner and mode::

    fail fanout/func/slow_1p08V_125C: 4 pins over; worst u_elastic_buffer_0.write_armed$_DFF_PN0_/Q 21 (at most 8)

Resynthesis had mapped the new cones so that each link's armed flag drives
21 gates, and the ECO's repair rounds count slew and capacitance but not
fanout. We stopped that run before it could write its record. The own
checks of builds B and C also showed the link gap's margin at slow down from
release 1.3's +0.070 ns to +0.016 and +0.018 ns. Link 2's top pointer bit
reached its first synchronizer stage 0.105 ns later than in release 1.3,
since the new cones hang on the pointer flops' outputs.

Build D splits every net of a new flop or cone cell over the fanout limit
behind buffers of at most eight loads, and puts the new cones' loads on each
synchronized pointer flop behind a buffer of their own. The link gap came
back to +0.063 ns, and the sign-off run passed.

============================== ============ ============ ============ ============
Figure                         A            B            C            D
============================== ============ ============ ============ ============
Setup at slow, ECO rounds (ns) stopped      +0.030       +0.024       +0.030
Hold at fast, ECO rounds (ns)  stopped      +0.052       +0.050       +0.051
Fanout over the limit          not reached  0            4 pins       0
Link gap margin at slow (ns)   not reached  +0.016       +0.018       +0.063
Cells changed (of 62,612)      not reached  303          300          332
============================== ============ ============ ============ ============

Release 1.4's figures
---------------------

``signoff run signoff/tpg_eco5.toml --record -j 8`` on build D took 31
minutes and ended::

    PASS  drc          3 of 3 items passed, 1868 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tpg_eco5: 30 passed; not applicable: rebuilt, levels, faults, record

================================== ============================ ============================
Figure                             Release 1.3 (run 24, F)      Release 1.4 (run 25, D)
================================== ============================ ============================
Setup, func slow                   +0.033 ns                    +0.030 ns
Hold, fast                         +0.050 ns                    +0.051 ns
Clock-pin slew, typical            139.4 ps                     140.4 ps
Utilization                        57.7%                        57.8%
Placed cells                       62,612                       62,806
Cells added, removed (sign-off)    521, 69 (against 1.2)        254, 69 (against 1.3)
Nets rerouted                      1,368                        571
Static IR drop                     0.25%                        0.25%
Power on the workload, typical     132.0 mW                     132.5 mW
Coverage, lines and branches       540 of 540, 246 of 246       546 of 546, 246 of 246
Mutants, all and control           30 of 30, 19 of 20           30 of 30, 19 of 20
Gate simulation                    24 of 24                     24 of 24
Link gap margin, slow and fast     +0.070 ns, +0.271 ns         +0.063 ns, +0.288 ns
Reset order margin, slow and fast  +1.370 ns, +0.530 ns         +0.831 ns, +0.301 ns
================================== ============================ ============================

``make check-eco5`` on build D passed every check but one. The change count
is 332 cells of 62,612 (0.53%, against the level's own target of 1%), the
scan flush moved 26,546 bits through twelve chains with none wrong, the hold
buffers are 3.67% of the cell area, and the four-state run saw no unknown
output. The floorplan check failed on its planned utilization::

    FAIL utilization: planned 57.1% (55 to 57), routed 57.8% (at most the planned figure plus 1)

The figure is the cells less repair buffers, grown by 17.5%, with the macros
over the core, which is 57.07% against release 1.3's 56.95%. Release 1.4's
40 flops and 132 cone cells add 3,346 um2, and the outline stays as
released, so the miss stands in ``signoff/pending``. The spare flops of
release 1.1 sit on the core clock, one in each island, so they could not
take the write side's new flops.

The link 0 reset proof (about 8 minutes) and its five bad inputs, the buffer
read age proof on releases 1.4 and 1.3 and its bad input, the reset order
check's five bad inputs and the link gap check's six, after their shared
extraction was moved into ``scripts/extract_corner.tcl``, all ran in this
run with the results that the verification document gives. The link gap
and reset order figures of release 1.4 were the same to the last digit
before and after that move.

What was not run
----------------

The ECO ran from the working tree on run 24's databases of the released
levels, and no clean clone of one commit has built release 1.4 through
``make`` alone. ``make release`` did not run, though ``signoff run
signoff/tpg_eco5.toml --release -j 8`` on build D gave SIGNOFF PASS in 11
minutes, 31 checks passed. The ``--record`` run's record check compared
nothing, since it wrote the level's first rows, and the ``--release`` run
found all 18 figures within 2% of them. The released levels were not
signed off again in this run. ``make handoff-tpg_eco5 THREADS=4`` took 13
minutes and its acceptance check passed 170 of 170 items, the worst model
difference 38.9 ps at a slow input against 44.2 ps. DRC density, the inside
of the SRAM macros and dynamic IR drop were not checked, as on every level.
Neither the bench nor the sign-off's gate simulation can show a clear that
lands late in the cycle, so ``load_stop`` and the held-back lock rest on the
link 0 reset proof and the review's own simulation.
