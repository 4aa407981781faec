Run 15: the flow's fixes for closure
====================================

Run 15 is ``make final THREADS=6`` from an empty build folder with the
fixes that follow from sign-off run 2 and run 14. Each is described with
the figure that it moved.

Ports and the SRAM address
--------------------------

``flow/3_3_repair_design.tcl`` now starts with ``buffer_ports``, which put a
``sg13g2_buf_4`` at each of 289 inputs and 142 outputs. One register in the
slice control drives the address pins of all eight banks, up the macro
column. Placement had built its own tree of 25 buffers on it, and those come
off again. Each lane then gets one ``sg13g2_buf_4`` per address bit in its
channel, midway between the two banks' pins, 32 buffers in all, and
``repair_design`` buffers the trunk that joins them::

    [INFO RSZ-0027] Inserted 289 sg13g2_buf_4 input buffers.
    [INFO RSZ-0028] Inserted 142 sg13g2_buf_4 output buffers.
    25 placement buffers off the address tree

The address pins' worst hold slack at fast is now 0.126 ns and their slew
meets the typical limit of 0.476 ns (see below).

All three corners and shift-mode hold
-------------------------------------

The flow now times slow, typical and fast in every stage. The scan ports'
shift-mode hold budgets are read on top of the functional constraints from
``flow/scan_hold.sdc``, because the functional constraints hold ``scan_in``
and ``scan_out`` free of hold checks. On run 11's final database with
sign-off's parasitics this shows the miss that sign-off found, so the
flow's hold repair now sees it::

    fast: setup 3.108 ns (total 0.000 ns, 0 endpoints), hold -0.217 ns (total -0.262 ns, 3 endpoints)
    u_tower_summer_3.linear[14]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)    1.373    1.156   -0.217 (VIOLATED)

The same check of run 11 reproduced sign-off's slew and capacitance count
(12 and 10 violators) and its clock-pin slew at typical (415 ps at
``u_tower_summer_2.towers[24]``), so the flow's reports and sign-off's agree
on these classes.

Our own extraction scaled the fast corner by 0.786 instead of 0.88, since
``adjust_rc`` applies each factor to the extracted values. Each corner now
gets its factor directly, and the cut layers take the kit's resistance for
one cut, as sign-off's extraction does.

Repair after routing
--------------------

Detailed routing again cost setup, as in runs 11 and 14. After the router,
with the new extraction::

    slow: setup -1.546 ns (total -141.628 ns, 204 endpoints), hold -0.107 ns
    slew violators 87, capacitance violators 23

``flow/5_3_repair.tcl`` repaired slew and capacitance with a 10% margin,
setup with 0.15 ns and hold with 0.05 ns at every corner, then rerouted
1,084 nets::

    slow: setup 0.182 ns (total 0.000 ns, 0 endpoints), hold 0.085 ns
    typ: setup 2.909 ns (total 0.000 ns, 0 endpoints), hold 0.016 ns
    fast: setup 3.118 ns (total 0.000 ns, 0 endpoints), hold 0.003 ns
    slew violators 0, capacitance violators 4

A further round (``flow/5_4_eco.tcl``) then repaired the four capacitance
misses and rerouted 22 nets. One of them came back with a detour and the
final database read::

    slow: setup -0.724 ns (total -1.146 ns, 4 endpoints)
    u_zero_suppressor.stage2_token[205]$_DFF_PN0_/Q    0.600    0.653   -0.053 (VIOLATED)

So every reroute needs another look, and the stage now runs rounds until a
round finds nothing to repair, each round in a session of its own. Reading
a second extraction into the same session ended the session without a
message. We then ran the rounds on run 15's routed database:

===== ============================= ======= ======== ======== ===============
Round Found before its repair       Setup   Hold     Rerouted What it did
===== ============================= ======= ======== ======== ===============
1     4 capacitance misses          +0.182  +0.003   22 nets  buffers, sizes
2     setup on one detoured net     -0.724  +0.050   3 nets   sizes
3     the 4 capacitance misses      +0.183  +0.050   0 nets   nothing
4     the same 4                    +0.183  +0.050   8 nets   4 nets split
5     1 capacitance miss            +0.053  +0.050
===== ============================= ======= ======== ======== ===============

Setup and hold are the worst over the three corners in ns. Round 3 shows
that ``repair_design`` leaves a capacitance miss alone when the net is long
only because of its route: it buffers by the net's estimated tree, which
sees nothing wrong. The four nets were 0.63 pF or so where their pins lie
within 300 um. Each round therefore ends its repair by moving such a net's
loads behind a ``sg13g2_buf_4`` at the driver (``split_heavy_nets`` in
``flow/tree.tcl``), which allows 1.2 pF. Round 4 did that for all four, and
round 5 found one new miss on a net that round 4 rerouted, which the next
round splits the same way. The stage now allows five rounds.

Clock-pin slew
--------------

Run 11's 415 ps sat on a flop that the tree builder had left on a branch
net, beside the buffers of the level below, 1 mm from its ``sg13g2_buf_16``
driver. Run 14's tree had seven such flops between 170 and 410 um from
their drivers. Run 15 moved each to the nearest leaf with room, but the
nearest leaves with room were up to 528 um away, and one of those flops
then read 166 ps at typical. The tree script now gives each such flop a leaf
buffer of its own beside it (38 in the trial tree), which is in the record
run.

Before and after
----------------

================================= ============ =====================
Figure                            Run 14       Run 15, round 5 check
================================= ============ =====================
Setup at slow (ns)                -0.102       +0.053
Hold, worst corner (ns)           +0.047       +0.050
Slew violators, all corners       not looked   0
Capacitance violators             not looked   1
Clock-pin slew at typical (ps)    not looked   166
Standard cells                    59,374       60,815
Hold buffer area share            2.87%        3.56%
Router violations                 0            0
================================= ============ =====================

What was not checked
--------------------

Sign-off was not run on run 15. Its clock tree is the first version of the
stray-flop fix, so its clock-pin slew figure is not the record run's. The
leaf-buffer version of the tree script was run to the end of the clock tree
stage only (38 flops given leaf buffers). Run 15's final database predates
the rounds above, which ran on its routed database in a scratch session.
