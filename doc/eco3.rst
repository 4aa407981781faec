Hotelier-TPG release 1.2: the error-bit clear by metal-only ECO
================================================================

Release 1.2 makes the sticky error bits of the status register clearable by
a write, and it makes that change in metal only on the final database of
release 1.1 (``tpg_eco2``). Every cell of release 1.1, its master, place and
orientation, and the fill stay as they are, so only the metal and via masks
are made again. The logic comes from the spare cells that release 1.1 placed
for such a fix. The new level is ``tpg_eco3``. Its limits are those of
``tpg_eco2``, and the kit update stays in force throughout. Releases 1.0 and
1.1 keep their sources and patches. Their ECO scripts now share the route,
antenna and repair-round procedures (``flow/eco/route_rounds.tcl``) and the
patch stages' helpers, and rerunning those stages from run 20's inputs gave
``tpg_eco``'s and ``tpg_eco2``'s final DEFs, netlists and databases byte for
byte, and ``eco2_1_patch.odb`` too after the last of those changes.
Release 1.2 is commit 6015f95. Its clean run (run 22,
``runs/22_release_1_2_run.rst``) built all four levels from an empty build
folder, and every final DEF and netlist came out byte for byte equal to run
20's and to run 21's build C. The sign-off command passed on every level,
two of them in runs by hand after ``make signoff`` had run out of memory
with all four at once.

The change
----------

Status (0x144) bits 8:4 become write-one-to-clear. An accepted write to
0x144 clears link L's error bit where data bit 4+L is 1 and link L is
aligned, and the strobe error bit where data bit 8 is 1. The decoded clear is
registered once, so a clear acts at S\ :sub:`N` + 8 + j for a check nibble on
word j of crossing N, one edge after other registers load. A set on the
clearing edge wins, a 0 leaves a bit, and bits 3:0 and 15:9 ignore the
write. The interface document ("Clearing the error bits" and "Where requests
meet") gives the rule to the edge, including the controller's rule of 70
crossings that keeps every zeroed frame flagged, and the specification's
section on release 1.2 says where the logic sits.

The change is three patches on top of release 1.1's, which make applies to
copies under ``build/tpg_eco3/src``: ``eco/rtl_1_2.patch`` (the registered
clear and the clear terms in ``config_decoder``, ``elastic_buffer``,
``slice_control`` and ``tpg_top``, and an assertion that the data bits hold
until the registered clear's edge), ``eco/model_1_2.patch`` and
``eco/bench_1_2.patch``. ``eco/design_1_2.json`` names the patched copies
for the sign-off command.

Method
------

The ECO runs in three stages on ``build/tpg_eco2/final.odb`` and never
rebuilds it. Each saves its database, and ``flow/eco3/eco3.mk`` runs them.

Resynthesis and the cones
~~~~~~~~~~~~~~~~~~~~~~~~~

The patched RTL goes through release 1.1's synthesis settings, withdrawn
cells barred, and ``build/tpg_eco3/synth.v`` is the level's synthesized
netlist, with which equivalence compares the layout. It has 57,285 cells,
43,511 without buffers and ties. ``flow/eco3/patch_registers.txt`` names the
six registers whose next state changes: the four link error bits, the strobe
error bit and the new registered clear. Release 1.1's cone matcher
(``flow/eco2/patch_cones.py``) copies their D-pin cones from the new netlist
and stops wherever release 1.1's final netlist already has a net of the same
function, proved on every assignment of the cone's sources. That gives 25
cells of the whole library, fed by 17 existing nets and by register outputs.

Mapping onto the spare kinds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco3/map_spares.py`` makes the 25 copied cells one small module and
has Yosys and ABC map it again onto a copy of the Liberty that holds only
the kinds of a spare island. The mux2 with one input on the island's tie
cell gives AND and OR forms, and the mapper is run with those forms and
without the mux2, since it swings wholly to one or the other. The plain
mapping needs the fewest islands, 50 gates (21 ``nand2``, 17 ``nor2``, 11
``inv_2`` and one ``xor2``) against 39 gates of which 30 are muxes. A SAT
miter then proves the mapped module equal to the copied cells, output by
output, before the layout is touched. It failed as it should while the mux
forms were being written, when a proof under X-propagation set a mux's
pessimism against a gate's.

Placing the gates on spares (``eco3_1_patch``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco3/eco3_1_patch.tcl`` works on release 1.1's final database:

* the registered clear goes to the spare flop nearest the middle of its
  cone's sources that sits on a free-running clock leaf,
  ``spare_10_sdfrbpq_0`` on ``clock_leaf_stray_23_out``, 73 um from that
  middle;
* each gate first takes the nearest free spare of its kind to the middle of
  its neighbours, an inverter a spare ``xor2`` with one input high where
  that is nearer;
* a spare with a pin under another net's Metal2 wire is passed over (198 of
  the 549 free gates), since with every other wire held the router has no
  way up from such a pin;
* a local search then moves single gates to other free spares of their
  kinds, or swaps two gates of one kind, while that shortens the longest
  wire path from a source to a register, with the total wire as the second
  measure. It took the longest path from 3,605 to 1,901 um and the wire
  from 31,754 to 27,983 um;
* the gates' inputs leave the island's tie nets for their new nets, a
  register's output joining the net of its buffer tree with room under the
  fanout limit of 8 nearest the gate, and only the spares in use lose
  ``dont_touch``;
* the five error registers' D pins move to their new nets, and the old
  cones' gates stay placed with their outputs unloaded;
* the clear flop's reset joins ``net21093`` of the core reset tree and its
  scan enable ``net26519`` of the ``scan_en`` tree, both with room, and it
  enters core chain 5 before
  ``u_calibration_table_1.pedestal[21].row_value[7]``, a shortest chain, so
  the core chains hold 1,027 to 1,028 flops;
* every net whose pins changed loses its wire, and the list goes to routing
  with each net's reason (``runs/eco3_nets_rerouted.txt``).

No cell is added, removed, moved, resized or renamed. The spares used and
their islands are in ``runs/eco3_spares_used.txt``.

Routing with every other net held (``eco3_2_route``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An incremental detailed route moves neighbouring wires and clock trunks, and
release 1.1's worst setup path (+0.027 ns at slow into
``u_tower_summer_1.linear[13]``) runs through two of release 1.0's detoured
nets where the clear wires pass. ``flow/eco3/route_held.tcl`` therefore
routes the 143 patch nets in scratch sessions of their own, read from the
patched DEF:

* every other net's wire is copied shape for shape into special wiring
  (62,161 nets, 1,046,778 shapes), so that neither router can move it, and
  the held nets are typed as ground while the global router runs, since it
  takes special wiring as an obstruction only on supply nets;
* the metal of release 1.0's 23 detoured nets (``flow/eco3/keepaway_nets.txt``,
  from the route detours record) is widened by one pitch of its layer, and
  where it runs against its layer's direction the same box goes on the
  layers above and below, so a new wire keeps a track away and crosses at
  right angles;
* the global route takes jumpers only for antennas, since a diode would be
  a new cell, and the detailed route follows. Nets that still break an
  antenna rule are routed again in a session of their own with the top
  layer lowered to the layer that failed. In the final build round 0
  (Metal2 to Metal5) left 0 router violations and 3 antenna nets, and round
  1 (Metal2 to Metal3) routed those with none;
* the patch nets' wiring is spliced into the patched DEF, which is read back
  into a fresh database. The read-back restores what a DEF does not carry:
  ``dont_touch``, the block's properties, the layers' RC, the signal layers
  and the floorplan's core area, which read_def takes from the rows and
  which would otherwise move the outline by 1.6 um.

The step then checks its own result: every non-patch net's DEF entry equals
release 1.1's line for line, and so do the components, pins, special nets,
blockages and vias; a write of the read-back database gives the spliced DEF
again; each patch net joins its pins in one piece; ``check_antennas`` finds
nothing; the router's own check round the patch finds nothing; and no patch
shape lies within a pitch of a detoured net on its layer or runs along one
on the next layer (108 right-angle crossings).

The final stage (``flow/eco3/eco3_3_final.tcl``) writes the DEF, netlist and
database, and the GDS is streamed from the DEF with release 1.1's fill.

Results
-------

The figures are from the build of ``make eco3`` in the working build at
commit 9356346, judged by ``signoff run signoff/tpg_eco3.toml --record``
(run 21, ``runs/21_eco3_first_builds.rst``), and from ``make check-eco3``
and ``make eco3-timing`` on the same database. Run 22, the clean run of the
release commit, gave the same final DEF and netlist byte for byte, the same
sign-off figures and the same checks, and passed the release bars. "Before"
is release 1.1 as run 20 judged it.

Spares used
~~~~~~~~~~~

============================ ==== ====== =======================================
Spare kind                   Used Left   Islands
============================ ==== ====== =======================================
``sg13g2_nand2_1``           21   40     2 4 6 7 8 9 12 13 14 15 17 19 23 24 27
                                         28 29 30 31 32 35
``sg13g2_nor2_1``            17   44     1 4 5 7 8 9 10 12 13 14 17 19 24 28 32
                                         36 39
``sg13g2_inv_2``             10   112    5 9 10 13 19 28 32 (two) 36 39
``sg13g2_xor2_1``            2    59     12 (an inverter) 31
``sg13g2_sdfrbpq_1``         1    60     10 (the registered clear)
``sg13g2_mux2_1``            0    61
``sg13g2_buf_2``             0    61
All                          51   437    26 of the 61 islands
============================ ==== ====== =======================================

The ties stay where they were, 122 of them, and now drive fewer inputs.

Nets rerouted
~~~~~~~~~~~~~

The plan allows the patch's own nets and the hookups of the one flop, and no
other. ``runs/eco3_nets_rerouted.txt`` names all 143 with their reasons, and
the sign-off command's ``nets_rerouted`` counts the same 143, which is the
``[[goal]]`` of ``signoff/tpg_eco3.toml``.

=============================================================== =====
Reason                                                          Nets
=============================================================== =====
New nets of the patch (gate outputs, the new D nets, the clear) 51
Existing nets that now also feed a patch gate                   40
Tie nets of an island whose spare inputs moved to the patch     44
Old next-state nets, left with their driver alone (no wire)     5
Scan chain 5, where the clear flop joins                        1
Core reset, which the clear flop joins                          1
Scan enable, which the clear flop joins                         1
All                                                             143
=============================================================== =====

Masks
~~~~~

``make mask-layers`` (``scripts/mask_layers.py``) compares the GDS of
``tpg_eco3`` with that of ``tpg_eco2`` layer by layer with a tiled XOR of the
flattened top cell. Nine layers differ, Metal1 to Metal5 and Via1 to Via4,
which are the masks to be made again. Every base layer, TopMetal1, TopMetal2
and their vias are the same. The report is
``runs/eco3_mask_layers.txt``. The sign-off command's frozen check, with
``base_layers`` kept, is what holds the cells and fill; the mask list is for
the order.

Slack
~~~~~

Worst slack in ns per mode and corner, setup (in shift mode the worst of
setup and recovery) and hold, from the sign-off command.

====== ====== ======= ======= ======
Mode   Corner Check   Before  After
====== ====== ======= ======= ======
func   slow   setup   +0.027  +0.027
func   slow   hold    +0.111  +0.111
func   typ    setup   +2.598  +2.598
func   typ    hold    +0.070  +0.070
func   fast   setup   +2.931  +2.931
func   fast   hold    +0.050  +0.050
shift  slow   setup   +2.834  +2.834
shift  slow   hold    +0.111  +0.111
shift  typ    setup   +4.754  +4.754
shift  typ    hold    +0.070  +0.070
shift  fast   setup   +5.807  +5.807
shift  fast   hold    +0.050  +0.050
====== ====== ======= ======= ======

Every figure equals release 1.1's to the last digit shown. The worst setup
path is release 1.1's, into ``u_tower_summer_1.linear[13]``, at +0.027 ns
before and after (+0.026729 and +0.026779 ns to the last digit that the
command gives): none of its nets was touched, and the new wires keep a track
away from the detoured nets that it runs through.

The clear paths on the level's own extraction (``make eco3-timing``,
``flow/eco3/clear_report.tcl``), worst slack in ns:

========================== ===== ======= =======
Path                       Corner Setup   Hold
========================== ===== ======= =======
Decode into the clear flop slow  +0.309  +2.346
\                          typ   +3.346  +1.334
\                          fast  +4.914  +0.776
Clear flop to error bits   slow  +2.379  +2.331
\                          typ   +4.497  +1.297
\                          fast  +5.645  +0.758
Data bits to error bits    slow  +2.238  +2.682
\                          typ   +4.362  +1.508
\                          fast  +5.527  +0.902
========================== ===== ======= =======

The decode into the clear is the tight one. Its five spare gates stand in
islands 12, 8 and 10, and its first stage is an existing ``nand2_1`` whose
net now also reaches island 12 (1.66 ns at slow). Before the local search
the same decode ran through islands 1, 12, 19, 17 and 13 and missed setup by
2.361 ns (run 21).

Other figures
~~~~~~~~~~~~~

================================== ============== ==============
Figure                             ``tpg_eco2``   ``tpg_eco3``
================================== ============== ==============
Placed cells                       62,130         62,130
Cells added, removed, resized,     (release 1.1)  0, 0, 0, 0
moved
Nets rerouted                      (release 1.1)  143 (goal at most 143)
Utilization                        57.6%          57.6%
Hold buffers, share of cell area   3.70%          3.70%
Clock-pin slew at typical          138.5 ps       141.8 ps
Static IR drop                     0.25%          0.25%
Power on the workload, typical     132.8 mW       131.7 mW
Wire length                        4.160 m        4.184 m
DRC, LVS                           clean          clean
Mutants, all and control           30 of 30,      30 of 30,
                                   19 of 20       19 of 20
================================== ============== ==============

The clock-pin slew rose by 3.3 ps although no clock net was rerouted, so
the rise comes from the new wires' coupling in the extraction; we did not
trace which leaf it is. It stays under the 150 ps limit. Power fell by
1.1 mW, in the sequential, combinational and SRAM groups (0.45, 0.43 and
0.20 mW). Release 1.2's workload run differs from release 1.1's, since it now
sets and clears error bits, and we did not separate that from the layout's
share. The wire grew by 24 mm, the patch's new wiring less what the freed
tie nets had.

Checks
------

``make check-eco3`` runs release 1.1's checks that still apply, on
``tpg_eco3``, and the level's own:

================================== ==========================================================
Check                              Result
================================== ==========================================================
Withdrawn cells, final netlist     none
Withdrawn cells, synthesized       none
Macros against ``tpg_eco2``        8 where ``tpg_eco2`` has them, same orientation
Scan flush                         12 chains flush, the clear flop in chain 5, 60 spare
                                   flops apart
Floorplan and scan items           73 items pass, 1 stitched spare counted as a chain member
Hold buffers                       3.70% of cell area, no delay cell
TopMetal2 spacing                  no wide line
Four-state run (new netlist)       1,650 edges, no unknown output
Keep-away and opens                0 patch shapes within a pitch, 0 along, 108 crossings
Mask list                          9 metal and via layers differ
================================== ==========================================================

The mask list was seen to fail on a missing and a truncated GDS and to name
only Metal3 when one Metal3 box moved (``tests/masks/bad_inputs.sh``). The
keep-away check was seen to fail when a net that the route passes was added
to the list. The floorplan check counts a spare flop as a chain member only
once its scan enable reaches ``scan_en``.

What was not checked
--------------------

DRC density, the inside of the SRAMs and dynamic IR drop, as for the other
releases. The read-back's own DRC check covers only the patch and 20 um
round it; the sign-off command's DRC covers the whole GDS. The kit's
stricter antenna deck was not run on the GDS. The local search shortens wire
paths, which is a stand-in for timing, so the decode's +0.309 ns at slow is
read from extraction, not aimed at. No mutant fell in the clear logic in the
sign-off command's draws, so the evidence there is the bench failing on
release 1.1's RTL and eight hand-made faults in the clear logic, each caught
(verification document, section Release 1.2).
