Run 1: first synthesis
=========== ====== ==========
Kind        Cells  Area (um2)
=========== ====== ==========
Flops       10,642 521,339
Clock gates 331    10,210
Logic       33,529 298,748
Buffers     14,574 120,351
Ties        2      15
Macros      8      745,444
Total       59,086 1,696,106
=========== ====== ==========

Without buffers and ties the netlist has 44,510 cells. The flops match the
plan's 10,700, but the logic is about twice the plan's 16,000 "other cells",
so the placed count will be near 54,000 (run 2 placed 54,544 standard cells)
against the planned 31,000. The locked ceiling is 62,000. As scan flops the
cells take 984,782 um2, close to the plan's 1,000,000 um2, because most of
the extra cells are small gates. We have not yet split the logic by unit.

Every ``sg13g2_slgcp_1`` of the ``clock_gate`` wrappers survived synthesis
although the platform lists the cell as don't-use, since the wrappers
instantiate it by name.

Later syntheses of the changing RTL gave 44,573 (run 3) and 44,415 (run 4)
cells without buffers and ties.
