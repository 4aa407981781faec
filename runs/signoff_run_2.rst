Sign-off run 2: the whole run on run 11
=======================================

We ran ``signoff run signoff/tpg.toml`` with every check on run 11, the first
layout with the post-route repair stage (``runs/11_route_and_final.rst``),
built from the RTL at the freeze. The RTL had briefly carried a local word-0
flag for the tower summers (run 13), which synthesis merged back into one
flop, so it was reverted and ``synth.v`` rebuilt from the frozen RTL before
the run. 27 checks passed, among them drc (main and extra rules, 36
minutes), lvs, routing, antenna, grid, ir, power, gatesim on both netlists,
equiv, rtl, crossings, coverage and mutants. Three failed, and each is now a
row in ``signoff/pending``::

    FAIL  slack        hold/func/fast_1p32V_m40C: -0.030735 ns, u_slice_port_3.read_word[42]
                       to u_zero_suppressor.stage1_sample[26]; 1 of 22370 endpoints miss
                       hold/shift/fast_1p32V_m40C: -0.20557 ns, scan_in[11] to
                       u_tower_summer_3.linear[14]/SCD; 3 of 22382 endpoints miss
    FAIL  electrical   slew/func/slow_1p08V_125C: 12 pins over; worst
                       u_zero_suppressor.g_slot[3].slot_register[0]/D 3.853 ns (at most 2.507)
                       capacitance/func/slow_1p08V_125C: 10 pins over; worst
                       u_zero_suppressor.stage2_token[234]/Q 395.4 fF (at most 300)
                       slew/func/typ_1p20V_25C: u_slice_port_0.u_bank_0.u_sram/A_ADDR[1]
                       0.6227 ns (at most 0.476)
                       port_buffers: 155 ports meet logic with no buffer or pad between
    FAIL  clocks       slew/func/typ_1p20V_25C: 414.99 ps (at most 150),
                       u_tower_summer_2.towers[24]/CLK; 2 of 10737 pins over

Against run 1 the post-route repair removed every setup miss (from -1.379 to
+0.064 ns at slow) and most slew and capacitance misses.

====================== ============ ============ ============
Figure                 Limit        Run 1        Run 2
====================== ============ ============ ============
Setup slack, slow      0 ns         -1.379       +0.064
Worst hold slack       0 ns         -0.206       -0.206
Hold endpoints missed  0            271          6
Slew misses, slow      0            153          12
Capacitance, slow      0            48           10
Static IR drop         3%           pass         0.34%
Power, typical                      130.7 mW     130.8 mW
Placed cells                                     59,839
Utilization            56%                       56.1%
====================== ============ ============ ============

The causes, for the next round:

* The scan input of chain 11 reaches its first flop with no buffer. The
  flow times hold with the functional constraints only, which do not time
  ``scan_in`` for hold, so the shift-mode miss is never repaired.
* The slot register's 3.85 ns slew is on a net with an antenna diode, which
  the antenna repair adds after the last timing repair in ``5_3_repair``; we
  have not yet confirmed that the diode is the cause.
* The SRAM address pins of each bit hang on one register across all eight
  macros. The flow repairs at slow and fast, where the pin limits are 0.595
  and 0.38 ns, and not at typical, where the limit is 0.476 ns.
* No ``buffer_ports`` step stands between the ports and the logic.

These call for a scripted ECO stage on the routed database, reading both
modes' constraints and all three corners, with port buffers added in the
floorplan stage from the next full run. The figures are recorded in
``runs/signoff.csv``. Not run here: the project's own checks on this
database beyond those in ``runs/12_own_checks.rst``, and a full rebuild with
the committed scripts.
