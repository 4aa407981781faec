Run 12: the project's own checks on the final layout
====================================================

Three of our own checks read the final layout: the floorplan and scan check
(``scripts/check_floorplan.tcl``, now on routed databases too), the hold
buffer share (``scripts/check_hold_share.tcl``) and the TopMetal2 spacing of
the kit's TM2.bR (``scripts/check_tm2_spacing.py``, on the GDS). Each was run
on run 11's final layout, on a copy made bad on purpose, and on a file that
does not exist. The scan flush and the four-state run were run as well.

============================== =================================== ======
Check                          Run 11's final layout               Status
============================== =================================== ======
Floorplan and scan             73 passed, 0 failed                 0
Hold share                     4,044 buffers, 36,687 um2, 3.23%    0
Delay cells                    0                                   0
TopMetal2 spacing              40 merged shapes, none wider        0
                               than 5 um
Scan flush                     12 chains, 26,499 bits, 0 wrong     0
Four-state run                 1,650 edges, 0 unknown outputs      0
============================== =================================== ======

On a routed database the floorplan check now holds the utilization to the
planned figure plus one point, since the tree and the repairs are in by
then (56.0% against a plan of 56.3%). The check of signal wires above
Metal5 had never run on a routed database, and the first try stopped with
``Invalid method`` on ``getShapes``. It now walks each wire with the
database's wire decoder and found no segment or via above Metal5.

Seen failures
-------------

Every hold buffer swapped for ``sg13g2_buf_16`` (scratch copy of
``final.odb``)::

    FAIL utilization: planned 56.3% (55 to 57), routed 60.4% (at most the planned figure plus 1)
    FAIL keepout_clear: 22 cells in macro keep-outs
    71 passed, 2 failed                                        (status 1)

    FAIL hold_share: 4044 hold buffers, 183436 um2, 14.31% of 1281955 um2 of cells (8% or more)
                                                               (status 1)

250 hold buffers swapped for ``sg13g2_dlygate4sd3_1`` (scratch copy of the
global-route database)::

    FAIL delay_cells: 250 delay cells, 4082 um2 (200 or more)  (status 1)

One TopMetal2 box of 8 by 120 um added 2 um above the northern strap
(scratch copy of ``final.gds``)::

    TopMetal2: 41 merged shapes, 199023 um2, of which 960 um2 in lines wider than 5 um
      2.00 um over 120.0 x 2.0 um at (215.4, 1504.0)
    FAIL tm2_spacing: 1 places under 5 um beside a line wider than 5 um for over 50 um
                                                               (status 1)

A missing input stops each script before any check, with status 2::

    ERROR: can't read the database .../missing.odb
    ERROR: can't read the GDS '.../missing.gds'

The four-state run was on the synthesized netlist of the RTL that run 13
builds, the others on run 11's layout. The sign-off command did not run on
this layout.
