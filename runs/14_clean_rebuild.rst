Run 14: the committed flow from an empty build folder
=====================================================

Run 11 came from earlier versions of the scripts. This run is ``make final
THREADS=8`` on commit 04c4f91 with ``build/`` pointing at an empty folder,
so every stage from synthesis to GDS ran from the committed files. It took
56 minutes of wall time, 25 of them in detailed routing.

Routing
-------

The router ended clean after its antenna round, and the two Metal5 shorts
that run 13 left beside an SRAM did not come back::

    [INFO GRT-0012] Found 2 antenna violations.
    [INFO DRT-0199]   Number of violations = 0.
    router violations: 0

The shorts are a matter of where the SRAM grid's stripes fall, not of the
router's luck, so the grid is fixed for the next run all the same (run 15).

Timing
------

Extracted setup at slow started at -2.044 ns on 56 endpoints after detailed
routing, as in run 11. Electrical repair took it to -0.750 ns and setup repair
to +0.071 ns on the flow's parasitics. Rerouting the 691 nets that the repair
touched then lost 0.17 ns, and no stage after it looked again::

    slow: setup -0.102 ns (total -0.257 ns, 3 endpoints), hold 0.119 ns
    fast: setup 3.199 ns (total 0.000 ns, 0 endpoints), hold 0.047 ns

=============================== =========== ========== =========
Figure                          Run 11      Run 14     Change
=============================== =========== ========== =========
Setup at slow, final (ns)       +0.064      -0.102     -0.166
Hold at fast, func (ns)         -0.018      +0.047     +0.065
Standard cells                  59,753      59,374     -379
Hold buffers                    4,044       3,584      -460
Hold buffer area share          3.23%       2.87%
Cells the update withdraws      12,039      12,104
Router violations               0           0
=============================== =========== ========== =========

What was not checked
--------------------

The flow's own timing in this run is at slow and fast only, and its fast
parasitics are 0.786 of nominal rather than 0.88, because the second
``adjust_rc`` scales the extracted values again rather than the first
adjustment. Neither the typical corner, nor shift-mode hold, nor slew and
capacitance after the last reroute were looked at by the flow. Sign-off was
not run on this database.
