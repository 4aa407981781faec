Hotelier-TPG ECO for the kit update
===================================

After the block was frozen, the kit received a late update. The foundry
withdraws every delay cell and the lowest drive of every buffer and inverter,
and raises the capacitance per unit length of Metal1 to Metal5 by 8%. We
carry the frozen block through this update by an ECO on its routed database,
so that the RTL, the constraints and the scripts of the frozen flow stay as
they are. The ECO is its own sign-off level, ``tpg_eco``, with the same
limits as the frozen block.

The update as applied
---------------------

Both parts of the update are taken from the installed kit by script each
time the ECO is built, and nothing of the kit is copied into the repository.

Withdrawn cells
~~~~~~~~~~~~~~~

``flow/eco/banned_cells.py`` reads the slow, typical and fast standard-cell
Liberty files and finds every cell with one data input and one output that
equals the input or its inverse, with or without a three-state enable.
Cells are grouped into families by name (``sg13g2_buf_1`` to
``sg13g2_buf_16``), since the cell footprints are not consistent across the
kit's files. A non-inverting family counts as delay cells when its quickest
member is over twice as slow, unloaded, as the quickest buffer. The delay
cells come out 2.3 to 7.3 times as slow. The script fails when a Liberty file
can't be read, when a kind of family is missing, or when the three corners
disagree. On this kit it gives:

========================= ==================== ========================
Withdrawn cell            Kind                 Replacement in the swap
========================= ==================== ========================
``sg13g2_dlygate4sd1_1``  delay                ``sg13g2_buf_2``
``sg13g2_dlygate4sd2_1``  delay                ``sg13g2_buf_2``
``sg13g2_dlygate4sd3_1``  delay                ``sg13g2_buf_2``
``sg13g2_buf_1``          buffer               ``sg13g2_buf_2``
``sg13g2_inv_1``          inverter             ``sg13g2_inv_2``
``sg13g2_ebufn_2``        three-state buffer   ``sg13g2_ebufn_4``
``sg13g2_einvn_2``        three-state inverter ``sg13g2_einvn_4``
========================= ==================== ========================

Each cell is replaced by the next drive of its own family, and a delay cell
by the weakest permitted buffer. The list is also the don't-use list of
every repair in the ECO.

Wire capacitance
~~~~~~~~~~~~~~~~

``flow/eco/scaled_rc.py`` writes two files into the ECO's build folder:

* the platform's layer RC with the capacitance of Metal1 to Metal5 times
  1.08, and the average wire RC (``set_wire_rc``) likewise, since it stands
  for the same layers;
* the OpenRCX rules with the coupling and fringe columns of every
  capacitance table of Metal1 to Metal5 times 1.08. Resistance tables,
  TopMetal1 and TopMetal2 keep the kit's values.

The extraction rules keep the kit file's name, ``IHP_rcx_patterns.rules``.
Sign-off treats these rules as nominal and applies a spread of 1.12 at the
slow corner and 0.88 at the fast corner only to a file of that name, so the
ECO's corners get the same spread on the updated rules as the frozen block
gets on the kit's. Our own extraction applies the spread the same way, by
the SPEF's capacitance unit. Extraction of the frozen routed database gives
exactly 1.080 times the wire capacitance with the updated rules (817.46 pF
against 756.91 pF at slow).

Method
------

The ECO reads the frozen block's final database and never rebuilds it. Each
stage saves a database in ``build/tpg_eco``:

================== ============================================================
Database           Step
================== ============================================================
``eco_1_swap``     Every withdrawn cell swapped one for one, in place
``eco_2_repair``   Slew, capacitance, setup and hold repair at slow, typical
                   and fast with the functional constraints and scan left free
``eco_3_shift``    The same repair in shift mode
``eco_4_route``    Incremental detailed route and antenna repair, then rounds
                   of repair on the routed database's own extraction under
                   the update, until a round finds nothing to repair
``final``          Fill, supplies, DEF and netlist, then the GDS
================== ============================================================

The repair stages time the frozen wiring, extracted with the updated rules.
The swapped database can't be extracted itself, because the swapped cells'
pins no longer meet their old wires. The swap changes no net, so the frozen
parasitics apply to it unchanged.

Each round after routing runs in sessions of its own: the routed database
is extracted with the updated rules, then slew, capacitance, setup and
hold are repaired at the three corners with the functional constraints and
the scan ports' shift-mode hold budgets, and the nets that changed are
routed again. A net that keeps a capacitance miss because of its route
moves its loads behind a buffer at its driver, as in the frozen flow's last
stage. Up to five rounds run.

Cells that stand where the frozen database has them are locked while the
placer legalizes, and placed again after it. Only swapped, resized and new
cells can move. A swapped buffer or inverter is one site wider than the cell
that it replaces, so the placer shifts it where its neighbour leaves no room.
Every net of a cell that differs from the frozen database loses its wires
and is routed again, swapped cells included, since their pins are elsewhere
in the new cell.

Modes
~~~~~

Each session loads one mode at the three corners, each corner a scene. We
tried both modes in one session first, and OpenSTA then applied the
functional mode's exceptions to shift too: the functional
``set_max_delay`` from ``scan_in`` turned up on a shift path, which read
-5.82 ns, and the functional ``set_false_path -hold`` hid the shift hold
check of the same port. The first repair therefore uses the functional
constraints with ``scan_en`` and ``test_mode`` left free, as the frozen flow
does, which times the scan paths as well at the functional period. A second
repair in shift mode then covers what only the shift constraints time, the
scan ports.

Results
-------

The record ECO ran in run 17, the release run, on the frozen database that
the same make had just built and that sign-off run 5 signed off. Sign-off
run 5 judged the ECO too. Figures from an earlier trial on run
11, a routing of the same RTL that was never signed off, are kept at the
end of this section where they add something.

Swaps
~~~~~

========================================== =========
Swap                                       Instances
========================================== =========
``sg13g2_buf_1`` to ``sg13g2_buf_2``           8,495
``sg13g2_inv_1`` to ``sg13g2_inv_2``           3,590
Delay cells and three-state cells                  0
Total                                         12,085
========================================== =========

The frozen block holds no delay cell and no three-state cell, since its
repairs after the clock tree already left the withdrawn cells out. The
swaps are a fifth of the block's cells, and all of them come from synthesis
and placement repair.

Changed instances
~~~~~~~~~~~~~~~~~

A swapped cell counts as a swap whether it stayed in place or was shifted to
make room. Every other difference from the frozen database counts as a
change. ``make check-eco-changes`` on the final ECO database:

=================================== =========
Standard cells (fill excluded)      Count
=================================== =========
Frozen block                           61,298
Unchanged                              49,213
Swapped in place                        8,315
Swapped and shifted                     3,770
Resized                                     0
Moved                                       0
Removed                                     0
Added                                      29
Changed beyond swaps                       29
Share (limit 6%, 3,677 cells)           0.05%
=================================== =========

The added cells are the repair's buffers after routing and the antenna
diodes.

Slack
~~~~~

Worst slack in ns. "Frozen" is sign-off run 5 on the frozen database with
the kit's rules. "Swapped" is the frozen wiring extracted with the updated
rules, with the swaps in place, as the ECO's first repair stage found it.
"Routed" is the ECO's own extraction after the incremental route, and
"Final" is sign-off run 5 on the ECO.

====== ====== ======= ======= ======= ======= ============
Mode   Corner Check   Frozen  Swapped Routed  Final
====== ====== ======= ======= ======= ======= ============
func   slow   setup   +0.139  +0.053  +0.080  +0.074
func   slow   hold    +0.137  +0.124  +0.091  +0.118
func   typ    setup   +2.609  +2.600  +2.610  +2.598
func   typ    hold    +0.078  +0.075  +0.072  +0.071
func   fast   setup   +2.936  +2.966  +2.973  +2.933
func   fast   hold    +0.050  +0.042  +0.027  +0.050
shift  slow   setup   +1.448                  +2.857
shift  slow   hold    +0.134  +0.093          +0.118
shift  typ    hold    +0.077  +0.075          +0.070
shift  fast   hold    +0.036  +0.042          +0.036
====== ====== ======= ======= ======= ======= ============

The shift-mode setup figure at slow is the sign-off command's worst of
setup and recovery, and on both databases it is the recovery check from
``core_rst_n`` to a calibration table's flop. We read the two endpoints
but did not trace the paths, so we have not shown why the figure rises by
1.4 ns on the ECO. The reset's buffer tree holds swapped cells, which is
the likely cause.

So the update costs 0.086 ns of setup at slow and 0.008 ns of hold at fast
on the frozen database, and the repair before routing had nothing to
change, since the frozen block kept 0.139 ns of setup at slow for this. The
ECO's first and shift repair stages changed no cell. After routing, the
first round found four slew or capacitance misses from new routes and a
hold slack of 0.027 ns at fast, moved the loads of the missing nets behind
buffers at their drivers and rerouted 27 nets, and the second round found
nothing to repair.

Routing
~~~~~~~

Every net of a swapped cell was routed again, since the wider cell's pins
lie elsewhere. The sign-off command counts 17,519 nets with new wiring
against the frozen database. The router ended with no violation and no
antenna violation, and the round after it rerouted 27 nets, again clean.

Hold buffers, DRC and LVS
~~~~~~~~~~~~~~~~~~~~~~~~~

Hold buffers take 3.73% of the cell area (4,819 buffers, 43,752 um2), under
the 8% limit, and no delay cell is left. Sign-off run 5 found DRC clean on
the main and extra rules in ``make signoff`` and on the main rules in
``make release`` (density not checked), and LVS clean.

Run time
~~~~~~~~

In run 17, on 8 threads beside another run, the swap and the extraction of
the frozen wiring took half a minute, the two repair stages 3 minutes, the
incremental detailed route with its antenna round 19, the two rounds after
it 10, and the final stage with the GDS 2, 35 minutes in all.

Trial on run 11
~~~~~~~~~~~~~~~

The trial on run 11 swapped 12,039 cells. There the frozen database under
the update, before any swap, missed setup at slow by 0.233 ns on 23
endpoints, since run 11 kept only 0.064 ns. The swaps alone brought that to
-0.152 ns, as the stronger cells drive the heavier wires faster, and the
repair before routing changed 157 cells (0.26%). That trial stopped during
the incremental route, so it gave no routed figures.

Checks
------

``make check-eco`` runs the ECO's own checks against the frozen database.
Each was seen to fail on a damaged input:

======================== ======================================================= =======================================
Check                    Holds                                                   Failed on
======================== ======================================================= =======================================
``check-eco-banned``     no withdrawn cell in the ECO's netlist                  the frozen netlist (12,039 withdrawn)
``check-eco-macros``     every macro's master, place, orientation and status     one SRAM moved by 4.8 um
``check-eco-changes``    at most 6% of standard cells changed beyond swaps       4,000 extra cells moved by one site
``check-eco-hold``       hold buffers under 8% of cell area                      (the frozen block's check)
======================== ======================================================= =======================================
