Run 2: first placement
======================

The first run of the whole flow to a legal placement on the real design:
floorplan, scan replacement, macros, pins, power grid, timing-driven global
placement, scan stitching, ``repair_design`` and detailed placement.

The floorplan sized the core from the scan netlist's 984,782 um2 of cells,
grown by 17.5% for the tree and repair, plus 745,444 um2 of macros, at 56%.
That gave a die of 2304.00 by 1536.28 um, a core of 2273.28 by 1506.04 um and
lane channels of 134.48 um. The macro column stands at x = 1128.48 um, with
74.8% of the free width to the west (707,464 um2 of west cells against
238,686 um2 east).

Setup missed by 0.55 ns at slow, all on recovery checks of the core
domain's reset::

    Startpoint: u_core_reset.stage2$_DFF_PN0_
    Endpoint: u_calibration_table_1.pedestal[24].row_value[11]$_DFF_PN0_
              (recovery check against rising-edge clock core_clk)
     8    0.278    1.757    1.248    4.698 ^ fanout26837/X (sg13g2_buf_1)
                                    -0.550   slack (VIOLATED)

``repair_design`` had built the reset tree to the kit's fanout limit of 8
with ``sg13g2_buf_1`` on loads of up to 0.28 pF. The worst register path
(``u_slice_control.strobe_sample`` to ``u_config_decoder.gain_shifts[11]``,
26 cells) missed by 0.06 ns. The fix was a setup repair at placement after
``repair_design`` (run 3).

Before this run, the stand-in netlist had shown that ``repair_design`` stops
at once on the SRAM (``RSZ-0169``, max cap of A_DOUT "unreasonably small
0.000pF"): its Liberty gives 6.4e-14 in a library whose unit is the pF. The
flow reads a copy in the build with 0.064 pF, the range of the delay tables.
Sign-off reads the kit's view, so the DOUT pins will need a
``[[timing.macro_pin]]`` entry with that reason.

Not checked in this run: hold after a clock tree, routing congestion, DRC.
