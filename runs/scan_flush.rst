Scan flush
==========

``tests/scan/run.sh`` traces every chain of a database from ``scan_in[i]``
to ``scan_out[i]`` in OpenROAD (through any buffers or inverters that repair
added), writes the netlist, and simulates shift mode in Icarus at 40 ns with
``test_mode`` and ``scan_en`` high. The cell models are generated from the
kit's Liberty at run time, so their flops update by nonblocking assignment
and a zero-delay clock tree cannot race the shift. The clock gate has a
model of our own, since the generated set leaves it out. The input stream is
zeros, then ones, then random bits, each longer than the longest chain, and
every bit that leaves a chain is compared with the bit that entered it
exactly one chain length earlier.

A first version of the bench took two clock periods per shift, so every
chain looked half as long as its trace. Comparing at the falling edge, with
one shift per rising edge, fixed it.

On the placed database of the first synthesis (HIT_SLOTS 10)::

    chain 0: 673 flops          chain 4 to 10: 1011 flops each
    chain 1 to 3: 619 flops     chain 11: 1012 flops
    scan flush: 12 chains, longest 1012, 26113 bits compared, 0 wrong
    SCAN PASS

Chains 1 to 3 are 54 flops shorter than chain 0 because synthesis drops the
configuration bits of links 1 to 3, which are never read, from the port
register and the eight buffer entries.

To see the check fail, ``tests/scan/break_chain.tcl`` cuts the scan enable
of one zero suppressor flop in a copy of the database::

    chain 9 edge 1020: scan_out x, expected 0
    scan flush: 12 chains, longest 1012, 26113 bits compared, 2050 wrong
    SCAN FAIL

The run takes about two minutes. It has not yet run on a routed database.
