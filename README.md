# Hotelier-TPG

Hotelier-TPG is the calorimeter trigger-primitive time-slicer of the front-end
aggregator chip. It takes 64 channels from four front-end ADC links, moves each
link onto the core clock through an elastic buffer, calibrates every sample
and stores the samples in ping-pong slices of 64 beam crossings in eight
256x64 SRAMs. One slice later it reads them back and sends one 512-bit frame
per crossing (header, 16 tower sums and eight zero-suppressed hit tokens) over
a 128-bit output at 133.3 MHz, 274 cycles after the crossing's strobe. The
block is built flat on IHP SG13G2.

![Placed block](runs/floorplan_placed.png)

The design is described in `doc/`: the specification, the interface (every
port and register, cycle by cycle), the pin order, the design review and the
integration notes.

## Status

The block is not signed off. The RTL, the testbench and the flow through
placement are in place; clock tree, routing and the whole sign-off run are
the open work. Each miss stands in `signoff/pending` or `tb/pending` with its
figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 7.5 ns | placed, setup WNS +0.004 ns at slow | runs 04 |
| Crossing to frame | at most 280 cycles, equal for all | 274 cycles in every crossing | bench workload |
| Frames | one per crossing of four cycles | 4.0 cycles per frame | bench workload |
| Outline | 3:2, long side east-west, 56% | 2304.0 x 1536.3 um die, 53.0% placed | run 04 |
| Placed cells | about 31,000, at most 62,000 | about 55,000 (HIT_SLOTS 10) | run 04 |
| Hold buffers | under 8% of cell area | not routed yet | |
| Static IR drop | 3% per rail | not run yet | |
| Signal layers | Metal1 to Metal5 | set in the flow, not routed yet | |

## Building

The flow needs the tools of the machine image: Yosys with read_slang, OpenROAD
and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout
and the IHP SG13G2 kit in `$PDK_ROOT`. The sign-off command `signoff` is the
project's sign-off and must be installed.

    make synth          # ORFS synthesis into build/tpg
    make place          # our own stages from floorplan to detailed placement
    make check-floorplan
    make signoff        # everything to GDS, then signoff run and our own checks

`build/` is where every result goes, and nothing in it is committed.

## Tests

CI runs `bash .ci/run`, which calls `signoff run signoff/tpg.toml --only
lock,design,bench,mutants`, the four-state reset run, the flow through
placement with `signoff run --early` on the placed database, and the
floorplan check. The project's own checks are `tests/fourstate/run.sh` (no
unknown output after any reset, on the synthesized netlist),
`tests/scan/run.sh` (flush of all twelve chains) and
`scripts/check_floorplan.tcl` (utilization, outline, keep-outs, pin sides and
order, macro orientation, chains, routing layers).
