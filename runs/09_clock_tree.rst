Run 9: clock trees with the gates on the register tree
======================================================

Run 7's tree had three faults: the 331 clock gates sat on the tree builder's
own tree for macros, every buffer was ``sg13g2_buf_16`` (122,800 um2 for the
tree), and 446 dummy loads included 120 ``sg13g2_inv_1``, a cell that the kit
update withdraws. ``flow/4_1_cts.tcl`` now builds the tree with clusters of 8,
``sg13g2_buf_4`` leaves, buffers every 100 um, no dummy loads and no
non-default rules, then rearranges it. ``flow/4_2_repair.tcl`` reads the SDC
again with ``::clock_tree_built 1`` and repairs setup and hold at slow and
fast together.

Gates
-----

The tree builder treats a gate's clock pin like a macro pin and builds a
separate tree for the 329 gates. It then delayed the whole register tree by
four ``sg13g2_buf_16`` (0.44 ns at slow) to meet that tree. The stage now:

* moves every row and slot gate to the nearest leaf net of the register tree
  with room under the fanout limit of 8,
* lets each gate drive its first split itself, since the builder had put one
  ``sg13g2_buf_16`` right after every gate, and resizes the splits to
  ``sg13g2_buf_4`` or ``sg13g2_buf_8``, whose smaller input load speeds up
  the weak ``sg13g2_slgcp_1``,
* deletes the gates' own tree (180 buffers) and the four delay buffers at the
  register root,
* keeps the frame hold gate on its own branch. Its 377 flops are four levels
  below it and take the tower sums and tokens straight from their registers,
  so a late hold register would need hold buffers on every bit. Every other
  repeater comes off the branch until its flops sit at the register mean
  (four removed, 0.025 ns early).

The row gates' enable check then misses by 0.044 ns at slow, and three
resized cells fix it. The path is RTL-bound: it starts at link 0's buffer
read register (``u_elastic_buffer_0.read_word[72]``), runs through the
configuration decoder's packet check and address compare, and reaches the
row gate of ``u_calibration_table_3.pedestal[63]`` through a buffered fanout
to 320 rows, 26 cells in all::

    Startpoint: u_elastic_buffer_0.read_word[72]$_DFF_PN0_
    Endpoint: u_calibration_table_3.pedestal[63].row_gate.gate_cell
              (rising clock gating-check end-point clocked by core_clk)
                   9.151   data arrival time
                  -0.044   slack (VIOLATED)

The gated flops are late instead: a row flop clocks about 0.5 ns after the
register mean at slow. Scan hops from an ungated flop into a gated one are
the main hold repair (below).

SRAM branch and link trees
--------------------------

The SRAM clock pins hang on the early branch of run 7, and three
``sg13g2_buf_2`` stages ahead of the trunk buffer bring the lead to the plan.
Each link tree gets a chain of ``sg13g2_buf_2`` at its root, added until the
link clock reaches the pointer flops when the core clock reaches that
link's first synchronizer stage.

========================================== ================ ================
Figure                                     Slow             Fast
========================================== ================ ================
Register mean (ns)                         2.554            1.153
SRAM clock (ns)                            1.359 to 1.391   0.574 to 0.609
SRAM lead over the register mean (ns)      1.16 to 1.20     0.54 to 0.58
Link tree minus core tree (ns)             -0.005 to 0.036  -0.053 to -0.036
Link delay stages, links 0 to 3            12, 14, 14, 14
========================================== ================ ================

The link figure is the link clock's arrival at the pointer flops less the
core clock's at that link's first synchronizer stage.

The register mean is that of every core register, gated ones too, which is
what the port budgets use. The ungated registers alone average 2.296 ns at
slow. The link figures are far inside the interface's 1 ns allowance and the
specification's 0.5 ns.

Repair and figures
------------------

================================== ========= =========
Figure                             Run 7     Run 9
================================== ========= =========
Clock tree cells                   2,983     2,114
Clock tree area (um2)              122,819   42,842
Dummy loads                        446       0
WNS at slow after the tree (ns)    -0.692    -0.044
WNS at slow after repair (ns)      n/a       +0.155
Hold endpoints before repair       n/a       766
Worst hold before repair (ns)      -0.25     -0.789
Hold buffers                       n/a       2,137
Hold buffer area                   n/a       19,387 um2, 1.74%
Delay cells                        n/a       0
Standard cells                     n/a       57,771
================================== ========= =========

Hold repair uses ``sg13g2_buf_2``, since every cell that the kit update
withdraws (the delay cells, ``sg13g2_buf_1``, ``sg13g2_inv_1``) is
don't-use from the tree on. The worst hold before repair was a scan hop into
a zero suppressor slot register, which clocks 0.8 ns after the mean.

Hold at every SRAM input after repair (worst of each group, ns; ``A_BM`` is
tied and has no path), with no hold buffer on any SRAM input net:

========= ============ ============ ============ ============
Corner    A_DIN        A_ADDR       A_WEN        A_MEN
========= ============ ============ ============ ============
Slow      0.254-0.363  0.637-1.483  0.950-1.849  0.972-1.865
Fast      0.150-0.195  0.318-0.695  0.435-0.811  0.444-0.815
========= ============ ============ ============ ============

Three earlier attempts of this run failed and are not in the table: the
first queried clock arrivals between gate moves and retimed the clock
network 330 times, the second hung the hold gate on a net 1.4 mm away, and
the third put its flops 0.4 ns late because the deleted root buffers had
made every other register earlier.
