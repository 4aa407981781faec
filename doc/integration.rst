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

We hand over two levels of the block: the frozen block (``tpg``) and its ECO
for the kit's late update (``tpg_eco``). Each level has its own views, and
with them go the pin order in "Hotelier-TPG pin order" and the ECO record in
"Hotelier-TPG ECO for the kit update", which states what the ECO changed and
how many instances it touched.

``make handoff`` writes the views of both levels into ``build/handoff/tpg``
and ``build/handoff/tpg_eco``, and ``make handoff-tpg`` writes those of the
frozen block alone. Both folders hold the same eleven files, named after the
block's top cell, ``tpg_top``.

============== ========================= ====================================== ======================================
View           File                      Frozen block (``tpg``)                 ECO (``tpg_eco``)
============== ========================= ====================================== ======================================
GDS            ``tpg_top.gds``           Final GDS of the frozen database       Final GDS of the ECO database
LEF abstract   ``tpg_top.lef``           Abstract of the frozen database        Abstract of the ECO database
Netlist        ``tpg_top.v``             Final netlist, without fill cells      Final netlist, without fill cells
Liberty        ``tpg_top_slow.lib``,     Functional mode, on the corner's SPEF  Functional mode, on the corner's SPEF
               ``tpg_top_typ.lib``,
               ``tpg_top_fast.lib``
SPEF           ``tpg_top_slow.spef``,    Kit's OpenRCX rules, capacitance       The update's rules, capacitance
               ``tpg_top_typ.spef``,     scaled by 1.12, 1.0 and 0.88           scaled by 1.12, 1.0 and 0.88
               ``tpg_top_fast.spef``
SDC            ``tpg_top_func.sdc``,     Each mode's constraints as read on     Each mode's constraints as read on
               ``tpg_top_shift.sdc``     the layout at the slow corner          the layout at the slow corner
============== ========================= ====================================== ======================================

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

The Liberty models describe the block alone, in functional mode. They are
written from the functional constraints without the port driver and the
port loads, because ``write_timing_model`` counts the driver into every arc
from a port, the clock port's included, and adds the loads to each pin's
capacitance and to each output table. The chip's timing adds its own
drivers and wires again. Shift mode is handed over as its SDC only.

The views of each level are checked at the end of its target by
``scripts/check_handoff.sh``, which lists the eleven files and fails when one
is missing or empty or lacks a record that its format always has (the GDS
header, ``module tpg_top``, ``MACRO tpg_top``, ``library (tpg_top_CORNER)``,
``*SPEF`` or ``create_clock``). ``make check-handoff`` runs it on both levels
without building anything.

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

Not yet checked are a chip-level read of the views (the LEF, Liberty and
SPEF in a top's timing), the models against flat timing of the block, and
the LEF against the GDS.
