Run 13: the local shift select, and channel mouths kept clear
=============================================================

The tower summers now take their shift select from a local flop, which
slice control feeds one cycle early. That took the RTL side of run 11's
1.379 ns setup miss away, and the stage hashes rebuilt the flow from
synthesis: 43,228 cells without buffers and ties (run 8: 42,672), 10,738
flops.

Global routing overflowed on the first build of this RTL, by 93 on 76
gcells, all at the mouths of channel 1 (the channel of lane 1, y = 882 to
1013 um), at both ends of the macro column::

    Metal3          420911        225853           53.66%             1 /  0 / 29
    Metal5          712403        139835           19.63%             4 /  0 / 54
    Total          1970999        612366           31.07%             5 /  2 / 93
    [ERROR GRT-0116] Global routing finished with congestion.

The placer had packed logic into the channel ends, which the slice ports do
not need, and every west-east net of the lane squeezes through the same
gcells there. The macro step now puts a soft blockage over the first 40 um
of each end of every channel, which keeps ordinary cells out and lets
repair buffers in. With it the same RTL routes with no overflow (30.5% of
the derated resources used).

The SRAM clock lead came out at 0.94 to 0.98 ns at slow on this build,
against 1.17 ns measured while it was tuned. Legalization at the end of the
tree stage had moved two of the three delay stages from channel 2 into
channel 1, 257 um away and back. The stage now legalizes before each
measure of the lead. This build keeps the short lead, and its hold repair
covers the SRAM inputs with buffers.

Synthesis undoes part of the RTL change. Yosys merges registers that hold
equal values, and the four summers' snapshots are equal, so the netlist
has ``sum_shift``, ``gain_shifts_delayed`` and ``tower_shift_delayed`` only
in ``u_tower_summer_3``, and one flop drives all four summers across the
east region again. Before repair at global route, setup missed by 6.29 ns
at slow on such a net (``u_tower_summer_3.sum_shift[2]`` into
``u_tower_summer_2.towers[9]``, 0.46 pF behind a ``sg13g2_sdfrbpq_1``, 2.9 ns
of slew). The two repair rounds brought it to -0.168 ns on one endpoint.
The copies need to be kept apart in synthesis, by a keep attribute on those
registers or by keeping the summers as their own hierarchy.

The short SRAM lead and the merged fanout cost cells: after global routing
there are 5,486 hold buffers (4.29% of the cell area) and 62,480 standard
cells, over the specification's ceiling of 62,000.

================================ ==========
Figure                           Run 13
================================ ==========
Placed utilization               54%
Setup at slow, tree stage (ns)   +0.140
Hold, tree stage (ns)            +0.049
Hold buffers, tree stage         1,977 (1.60%)
SRAM lead, slow (ns)             0.94-0.98
SRAM lead, fast (ns)             0.44-0.48
Link minus core at the
synchronizer, slow (ns)          -0.023 to +0.066
Link minus core, fast (ns)       -0.063 to -0.026
Global route overflow            0
Setup at slow, global route (ns) -0.168 (1 endpoint)
Hold, global route (ns)          +0.015 (fast)
Hold buffers, global route       5,486 (4.29%)
Standard cells, global route     62,480
================================ ==========

Detailed routing ended with two markers, one short counted twice, between
VDD and the address net of ``u_slice_port_1.u_bank_1.u_sram/A_ADDR[0]`` on
Metal5 at (1506.2, 880.6), where an SRAM grid stripe runs along the
macro's pin edge::

    violation type: Short
        srcs: net:VDD net:net28312
        bbox = (1506.1600, 880.5600) - (1506.3600, 882.5600) on Layer Metal5
    router violations: 2

The router spent some 60 passes on it before and after antenna repair
(eight nets, diodes added). The SRAM grid's Metal5 stripes should stay
clear of the pin edge. The repair on extracted parasitics
(``flow/5_3_repair.tcl``) was stopped at the end of the session, so this run
has no final database, GDS or extracted timing. The build folder holds its
stages up to ``5_2_route.odb``, while ``5_3_repair.odb`` and ``final.*``
there are still run 11's, from the earlier RTL.
