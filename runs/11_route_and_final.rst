Run 11: detailed routing, repair on extracted parasitics, GDS
=============================================================

This run took run 10's global route through ``flow/5_2_route.tcl``,
``flow/5_3_repair.tcl`` and ``flow/6_final.tcl`` to ``final.odb``,
``final.def``, ``final.v`` and ``final.gds``. It is built from the RTL before
the tower summers took their shift select from a local flop, so it is the
last layout of that RTL (see run 12).

Detailed routing
----------------

The router went from 18,263 violations after its first pass to none after
six passes (11 minutes on 8 threads). The antenna check then found six
nets, diodes went in, and a second route ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    router violations: 0

Extracted timing
----------------

We extract with the kit's OpenRCX rules, which are nominal, and scale the
capacitance by 1.12 at slow and 0.88 at fast, in a session of its own
(``flow/extract.tcl``), since extraction drops the router's patches from
the database that it reads. Setup, met by 0.146 ns at global route, then
missed by 1.379 ns at slow on 216 endpoints::

    Startpoint: u_slice_control.read_word_index[0]$_DFF_PN0_
    Endpoint: u_tower_summer_0.linear[37]$_DFF_PN0_
         3    0.388    2.416    1.759    6.122 ^ _49003_/Y (sg13g2_inv_1)
         1    0.325    2.044    1.974    8.096 ^ place19597/X (sg13g2_buf_1)
                                        -1.379   slack (VIOLATED)

The global route's estimate had given these two nets 0.181 and 0.160 pF.
Long nets come out about twice as heavy once extracted, and since the kit's
Liberty allows 2.5 ns of slew, no repair before routing buffers them. The
RTL side of this path (the read-word index crossing the macro column into
all four summers' shift select) is fixed in the RTL since. The flow side is
the new stage ``flow/5_3_repair.tcl``: it reads the extracted parasitics at
both corners, runs ``repair_design``, setup and hold repair, legalizes,
takes the wires off every net of a new, resized or moved cell and routes
again.

============================== ========== ==========
Figure                         Routed     Final
============================== ========== ==========
Setup at slow (ns)             -1.379     +0.064
Setup TNS at slow (ns)         -116.68    0
Hold at slow (ns)              -0.037     +0.052
Hold at fast (ns)              -0.115     -0.018
Hold endpoints failing, fast   69         1
Standard cells                 59,435     59,753
Hold buffers                   3,737      4,044
Hold buffer area share         2.99%      3.23%
Delay cells                    0          0
Router violations              0          0
============================== ========== ==========

The repair rerouted 1,307 nets in about 8 minutes, and the router again
ended with no violation. One hold endpoint at fast is left,
``u_slice_port_3.read_word[42]`` to ``u_zero_suppressor.stage1_sample[26]``
at -0.018 ns: the repair worked to a 0.03 ns margin on estimates for the
nets it changed, and the reroute took more than that. The stage now uses
0.05 ns.

The repair also put hold buffers on 202 SRAM input pins. On extracted
parasitics the data inputs of lanes 0 and 3 missed hold by up to 0.037 ns,
so the early SRAM clock of 1.16 to 1.20 ns at slow is short by that much
for the outer lanes. The tree stage should give those lanes a little more
lead rather than the repair buffers.

Final figures on extracted parasitics: hold at the SRAM data inputs 0.052 to
0.315 ns at slow and 0.041 to 0.201 ns at fast. Utilization is 56.0% with
1,135,207 um2 of cells and 745,444 um2 of macros. The GDS (80 MB) is
streamed by KLayout from ``final.def`` with the platform's ``sg13g2.map`` and
a technology file written beside the DEF, so that its LEF paths resolve.
The SRAM's empty bit-cell kit cells are allowed as the platform allows them,
and the stream reported no other error.

Not run on this layout: the sign-off command as a whole. A run started
while the RTL changed under it and was stopped, since its synthesized
netlist no longer matched the layout.
