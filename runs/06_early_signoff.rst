Run 6: early sign-off of the constraints
========================================

``signoff run signoff/tpg.toml --early`` on the placed database holds the
SDC of both modes to the locked limits with ideal clocks.

On the stand-in netlist and on run 2's database the scan ports failed in
functional mode. The first version of ``func.sdc`` gave them no budget, then a false path to
``scan_out``, then a zero budget against each chain's clock, and each failed
one of two checks::

    fail input_delay/func: 12 inputs have no set_input_delay: scan_in[0], ...
    fail paths: 1 of 13 exceptions match no path in any mode: set_false_path at constraints/func.sdc:46
    fail input_delay/func: scan_in[0], ... no [[timing.port]] gives input_ns (the SDC has [0, 0] ns as written at slow_1p08V_125C)

The locked limits give the scan ports budgets in shift mode only, so in
functional mode the SDC may not give them a port delay, and yet every input
and output must be bounded. ``func.sdc`` now bounds them like the
asynchronous inputs, by ``set_max_delay 7.5 -ignore_clock_latency`` from
``scan_in`` and to ``scan_out`` with ``set_false_path -hold``, since the test
controller's pins are idle in functional operation.

On run 4's database the early run passes every check that it runs::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   placement    an early run judges only taps, and this kit needs none
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: core_rst_n, link0_rst_n, link1_rst_n, link2_rst_n, link3_rst_n
    PASS  sdc          26 of 26 items passed
    figures: timed_endpoints=65307 exceptions=16 excepted_endpoints=22080 max_delays_ns=7.5
    SIGNOFF PARTIAL tpg (not signed off)

Only the link to core_clk direction has crossing paths: a search from
core_clk to each link clock, and between link clocks, found none, so the
SDC bounds that direction alone. The early run judges neither slack nor
reference pins, which need the clock tree.
