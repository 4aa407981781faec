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

All figures in this section come from a trial on an earlier routing of the
same frozen RTL (run 11), not from the database that is signed off. The
record run follows on the signed-off frozen database.

Swaps
~~~~~

========================================== =========
Swap                                       Instances
========================================== =========
``sg13g2_buf_1`` to ``sg13g2_buf_2``           8,440
``sg13g2_inv_1`` to ``sg13g2_inv_2``           3,599
Delay cells and three-state cells                  0
Total                                         12,039
========================================== =========

The swaps are a fifth of the block's cells. Their nets must be routed again,
which makes the detailed route most of the ECO's time.

Changed instances
~~~~~~~~~~~~~~~~~

A swapped cell counts as a swap whether it stayed in place or was shifted to
make room. Every other difference from the frozen database counts as a
change.

=================================== =========
Standard cells (fill excluded)      Count
=================================== =========
Frozen block                           59,839
Unchanged                              47,788
Swapped in place                        8,395
Swapped and shifted                     3,644
Resized                                    12
Moved                                       0
Removed                                     0
Added                                     145
Changed beyond swaps                      157
Share (limit 6%, 3,590 cells)           0.26%
=================================== =========

These counts are taken after the two repair stages, before routing. The
antenna diodes that routing adds will count as added cells too.

Slack
~~~~~

Worst slack in ns at each corner, on the frozen wiring extracted with the
updated rules. "Frozen" is the frozen database under the update without the
swaps, "swapped" with them, and "repaired" the database after both repair
stages, before routing, where new nets have no parasitics yet. The figures of
the routed ECO database come from its own extraction and are still open.

====== ====== =========== ============ ============ ===========
Mode   Corner Check       Frozen       Swapped      Repaired
====== ====== =========== ============ ============ ===========
func   slow   setup       -0.233 (23)  -0.152 (16)   0.074
func   slow   hold         0.051        0.024        0.051
func   typ    setup        2.858        2.882        2.966
func   typ    hold         0.026        0.014        0.026
func   fast   setup        3.090        3.090        3.090
func   fast   hold        -0.043 (4)   -0.055 (34)   0.020
shift  slow   setup        2.594        3.405        3.405
shift  slow   hold        -0.104 (1)   -0.104 (1)    0.051
shift  typ    hold        -0.197 (1)   -0.197 (1)    0.026
shift  fast   hold        -0.232 (6)   -0.232 (36)   0.020
====== ====== =========== ============ ============ ===========

The number of failing endpoints is in parentheses. The swap itself helps
setup, since the stronger cells drive the 8% heavier wires faster, and costs
hold at fast. The worst shift hold path runs from ``scan_in[11]`` straight
to the scan input of ``u_tower_summer_3.linear[14]`` with no cell between.
It fails in the frozen database with the kit's own parasitics too (-0.19 ns
at fast), and is not the update's doing. The functional constraints hold
``scan_in`` free of hold checks, so only the shift stage repairs it.

The repair stages changed little: 6 cells resized and 8 buffers for slew
and capacitance, 6 cells resized and 4 pins swapped for setup, and 137 hold
buffers (129 in the functional stage, 8 in shift).

Hold buffers, DRC and LVS
~~~~~~~~~~~~~~~~~~~~~~~~~

After the repair stages, hold buffers take 3.27% of the cell area (4,181
buffers, 37,930 um2), under the 8% limit, and no delay cell is left. DRC and
LVS have not been run on the trial's GDS yet.

Run time
~~~~~~~~

With four threads, the swap took 4 s, the extraction of the frozen database
under 1 minute, the functional repair 3.5 minutes and the shift repair 2
minutes. The detailed route reroutes 16,566 nets, over a quarter of the
block's, and takes most of the time.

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
