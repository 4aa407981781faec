Run 8: eight hit slots, synthesis and placement again
=====================================================

The RTL now builds with ``HIT_SLOTS`` = 8, and the tower summer has one more
register stage. The stage hashes sent the flow back to synthesis, and it ran
through placement unchanged otherwise (``make place``, 3.5 minutes on 8
threads).

The first attempt synthesized at 10 slots. ``flow/config.mk`` sets 8, but the
Makefile passed its own default of 10 on the command line, which wins over the
configuration file. The synthesis stamp showed it::

    Yosys 0.69+post ... 26Q2  HIT_SLOTS=10 RTL_DIR=rtl

The Makefile's default is 8 now, so both files agree, and the stamp reads
``HIT_SLOTS=8``. The run below is at 8 slots.

=========================== ========== ==========
Figure                      Run 4      Run 8
=========================== ========== ==========
Cells without buffers, ties 44,415     42,672
Flops                       10,646     10,737
Clock gates                 331        329
Die (um)                    2304.00 x  2281.44 x
                            1536.28    1521.16
Lane channel (um)           134.48     130.70
Planned utilization         55.5%      56.3%
Placed utilization          53%        54%
Standard cells placed       55,895     53,520
WNS at slow, placement (ns) +0.004     0
Hold, ideal clocks (ns)     -0.437     -0.423
=========================== ========== ==========

Placement repair found no setup violation at the 0.05 ns margin
(``RSZ-0098 No setup violations found``), with ideal clocks and placement
parasitics. The macro column stands at x = 1127.04 um with 75.8% of the free
width to the west.

The floorplan check first failed on this database::

    FAIL scan_full: 10737 scan flops, 0 plain flops, 3602 without scan_en on SCE

The scan enable is buffered by the placer's virtual repair into chains of
``sg13g2_buf_1``, up to 66 deep, and the check stopped following a pin after
40 buffers. It now follows up to 1,000, and all 73 checks pass. The enable is
static in both modes, so the depth costs no timing, but every one of those
buffers is a cell that the kit update withdraws, and the ECO has to swap
them one for one.
