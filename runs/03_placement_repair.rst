Run 3: setup repair at placement
================================

Run 2's reset tree missed recovery by 0.55 ns, so the placement stage now runs
``repair_timing -setup`` with a 0.05 ns margin after ``repair_design``. The
RTL had also changed since run 2 and was synthesized again.

This time the reset tree met recovery without help (1.81 ns after detailed
placement), and the repair found 6 endpoints, all in the tower summers::

    [INFO RSZ-0094] Found 6 endpoints with setup violations.
           0* | ... |   -0.150 | ... | u_tower_summer_2.pair_sum_high\[15\]$_DFF_PN0_/D
        final | ... |    0.247 | ... | u_tower_summer_2.pair_sum_high\[15\]$_DFF_PN0_/D

=================== ========= =========
Figure              Run 2     Run 3
=================== ========= =========
WNS at slow (ns)    -0.550    +0.201
TNS at slow (ns)    -29.26    0
Standard cells      54,544    54,275
=================== ========= =========

The run also showed that ``scan_en`` was never buffered. Its net reaches all
10,646 scan flops and 331 clock gates, and the report gave a slew of 144.9 ns
at every SCE pin::

    u_link_input_0.word[60]$_DFF_P_/SCE     2.51  144.89 -142.38 (VIOLATED)

The functional SDC holds ``scan_en`` at 0 by case analysis, and
``repair_design`` leaves constant nets alone. Run 4 fixes that.
