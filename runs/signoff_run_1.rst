Sign-off run 1: the first routed database
=========================================

The first routed database of the block (HIT_SLOTS 8, clock tree of run 9,
global route of run 10, detailed route with no router violations) was judged
with ``signoff run signoff/tpg.toml --only function,logic,timing,layout,project``.
No GDS had been streamed yet, so drc and lvs did not run. 24 checks passed,
among them bench, gatesim on both netlists, coverage (100% of lines, 99.6%
of branches), mutants (30 of 30 drawn over all modules, 17 of 20 in control logic), equiv
and rtl, structure, crossings, placement, routing, antenna, grid, power
(130.7 mW) and IR drop. Four failed::

    FAIL  slack        setup/func/slow_1p08V_125C: -1.3794 ns, u_slice_control.read_word_index[0]
                       to u_tower_summer_0.linear[37]; 216 of 22402 endpoints miss
                       hold/func/fast_1p32V_m40C: -0.13909 ns, 97 endpoints, mostly scan hops
                       hold/func/slow_1p08V_125C: -0.037 ns, u_slice_port_0.write_data[43] to A_DIN[43]
    FAIL  electrical   slew/func/slow_1p08V_125C: 153 pins over, worst 3.879 ns (at most 2.507)
                       capacitance: 48 pins over, worst u_zero_suppressor.stage2_token[238] 574 fF
                       slew at typ: u_slice_port_0.u_bank_0.u_sram/A_ADDR[1] 0.621 ns (at most 0.476)
    FAIL  clocks       slew/func/typ_1p20V_25C: 412.52 ps (at most 150), 2 clock pins
    ERROR record       runs/signoff.csv has no row yet

The setup path starts at slice_control's read word index on the west side,
crosses the macro column and drives the shift select of all four tower
summers. After routing an ``sg13g2_inv_1`` on that net drove 388 fF with a
2.4 ns slew, so the path came to 8.3 ns. Two causes are fixed separately.
The RTL now hands the word-0 flag to the summers one cycle early, and each
summer registers it, so the select starts at a nearby flop. The flow gets a
repair of slew, capacitance and timing on the routed parasitics, which the
first route lacked, and which also covers the zero suppressor's token
fanout and the eight SRAM address pins that one register drives.

========================= ================ =========
Figure                    Specification    Run 1
========================= ================ =========
Setup slack, slow (ns)    at least 0       -1.379
Hold slack, worst (ns)    at least 0       -0.206
Static IR drop            within 3%        pass
Power (mW)                                 130.68
Synthesized cells         at most 93,000   56,490
Core area (um2)                            3,355,600
========================= ================ =========

Not run here: drc and lvs, which need the GDS, and the project's own checks
on the routed database.
