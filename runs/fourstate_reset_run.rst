Four-state reset run
====================

``tests/fourstate/run.sh`` simulates the synthesized netlist in Icarus with
the kit's cell and SRAM models, so unknowns propagate as the gates would
propagate them. Links run a quarter period apart, the strobe comes every
four cycles, and the run applies power-up with both resets at their minimum
length of three edges, then a core reset alone and two link resets alone in
mid-traffic. From the first core edge after each reset takes hold, every
core edge checks ``frame_valid``, ``frame_start`` and all 128 bits of
``frame_data`` for X or Z. The run also counts frames, since a check on
outputs that never move would pass without meaning anything.

On the netlist of the first synthesis (HIT_SLOTS 10)::

    four-state run: 1650 edges checked, 0 with an unknown output, 273 frames
    FOURSTATE PASS

To see the check fail, ``tests/fourstate/break_reset.sh`` ties the reset pin
of the ``frame_valid`` flop high in a copy of the netlist. That output is
then unknown until the first frame::

    four-state run: 1650 edges checked, 280 with an unknown output, 273 frames
    FOURSTATE FAIL

Not covered here: shift mode, and the netlist after the clock tree, which
the scan flush run simulates instead.
