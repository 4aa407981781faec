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

Hand-off views
--------------

``make handoff`` builds the views of the block into ``build/handoff/``: GDS,
LEF, Liberty at the slow, typical and fast corners, the final netlist, SPEF
for each corner and the SDC of each mode. Each Liberty view is written in an
OpenROAD session with only its own corner loaded. The views of run 11 were
written by the script behind it, but ``make handoff`` has not yet run from a
clean checkout, and the block is not signed off (see the README).
