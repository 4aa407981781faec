Run 7: first clock tree, with the SRAMs on an early branch
==========================================================

A first trial of ``flow/4_1_cts.tcl`` on run 4's placement (``make cts``),
with no timing or hold repair after it. The tree builder runs with clusters
of 8 and buffers every 100 um, as the kit's fanout limit of 8 requires. The
SRAM clock pins are taken off ``core_clk`` before it runs and hung on a
branch of their own afterwards: a ``sg13g2_buf_16`` beside the clock pin, a
trunk buffer at the middle of the macro column and one ``sg13g2_buf_8`` in
each lane's channel between its two banks' A_CLK pins.

Built like that, the branch ran 1.63 ns ahead of the register mean at slow,
against about 1.2 ns in the plan. The script then adds ``sg13g2_buf_2``
stages just ahead of the trunk buffer until the lead is within 0.1 ns of the
goal. A stage placed after the driver, at the far end of the 1.3 mm trunk,
took 0.6 ns off at once, so the stages now sit next to the trunk buffer,
where each takes 0.11 to 0.14 ns. Three stages gave::

    slow u_slice_port_0.u_bank_0.u_sram   register mean 2.647 ns, SRAM 1.355 ns, ahead by 1.292 ns
    slow u_slice_port_2.u_bank_0.u_sram   register mean 2.647 ns, SRAM 1.323 ns, ahead by 1.323 ns
    fast u_slice_port_0.u_bank_0.u_sram   register mean 1.183 ns, SRAM 0.605 ns, ahead by 0.579 ns
    fast u_slice_port_2.u_bank_0.u_sram   register mean 1.183 ns, SRAM 0.570 ns, ahead by 0.613 ns

========================= ======== =========
Figure                    Plan     Run 7
========================= ======== =========
SRAM lead at slow (ns)    1.2      1.29 to 1.32
SRAM lead at fast (ns)    0.55     0.58 to 0.61
Register mean, slow (ns)  n/a      2.647
========================= ======== =========

Setup now misses by 0.69 ns at slow (TNS -68 ns), at the clock gating
checks of the calibration tables' row gates. The tree builder put the 331
clock gates on its tree for macros, about 0.6 ns ahead of the registers, and
the row enables come from the configuration decoder through 6.9 ns of
logic::

    Endpoint: u_calibration_table_0.pedestal[39].row_gate.gate_cell
              (rising clock gating-check end-point clocked by core_clk)
                   0.506    0.005    9.754 ^ u_calibration_table_0.pedestal[39].row_gate.gate_cell/GATE (sg13g2_slgcp_1)
                                    -0.692   slack (VIOLATED)

Hold was not repaired. In a fresh session on the saved database the worst
hold was -0.25 ns on scan data (SCD) in the calibration tables, and -0.45 ns
of setup on the same gates, so these first figures are rough. The tree and
its delay buffers added about 120,000 um2, which takes the utilization from
53% to 57%. Of that, each of the 320 twelve-flop row gates got three clock
buffers.

Still to do: clock gates on the register tree (or the gates' enables
retimed), post-tree setup and hold repair with the SDC read again after
``set ::clock_tree_built 1``, then global routing.
