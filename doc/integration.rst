Hotelier-TPG integration notes
==============================

These notes are for the chip team that places ``tpg_top`` in the front-end
aggregator. The ports and their behaviour are in "Hotelier-TPG interface",
the structure and budgets in "Hotelier-TPG specification", and the pin
positions in "Hotelier-TPG pin order".

What the chip must provide
--------------------------

=============================== ==============================================================
Item                            Requirement
=============================== ==============================================================
``core_clk``                    133.3 MHz in functional mode, 25 MHz in shift mode
``link0_clk`` .. ``link3_clk``  Same frequency as ``core_clk``, any fixed phase
Link word timing                Valid 3.0 ns after its link clock edge at the latest
``crossing_strobe``,            Valid 3.4 ns after the ``core_clk`` edge at the latest
``counter_reset``
Frame outputs                   The serializer gets 3.75 ns before the next ``core_clk`` edge
Port drivers and loads          Timed with an ``sg13g2_buf_4`` driver and 15 fF of load
``test_mode``, ``scan_en``      Static, both 0 in functional operation
Supplies                        VDD and VSS on the TopMetal2 straps of the block
=============================== ==============================================================

The link budget and the output budget count from the mean clock arrival at
the block's port registers, so the chip's clock tree must deliver
``core_clk`` and each link clock with the insertion delay that the block's
timing views state, within the usual skew budget.

Placing the crossing strobe
---------------------------

The block aligns each link to the crossing strobe once, within a window of
half a link period either side of the strobe edge. The deserializers must
therefore present word 0 of a crossing within 3.75 ns of the ``core_clk``
edge that samples the strobe. A link outside the window is reported in the
frame header's link error bits within 16 crossings of a core reset and
contributes zeros, so a wrong phase is seen in the first frames rather than
as corrupted data.

The chip must also deliver each link's word 0 of crossing N within the
window of strobe N itself. The link word carries a crossing marker but no
crossing number, so a link that runs a whole number of crossings early or
late aligns to the wrong crossing and is not reported. Its samples then
reach the frames of the neighbouring crossing as if they were their own.

Resets
------

``core_rst_n`` and each ``linkN_rst_n`` may be asserted at any time and
released at any time. Hold each low for at least three edges of every clock
that it clears. A link can be reset alone while the other links and the
frames run on. After ``core_rst_n`` rises, the first frame leaves 274 cycles
after the first strobe, and links join at the first crossing at least
8 cycles after the release.

Hand-off set
------------

We hand over every level of the block: the frozen block (``tpg``), its ECO
for the kit's late update (``tpg_eco``) and releases 1.1 to 1.4
(``tpg_eco2`` to ``tpg_eco5``). Release 1.4 is the one to integrate. Each level has its own views, and with them go the pin order in
"Hotelier-TPG pin order" and each level's ECO record, which states what the
ECO changed and how many instances it touched.

``make handoff`` writes the views of every level into
``build/handoff/LEVEL``, and ``make handoff-LEVEL`` writes those of one
level alone. The table below names the first two. Every folder holds the
same fourteen files, named after the block's top cell, ``tpg_top``.

============== ============================ ====================================== ======================================
View           File                         Frozen block (``tpg``)                 ECO (``tpg_eco``)
============== ============================ ====================================== ======================================
GDS            ``tpg_top.gds``              Final GDS of the frozen database       Final GDS of the ECO database
LEF abstract   ``tpg_top.lef``              Abstract of the frozen database        Abstract of the ECO database
Netlist        ``tpg_top.v``                Final netlist, without fill cells      Final netlist, without fill cells
Liberty        ``tpg_top_slow.lib``,        Functional mode, on the corner's SPEF  Functional mode, on the corner's SPEF
               ``tpg_top_typ.lib``,
               ``tpg_top_fast.lib``
Liberty,       ``tpg_top_shift_slow.lib``,  Shift mode, on the corner's SPEF       Shift mode, on the corner's SPEF
shift mode     ``tpg_top_shift_typ.lib``,
               ``tpg_top_shift_fast.lib``
SPEF           ``tpg_top_slow.spef``,       Kit's OpenRCX rules, capacitance       The update's rules, capacitance
               ``tpg_top_typ.spef``,        scaled by 1.12, 1.0 and 0.88           scaled by 1.12, 1.0 and 0.88
               ``tpg_top_fast.spef``
SDC            ``tpg_top_func.sdc``,        Each mode's constraints as read on     Each mode's constraints as read on
               ``tpg_top_shift.sdc``        the layout at the slow corner          the layout at the slow corner
============== ============================ ====================================== ======================================

Each view is written by an OpenROAD session of its own, so make rebuilds a
missing or outdated view alone. A Liberty or SPEF session loads only its own
corner, since with several corners loaded the fast model takes the slow
corner's clock-to-output and hides hold misses at the chip. Both levels'
extraction rules are nominal, so each corner scales the extracted
capacitance by sign-off's spread of 1.12 at slow and 0.88 at fast. The
update's rules are the kit's with Metal1 to Metal5 capacitance raised by 8%,
written into the ECO's build by its flow. ``TPG_ECO_RCX_RULES`` names
another file on make's command line, with ``%`` for the corner where there
is one file per corner.

The SDC files are what the block was timed with. OpenSTA writes each mode's
constraints after reading them on the final layout, so every port delay
names the register nearest the mean clock arrival as its reference pin and
the file needs none of the project's scripts. They keep the port driver
(``sg13g2_buf_4``) and the 15 fF loads.

The Liberty models describe the block alone. ``tpg_top_CORNER.lib`` is
written from the functional constraints and ``tpg_top_shift_CORNER.lib``
from the shift constraints, each without the port driver and the port
loads, because ``write_timing_model`` counts the driver into every arc from
a port, the clock port's included, and adds the loads to each pin's
capacitance and to each output table. The chip's timing adds its own
drivers and wires again. The shift models give the scan ports their setup,
hold and clock-to-output against the chain clocks (chains 0 to 3 on the link
clocks, 4 to 11 on ``core_clk``) with ``test_mode`` and ``scan_en`` held
high, so the chip times shift with the same two pins held high.

The views of each level are checked at the end of its target by
``scripts/check_handoff.sh``, which lists the fourteen files and fails when
one is missing or empty or lacks a record that its format always has (the
GDS header, ``module tpg_top``, ``MACRO tpg_top``, ``library
(tpg_top_CORNER)``, ``library (tpg_top_shift_CORNER)``, ``*SPEF`` or
``create_clock``). ``make check-handoff`` runs it on both levels without
building anything. The target then runs the acceptance check below.

Acceptance check
----------------

``scripts/check_handoff_accept.sh HANDOFF_DIR LEVEL DATABASE_DIR`` reads one
level's views the way the chip team will, and ``make handoff-LEVEL`` runs it
after the format check. It prints one line per item and ends in PASS or
FAIL. A missing view, a session that stops, an unreadable line of a report
or a table that ends early counts as a failure. The OpenROAD sessions take
the make's thread count (three when the script is called alone), and the
results and logs go to ``HANDOFF_DIR/accept/LEVEL``.

================================ ===================================================================
Item                             What is checked
================================ ===================================================================
Views                            All fourteen files present and not empty, and the final database
Abstract in a wrapper            The LEF and the kit's technology LEF read into OpenROAD, with
                                 ``tpg_top`` placed in a wrapper netlist whose ports pass through
Pins                             Names, side, order along the side, layer and pitch of every signal
                                 pin against "Hotelier-TPG pin order", which the check reads itself
Supplies                         ``VDD`` as power and ``VSS`` as ground, on TopMetal2 only
Obstructions                     Metal1 to Metal5 obstructed over the whole outline, TopMetal1 and
                                 TopMetal2 obstructed
LEF against GDS                  Every LEF pin rectangle found on the same layer of the GDS within
                                 5 nm, no GDS pin shape without a LEF rectangle, every pin's label
                                 on its own shape, the die boundary equal to the LEF size, and every
                                 GDS shape of Metal1 to TopMetal2 inside the LEF's obstructions and
                                 pins (KLayout, layers from the kit's stream map)
Models against flat timing       Each Liberty model in a wrapper against the routed database with
                                 the same corner's hand-off SPEF, every compared port and edge, at
                                 each corner in sessions of its own
================================ ===================================================================

The timing items compare slacks, not arcs. Both sides read the mode's own
constraints, without the derates, since ``write_timing_model`` sets them
aside, and with the port delays counted from the clock ports. A slack
difference is then the model's error alone. The functional comparison
covers setup and hold at ``link0_data`` to ``link3_data``,
``crossing_strobe`` and ``counter_reset``, and clock-to-output at
``frame_data``, ``frame_valid`` and ``frame_start``. The shift comparison
covers ``scan_in`` and ``scan_out``. Each rise and fall is compared apart, so
a wrong arc of one edge can't hide behind the other edge's worse slack. A
port with a path in one view and none in the other fails. The 18 sideband
bits 71 to 66 of links 1 to 3 have no load, so they have no path in either.

Each comparison runs under two conditions, each in a session of its own.
With bare ports, as the model was written (no driver and no loads), the
model must give the flat figures to 1 ps, which leaves room over the 10 fs
to which the Liberty values are rounded. Under the chip's conditions, with
the ``sg13g2_buf_4`` driver on the data inputs and 15 fF on every port, the
model can't follow two effects, and the tolerance is derived from them.

The first is the input slew. The model's setup and hold values are single
numbers taken at an ideal port edge, while the chip's driver gives the port
a slew. The first cell behind the port is then slower than the model knows,
so the model's setup slack is high and its hold slack low by the same
amount. At slow on ``tpg``, the largest input pin of the model is 12.6 fF, and
``sg13g2_buf_4`` into 15 + 12.6 fF gives a slew of 68.8 ps from the kit's
table. The first cells are ``sg13g2_buf_2`` and ``sg13g2_buf_4``. The rise
delay of ``sg13g2_buf_4`` grows from 108.2 to 154.9 ps between input slews of
18.6 and 96.6 ps, that is 0.599 ps per ps of slew, so the port's slew costs
0.599 x 68.8 = 41.2 ps. The first cell's own output slew changes by at most
2.4 ps (``sg13g2_buf_2``, 23.3 to 26.0 ps over the same span), which we allow
once more at one picosecond per picosecond for the next cell and the
register's check. The input tolerance is 41.2 + 2.4 = 43.6 ps.

The second is the output load. The model puts the 15 fF on its driver as a
lumped load, while the flat block puts it at the end of the port's wire.
The error can't exceed what the load adds to the weakest output driver.
The rise delay of ``sg13g2_buf_2`` grows by 109.1 ps from 1 to 46.8 fF, that
is 2.38 ps per fF, and 15 fF adds 35.7 ps. This bound is loose, and the bare
comparison holds the outputs to 1 ps where no load is added.

The check works both tolerances out at each corner from the kit's tables,
for the cells that the flat block actually has at its ports and the model's
own pin capacitances, and prints the arithmetic. It fails if no cell with
timing arcs is found there.

Results of the acceptance check
-------------------------------

We ran ``scripts/check_handoff_accept.sh`` on the release 1.0 views in
``build/handoff`` of both levels, with ``-threads 3``, each level against
its own final database. The shift models are not in those folders, since
release 1.0 predates them, so ``flow/handoff.tcl`` wrote them for this run
into a separate folder that links every other view of ``build/handoff``. A
level took 9.0 minutes, both levels side by side.

Both levels fail on the obstructions and pass every other item, 165 of 170
each. Every pin is where the pin order puts it, on its layer, and all 496
LEF pin rectangles (456 signal pins and 40 supply straps) match the GDS
exactly, with every one of the 458 pins labelled on its own shape. Every
GDS shape lies inside the LEF's obstructions and pins.

The obstructions of ``write_abstract_lef -bloat_occupied_layers`` cover the
extent of the block's shapes, which ends at y = 1506.26 um, and not the
outline, which ends at 1521.16 um. A strip 14.9 um deep along the whole
north edge is left open on every layer::

    obstruction Metal1   FAIL  1 rectangles cover 99.02% of the outline, 33993 um2 open, y 1506.260 to 1521.160 um open across the block

The block has no shapes in the strip, so a chip route there would not short,
but the chip could route signals inside the block's outline. The LEF view
now widens each layer's obstruction to the whole die after
``write_abstract_lef`` (``flow/handoff.tcl``). In run 20 ``make handoff``
wrote the views of all three levels with that fix, and the check passed
170 of 170 items on each, the obstruction covering 100% of the outline. The
worst model differences there were those of the table below, and 39.0 ps
on ``tpg_eco2`` (``link0_data[43]`` setup at slow, tolerance 44.2 ps). In run 21
``make handoff-tpg_eco3`` wrote release 1.2's views in the working build and
the check passed 170 of 170 items, with the same worst difference as
release 1.1, 39.0 ps at ``link0_data[43]`` (setup at slow, tolerance
44.2 ps). In run 22, the clean run of release 1.2, ``make handoff`` wrote
the views of all four levels afresh and the check passed 170 of 170 items
on each, with the same worst differences.

Worst slack difference of model against flat, in ps, under the chip's
conditions, with the tolerance in parentheses. A positive figure is a model
slack above the flat block's. At every input the setup figure is positive
and the hold figure has the same size with the opposite sign, and at the
outputs the two are within 0.02 ps of each other.

========= ====== ================ ================ ================ ================
Level     Corner Functional       Functional       Shift inputs     Shift outputs
                 inputs           outputs
========= ====== ================ ================ ================ ================
tpg       slow   38.5 (43.6)      2.1 (35.7)       34.3 (37.1)      0.3 (19.1)
tpg       typ    20.6 (25.1)      2.0 (23.0)       19.8 (21.7)      0.4 (12.2)
tpg       fast   10.6 (13.6)      1.4 (15.0)       10.8 (12.0)      0.3 (8.1)
tpg_eco   slow   39.0 (44.2)      2.2 (35.7)       34.4 (37.3)      0.4 (19.1)
tpg_eco   typ    20.8 (25.4)      2.0 (23.0)       19.8 (21.8)      0.4 (12.2)
tpg_eco   fast   10.6 (13.7)      1.3 (15.0)       10.9 (12.1)      0.3 (8.1)
========= ====== ================ ================ ================ ================

The worst input is ``link0_data[43]``, whose port net is the largest of the
link pins (12.6 fF at slow), at slow and typical, and ``counter_reset`` at
fast. The worst
functional output is ``frame_data[44]``. With bare ports no difference
exceeds 0.30 ps at any port, corner or mode on either level.

For the chip this means that the models are exact where they are defined,
and that the chip must carry the input slew effect itself. A model's setup
slack at an input is up to 39 ps too high at slow, 21 ps at typical and
11 ps at fast, so the chip should time the block's inputs with that margin.
The hold figures err to the safe side.

The models also carry no derates. With the block's 5% derates the flat
slacks drop by up to 192 ps at the functional ports and 202 ps at the scan
ports at slow, 122 and 126 ps at typical, and 83 and 88 ps at fast (worst at
``frame_data[55]``, ``scan_out[8]`` and ``scan_out[11]``). The chip's own derates scale the
models' clock-to-output and clock tree arcs but not their setup and hold
values, which the chip must derate apart or cover by margin.

The check was seen to fail on bad views. ``tests/handoff/bad_views.sh``
builds a copy of a level's views in which ``frame_valid`` is moved from the
east side to the north side of the LEF, the setup value of the rising
``link0_data[43]`` in the slow model is 50 ps smaller, and a shift model is
missing. On ``tpg`` the check stopped with status 1 and failed on the
missing view, the pin side, the east and north pin order, the LEF and GDS
pin shapes, the labels and the slow setup at the link inputs (50.00 ps
against the 1 ps of bare ports). The test lists these and ends in
``9 passed, 0 failed``. It times only the slow functional corner and takes
about 3.5 minutes. Before each edge was compared apart, the same setup error
showed as 0.67 ps, because the falling edge's setup was the worse one. A
truncated slack table and an unreadable slack each stopped the comparison
with an error naming the file.

Not checked by the acceptance check are a routed chip around the block (the
wrapper is timed without wires, and the hand-off SPEF is read only into the
flat block), the antenna figures of the pins, which the LEF does not carry,
and the supply grid's connection to the chip's own.

What has been run
-----------------

``make handoff THREADS=2`` ran in run 17's clean clone at commit 330b19e,
the release 1.0 databases, after ``make signoff`` there. It took 8 minutes
for both levels, beside the release runs of the sign-off command. It wrote
all eleven views of each level, and its check listed every one as present
and well formed::

    tpg_eco  tpg_top_shift.sdc        225882  ok
    all hand-off views present

Each Liberty view was written in a session of its own, and each takes its
own corner's delays. The rise of ``frame_data[0]`` from ``core_clk`` at the
first point of its table reads 3.008 ns in the slow model, 1.938 ns in
the typical one and 1.352 ns in the fast one for ``tpg``, and 3.039, 1.958
and 1.365 ns for ``tpg_eco``.

The views were not read into a chip-level flow, the Liberty models were not
compared with flat timing, and the LEF was not compared with the GDS.

An earlier trial ran the same targets on a copy of run 11's final database,
outside the checkout, with that database also standing in for ``tpg_eco``.
It checked that the fast Liberty view takes the fast corner's
clock-to-output and measured the time of each view.

The trial ran one view at a time with two threads, on a shared machine.
Each session reads the whole database (60,579 nets), so a level takes
about 4.7 minutes.

============================= ============== ==============
View                          ``tpg``        ``tpg_eco``
============================= ============== ==============
GDS and netlist (copies)      0.1 s          0.1 s
LEF abstract                  5.7 s          5.7 s
SPEF slow, typical, fast      27, 23, 24 s   29, 27, 25 s
Liberty slow, typical, fast   44, 37, 43 s   45, 42, 37 s
SDC func, shift               39, 39 s       35, 35 s
Total                         280 s          281 s
============================= ============== ==============

With the update's rules, the stand-in's SPEF, Liberty and SDC took 4.1
minutes, and its capacitance rose by 8.0% at every corner.

The fast model's clock-to-output is the fast corner's. At a 15 fF load the
frame outputs leave ``core_clk`` 2.568 to 2.885 ns late in the slow model,
1.701 to 1.937 ns in the typical one and 1.214 to 1.393 ns in the fast one.
The insertion delay from the clock port to the block's clock pins spans
0.957 to 3.323 ns at slow and 0.406 to 1.534 ns at fast. With the update's
rules, the stand-in's frame outputs leave 2.617 to 2.956 ns late at slow and
1.237 to 1.426 ns at fast.

The trial also showed why the driver and loads must be taken out of the
constraints rather than overridden. The earlier script read the SDC and then
set ``set_drive 0`` on the inputs, but a driving cell stays in force under
that command. The slow model of the same layout compares as follows.

=================================== ====================== ============================== ================
Constraints of the slow model       Frame clock-to-output  ``core_clk`` insertion delay   ``core_clk`` pin
=================================== ====================== ============================== ================
Driver kept, ``set_drive 0``        3.027 to 3.353 ns      1.384 to 3.713 ns              0.2775 pF
Driver removed, loads kept          2.637 to 2.962 ns      0.957 to 3.323 ns              0.2775 pF
Both removed, as handed over        2.568 to 2.885 ns      0.957 to 3.323 ns              0.2625 pF
=================================== ====================== ============================== ================

The check was seen to fail twice. With the typical SPEF of ``tpg_eco``
deleted, ``make check-handoff`` reported it as missing and stopped with an
error. With the fast Liberty of ``tpg`` emptied, which make takes as up to
date, ``make handoff-tpg`` reported it as empty and stopped. Once that file
was deleted, ``make handoff-tpg`` rewrote it alone in 35 s, identical to the
first.

The LEF against the GDS and the models against flat timing of the block
are now checked, as the acceptance check above describes. Not yet checked is
a chip-level read of the views with the SPEF in a top's timing.
