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
