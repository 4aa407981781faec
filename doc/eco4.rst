Hotelier-TPG release 1.3: the link window check and the link reset at an edge
=============================================================================

Release 1.3 mends three faults of the released block by one functional ECO
on the final database of release 1.2 (``tpg_eco3``). A link whose clock
holds an edge or jumps its phase ran on unflagged outside its window, a link
0 reset could half commit a configuration packet, and the clock-tree stage
measured a weaker link gap than the one the specification bounds. The new
level is ``tpg_eco4``. It takes release 1.2's locked limits, and the kit
update stays in force throughout: the withdrawn cells are on every
don't-use list and every extraction takes the rules with Metal1 to Metal5
capacitance times 1.08. Releases 1.0 to 1.2 are untouched. Their RTL,
benches, constraints and scripts stay as they are and ``make`` still
rebuilds and signs off all four of their levels.

The change
----------

The specification's section Release 1.3 gives the design, and the
interface gives the checks and edges. In short:

=============================== =============================================================
Unit                            Change
=============================== =============================================================
``elastic_buffer``              The read register loads an entry only while the synchronized
                                pointer shows it written and at most four entries back, and
                                word 0 only from one of the two entries written last before
                                S+2 (``crossing_position_ok``). Any other load takes zeros
                                and fails the word (``read_loaded``).
``link_reset_sync`` (new)       The core copy of each link reset samples the pin through two
                                ``core_clk`` stages on both edges, cleared by the core reset.
Link trees                      Each link tree's root loses the delay stages that the link
                                gap, measured as the specification defines it, does not need.
=============================== =============================================================

The RTL and bench changes are ``eco/rtl_1_3.patch`` and ``eco/bench_1_3.patch``,
which make applies after release 1.2's patches to copies under
``build/tpg_eco4/src``. ``eco/design_1_3.json`` names the patched copies for
the sign-off command, and ``signoff/tpg_eco4.toml`` is the level's sign-off
configuration.

Method
------

The ECO runs in three stages on ``build/tpg_eco3/final.odb`` and never
rebuilds it. Each saves its database. Resynthesis takes the frozen settings
with the update's don't-use list, as for release 1.1. The patch stage
(``flow/eco4/eco4_1_patch.tcl``) follows release 1.1's method, and its route
stage and final stage are release 1.1's.

The patch (``eco4_1_patch``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco4/patch_registers.txt`` names the registers whose next state
changes: the new ``read_loaded`` and ``crossing_position_ok`` of each buffer,
the lock (named ``aligned`` after its port), ``wait_count`` and
``link_error``, and both stages of each ``link_reset_sync``.
``flow/eco2/patch_cones.py`` copies their D cones from the resynthesized
netlist, stopping where release 1.2's netlist already has the function. The
registers sit on three reset nets in each link (the buffer's core side, the
core reset, and the new stages' core reset), so each group names a
reference register of its own unit and domain that the patch leaves alone,
and each new flop and each register whose reset changes joins the nearest
leaf of its reference's trees. Given a single reference, the script writes
what it wrote for releases 1.1 and 1.2, byte for byte.

Two parts are placed by hand rather than copied. Resynthesis folds the read
register's gate into the entry multiplexer, so copying its cone would copy
the whole multiplexer, about 4,500 cells. The stage instead puts one AND gate
at each of the read register's D pins, fed by the multiplexer as it is and by
the next state of ``read_loaded``. The second stage of each
``link_reset_sync`` now holds the reset as asserted, so its functional loads
move behind one inverter and its scan load stays on the stage.

``flow/eco4/link_trees.tcl`` then takes the delay stages off each link
tree's root. The detailed placer legalizes the new cells with every other
cell locked, the new flops join the core chains as in release 1.1, and every
net whose pins changed goes to the incremental global route.

Route and repair (``eco4_2_route``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing, antenna repair with every cell of release 1.2 locked, and
rounds of repair on extracted parasitics until a round finds nothing to do,
as for release 1.1. The final stage is the kit-update ECO's.

Results
-------

The figures are from build F of run 24 (``runs/24_release_1_3_eco.rst``),
judged by the sign-off command and by ``make check-eco4``. "Before" is release
1.2 as rebuilt in the same run.

Cells by class
~~~~~~~~~~~~~~

``scripts/check_eco_changes.tcl`` compares the final database with release
1.2's:

===================================== ======= ===============================================
Class                                 Cells   What made them
===================================== ======= ===============================================
Unchanged                             62,059
Added                                 551     the patch's 448 cells (158 cone cells, 278 read
                                              gates, 4 inverters, 8 flops), 30 antenna diodes,
                                              1 hold buffer and the repair rounds' buffers
Removed                               69      60 swept gates and tie cells, 9 delay stages of
                                              the link trees
Resized                               2
Changed in all                        622     1.00% of 62,130, one over the level's own
                                              target of 1% (a listed miss)
===================================== ======= ===============================================

The sign-off command bounds each class at 621 and passes. The 278 read
gates stand in for a copy of the entry multiplexer's cone, which would have
taken about 4,500 cells.

Link gap
~~~~~~~~

``make check-link-gap-LEVEL`` on each level's final database, with the
level's own extraction and 5% OCV on both trees, late difference (latest
pointer data less earliest core clock) and early difference, in ns:

============== ====================== ====================== ================
Level          Slow, late / early     Fast, late / early     Verdict
============== ====================== ====================== ================
``tpg``        +0.552 / -0.036        +0.179 / -0.055        fails at slow
``tpg_eco``    +0.538 / -0.047        +0.173 / -0.065        fails at slow
``tpg_eco2``   +0.518 / -0.055        +0.162 / -0.068        fails at slow
``tpg_eco3``   +0.517 / -0.056        +0.162 / -0.068        fails at slow
``tpg_eco4``   +0.287 / -0.323        +0.077 / -0.193        passes
============== ====================== ====================== ================

The allowance is 0.5 ns less the first stage's setup and hold, 0.392 ns at
slow and 0.463 ns at fast. Release 1.3's least margin is +0.070 ns at slow
and +0.271 ns at fast, and the midpoint of its two senses lies between
-0.078 and +0.039 ns at slow. Each of the nine delay stages taken off was
worth 0.11 ns at slow, a little less at the root than a stage's own delay,
since the port's driver takes over its wire.

Sign-off
~~~~~~~~

``signoff run signoff/tpg_eco4.toml --record`` on build F gave SIGNOFF PASS
with the update in force: setup +0.033 ns at slow, hold +0.050 ns at fast in
both modes, no slew or capacitance miss, a clock-pin slew of 139.4 ps at
typical, equivalence of the layout with the resynthesized RTL, the
crossings with the new synchronizer entry, gate-level simulation of all 24
runs, 30 of 30 mutants and 19 of 20 in control logic, 100% of lines and
branches, static IR drop 0.25% and DRC and LVS clean. The power on the
workload is 132.0 mW at typical, against release 1.2's 131.7 mW.

What was not checked
--------------------

The sign-off's record check compared nothing, since this run wrote the
level's first rows. DRC density, the inside of the SRAM macros and dynamic
IR drop were not checked, as on every level. The hand-off views of release
1.3 were not written, and no clean clone of one commit has built it through
``make signoff``. The bench does not simulate a link reset that falls in the
setup window of an edge, nor a Status clear that acts at the first edge
after a link reset's fall; the first is covered by the link 0 reset proof,
the second by nothing. The ECO's own extraction takes no via resistance,
unlike the sign-off's and the link-gap check's, which we noticed and did not
measure.
