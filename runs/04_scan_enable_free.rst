Run 4: scan_en and test_mode free in the flow
=============================================

Every stage now reads the functional SDC and then removes the case analysis
on ``scan_en`` and ``test_mode``, so ``repair_design`` buffers their nets and
the shift paths are timed with the rest. Sign-off still holds each mode's
values. The RTL was synthesized again (44,415 cells without buffers and
ties).

The global placer's virtual repair now buffers the enable too (9,679
buffers in 1,005 nets, against 7,714 in 998 before). No SCE pin is over its
slew limit any more. One SRAM input is at its limit, at the rounding of the
report::

    u_slice_port_0.u_bank_0.u_sram/A_DIN[9]    0.60    0.60   -0.00 (VIOLATED)

=================== ========= =========
Figure              Run 3     Run 4
=================== ========= =========
WNS at slow (ns)    +0.201    +0.004
TNS at slow (ns)    0         0
Worst recovery (ns) +1.810    +0.832
Standard cells      54,275    55,895
Utilization         53%       53%
=================== ========= =========

The worst path runs from one tower summer's copy of the gain shifts into
another summer's pair sum. Synthesis merged the four summers' equal
``gain_shifts_delayed`` registers, so one ``sg13g2_sdfrbpq_1`` drives all
four summers across the east region (0.12 pF, 0.83 ns to Q)::

    Startpoint: u_tower_summer_3.gain_shifts_delayed[8]$_DFF_PN0_
    Endpoint: u_tower_summer_2.pair_sum_low[14]$_DFF_PN0_
     2    0.123    0.781    0.831    0.831 ^ u_tower_summer_3.gain_shifts_delayed[8]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     1    0.075    0.987    0.876    6.492 ^ _74086_/X (sg13g2_xor2_1)
                                     0.004   slack (MET)

Between the two registers lie the select of the delayed or held shifts, the
gain-range select of each sample's shift, a shift of the 14-bit energy by up
to 7 and a 22-bit adder, 20 cells in all. Repair had left 0.159 ns, and
detailed placement took 0.155 ns of it. The next paths are the other pair
sums (0.136 to 0.35 ns) and the calibration tables' readback registers
(about 0.31 ns).

The goal at this stage, a worst setup slack no worse than -0.375 ns, is met
with 0.38 ns to spare. Hold has not been repaired, and nothing after
detailed placement has been run.
