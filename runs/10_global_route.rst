Run 10: global routing
======================

``flow/5_1_grt.tcl`` routes signals on Metal2 to Metal5 with the layer
adjustments from the closing notes (0.65 on Metal2, 0.5 on Metal3, 0.15 on
Metal4 and Metal5) on the tracks that the floorplan set on the cells' grid
(0.48 um by 0.42 um).

First attempt: overflow from a macro extension
----------------------------------------------

The first script also had ``set_macro_extension 2``, which we had added
without a cause. Global routing ran 30 extra iterations for about five
minutes and stopped with 1,301 overflows::

    Metal2          238236        129060           54.17%             1 /  2 / 295
    Metal3          402442        222681           55.33%             4 /  1 / 516
    Metal4          590700        120679           20.43%             1 /  3 / 210
    Metal5          679036        136877           20.16%             3 /  1 / 280
    [ERROR GRT-0116] Global routing finished with congestion.

We sorted the 1,174 entries of the congestion report by place. All but 112
lay inside the macro column, 1,013 of them in gcells with no capacity at
all (569 horizontal, 444 vertical), within 130 um of the column's west and
east ends. The nets were ordinary logic and clock tree nets crossing the
column. The extension grows every macro blockage by two gcells, which
closed the ends of the channels and the first gcells beyond the macros'
ends. With the extension removed, the same database routes with no
overflow in 32 seconds in a scratch session, and the resources of Metal3
rise from 841,101 to 881,833.

Second attempt: hold and a detour
---------------------------------

Without the extension the route has no overflow. On its parasitics, setup
at slow read -0.980 ns, on slew and capacitance misses of the read
registers' fanout to the zero suppressor, which ``repair_design`` fixed (53
buffers). Setup repair then reached +0.146 ns. Hold repair left seven
endpoints (``RSZ-0064``), all scan hops below two leaf buffers whose parent
net runs from channel 1 round the east end of the column down to lane 3
(0.433 pF, 0.815 ns to the leaf at fast)::

    5    0.433    0.023    0.063    1.093 ^ clkbuf_7_80_0_core_clk_regs/X (sg13g2_buf_16)
    8    0.045    0.067    0.815    1.909 ^ clkbuf_leaf_470_core_clk_regs/X (sg13g2_buf_4)
                                    -0.312   slack (VIOLATED)

The tree builder placed that branch point in channel 1 and its sinks south
of three macros, and only the routes show the detour. A second hold pass
fixed the seven endpoints, but its legalization rerouted a net of the zero
suppressor past the column's east end (0.570 pF on an ``sg13g2_buf_1``), and
a slot register then missed setup by 0.343 ns.

The stage now repairs in two rounds, each with ``repair_design``, setup and
hold repair and an incremental route, so that the second round repairs what
the first one's reroutes broke.

================================ ========== ========== ==========
Figure                           Attempt 1  Attempt 2  Attempt 3
================================ ========== ========== ==========
Overflow                         1,301      0          0
Setup at slow, before repair     n/a        -0.980     -0.980
Setup at slow, after repair      n/a        -0.343     +0.146
Hold at slow                     n/a        +0.158     +0.143
Hold at fast                     n/a        +0.050     +0.034
Hold buffers                     n/a        3,679      3,737
Hold buffer area share           n/a        2.9%       2.99%
Standard cells                   n/a        59,364     59,435
================================ ========== ========== ==========

Attempt 3 ended with no violating endpoint at either corner and no antenna
violation (``ANT-0002 Found 0 net violations``), and went on to detailed
routing. The routing uses 27.9% of the derated resources (Metal2 54.6%,
Metal3 50.0%, Metal4 15.9%, Metal5 15.8%). The worst hold at fast is now at
the SRAM data inputs of links 0, 1 and 3 (0.034 to 0.039 ns), down from
0.15 to 0.19 ns on placement parasitics, and no hold buffer sits on any
SRAM input. The first setup miss of -0.980 ns rests on nets that detour
round the column ends and which ``repair_design`` buffers. We did not put
soft blockages in the channels, since the route has no overflow; the detour
of the clock branch in channel 1 is a tree topology fault that the tree
stage should avoid next (a branch point placed east of the column, or the
tree built with the macro column as an obstruction for its wires).
