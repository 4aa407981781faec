# Hotelier-TPG

Hotelier-TPG is the calorimeter trigger-primitive time-slicer of the front-end
aggregator chip. It takes 64 channels from four front-end ADC links, moves each
link onto the core clock through an elastic buffer, calibrates every sample
and stores the samples in ping-pong slices of 64 beam crossings in eight
256x64 SRAMs. One slice later it reads them back and sends one 512-bit frame
per crossing (header, 16 tower sums and eight zero-suppressed hit tokens) over
a 128-bit output at 133.3 MHz, 274 cycles after the crossing's strobe. The
block is built flat on IHP SG13G2.

![Routed block, run 11](runs/layout_routed.png)

The design is described in `doc/`: the specification, the interface (every
port and register, cycle by cycle), the pin order, the verification, the
design review and the integration notes.

## Status

The block is routed and streamed to GDS (run 11), and one whole sign-off run
has judged it in both modes at every corner (sign-off run 2, in
`runs/signoff_run_2.rst`). It is **not signed off**. Setup is met at every
corner, LVS passes, and the remaining misses are hold on a few scan and read
paths, slew or capacitance on a few nets and the slew of two clock pins at
the typical corner, each listed in `signoff/pending`
with its figure. The kit's late update and its ECO have not been started.

RTL freeze is declared at commit 5f91cb6 ("Revert the local word-0 flag of
the tower summers"). From there on an RTL change needs a reason from a
report, a review or a failing test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 7.5 ns, setup at slow with OCV | setup met, worst +0.064 ns | sign-off run 2 |
| Hold | met at slow and fast | 6 endpoints miss, worst -0.206 ns (shift, fast) | sign-off run 2 |
| Crossing to frame | at most 280 cycles, equal for all | 274 cycles, spread 0 | bench workload |
| Frames | one per crossing of four cycles | 4.0 cycles per frame | bench workload |
| Outline | 3:2, long side east-west | 2281.4 x 1521.2 um die (3.47 mm2) | sign-off run 2 |
| Utilization | 56% | 56.1% on the final database | sign-off run 2 |
| Placed cells | about 31,000, ceiling 62,000 | 59,839 | sign-off run 2 |
| Hold buffers | under 8% of cell area | 3.23%, no delay cell | run 11 |
| Static IR drop | 3% per rail | 0.34% on VSS, 0.30% on VDD | sign-off run 2 |
| Power | | 130.8 mW on the workload, typical | sign-off run 2 |
| Signal layers | Metal1 to Metal5 | routing check passes with Metal5 on top | sign-off run 2 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no line over 5 um wide | run 12 |
| LVS | clean | 10 of 10 items pass | sign-off run 2 |
| DRC | clean, main and extra rules | 3 of 3 items pass (density not checked) | sign-off run 2 |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | sign-off run 2 |
| Mutants | the tool's bars | 30 of 30, and 17 of 20 in control logic | sign-off run 2 |

The placed count is far above the estimate of 31,000 because the logic came
out at about twice the plan's estimate, mostly in the calibration tables'
lookups and readback selects (specification, section Size and hit slots).
HIT_SLOTS is therefore 8, the smallest that the plan allows.

Run 11 was built from this RTL by scripts that have changed since: the
committed flow adds a placement `global_connect`, a legalization before the
SRAM clock lead is measured and a hold margin in the post-route repair. A
full rebuild with `make final` has not been run on the committed scripts.

## Building

The flow needs the tools of the machine image: Yosys with read_slang, OpenROAD
and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout
and the IHP SG13G2 kit in `$PDK_ROOT`. The sign-off command `signoff` is the
project's sign-off and must be installed; this project uses it and does not
test it.

    make synth          # ORFS synthesis into build/tpg
    make place          # our own stages from floorplan to detailed placement
    make final          # clock tree, routing, post-route rounds, GDS of the frozen block
    make eco            # the kit update's ECO on the frozen block, into build/tpg_eco
    make checks         # the project's own checks on the frozen block
    make check-eco      # the ECO's own checks against the frozen block
    make signoff        # both levels to GDS, signoff run on each, then both sets of checks
    make release        # signoff run --release on both levels, after make signoff
    make handoff        # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels into build/handoff

`build/` is where every result goes, and nothing in it is committed. A stage
reruns when the content of its inputs changes. `THREADS` (8 by default) sets
the thread count of every tool, and runs with the same count repeat exactly.

## Tests

CI runs `bash .ci/run`, which calls `signoff run signoff/tpg.toml --only
lock,design,bench,coverage,mutants`, the four-state reset run, the flow
through placement with the floorplan check and `signoff run --early`, the
placement, macro and grid checks on the placed database, and for the ECO
level its lock and its early constraint check under the update's extraction
rules on the placed database. The project's own checks are

* `tests/fourstate/run.sh`: no unknown output after any reset, on the
  synthesized netlist in Icarus,
* `tests/scan/run.sh`: flush of all twelve scan chains in shift mode,
* `scripts/check_floorplan.tcl`: utilization, outline, keep-outs, pin sides
  and order, macro orientation, chains and routing layers,
* `scripts/check_hold_share.tcl`: hold-buffer area and delay cells,
* `scripts/check_tm2_spacing.py`: the TopMetal2 wide-line spacing,
* `scripts/check_eco_banned.py`: no withdrawn cell in the ECO's netlist,
* `scripts/check_eco_macros.tcl`: no macro moved or turned by the ECO,
* `scripts/check_eco_changes.tcl`: instances changed beyond the swaps, at
  most 6% of the frozen block's,
* `scripts/check_handoff.sh`: every hand-off view of both levels present.

Each was seen to fail once on a bad input; `runs/` and the ECO record have
the records.
