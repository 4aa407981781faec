# Hotelier-TPG

Hotelier-TPG is the calorimeter trigger-primitive time-slicer of the front-end
aggregator chip. It takes 64 channels from four front-end ADC links, moves each
link onto the core clock through an elastic buffer, calibrates every sample
and stores the samples in ping-pong slices of 64 beam crossings in eight
256x64 SRAMs. One slice later it reads them back and sends one 512-bit frame
per crossing (header, 16 tower sums and eight zero-suppressed hit tokens) over
a 128-bit output at 133.3 MHz, 274 cycles after the crossing's strobe. The
block is built flat on IHP SG13G2.

![Routed block, run 17](runs/layout_routed.png)

The design is described in `doc/`: the specification, the interface (every
port and register, cycle by cycle), the pin order, the verification, the
design review, the integration notes with the hand-off set, and the record
of the ECO for the kit's late update.

## Status

**Release 1.0 is commit 330b19e** (tag `v1.0`). Run 17 built it with one
`make signoff THREADS=8` in a fresh clone: both levels to GDS, the sign-off
command on each, and the project's own checks on both. `make release` then
ran the release bars on both levels in the same clone. The commits after
330b19e add only records and documents. The run is told in
`runs/17_release_run.rst` and its sign-off in `runs/signoff_run_5.rst`.

The frozen block `tpg` is **signed off**. `signoff run signoff/tpg.toml`
gives SIGNOFF PASS, with `--release` too, and the pending list is empty.
The ECO level `tpg_eco`, the frozen block carried through the kit's late
update by an ECO on its routed database, is **signed off** as well.
`signoff run signoff/tpg_eco.toml` gives SIGNOFF PASS with the update in
force, with `--release` too, and the ECO's own checks pass. The ECO record
is `doc/eco.rst`.

RTL freeze is declared at commit 5f91cb6 ("Revert the local word-0 flag of
the tower summers"). No RTL changed after it.

| Target | Specification | Frozen block `tpg` | ECO `tpg_eco` | Measured by |
|---|---|---|---|---|
| Core clock, setup | 7.5 ns at slow with OCV | +0.139 ns (func, slow) | +0.074 ns (func, slow) | signoff |
| Hold, both modes | met at every corner | +0.036 ns (shift, fast) | +0.036 ns (shift, fast) | signoff |
| Slew, capacitance | Liberty limits, every corner | 0 pins over | 0 pins over | signoff |
| Clock-pin slew | 150 ps at typical | 118.8 ps | 119.7 ps | signoff |
| Crossing to frame | at most 280 cycles, equal for all | 274 cycles, spread 0 | same RTL | signoff, bench |
| Frames | one per crossing of four cycles | 4.0 cycles per frame | same RTL | signoff, bench |
| Outline | 3:2, long side east-west | 2281.44 x 1521.16 um die (3.47 mm2) | unchanged | signoff |
| Utilization | 56% | 56.6% | 57.2% | signoff |
| Placed cells | about 60,000, ceiling 62,000 | 61,298 | 61,327 | signoff |
| Hold buffers | under 8% of cell area | 3.79%, no delay cell | 3.73%, no delay cell | check-hold |
| Withdrawn cells after the update | none | 12,085 (before the update) | 0 | check-eco |
| Instances changed beyond swaps | at most 6% | | 29 (0.05%) | check-eco |
| Static IR drop | 3% per rail | 0.24% | 0.24% | signoff |
| Power | | 129.7 mW on the workload, typical | 131.7 mW on the workload, typical | signoff |
| DRC, LVS | clean | clean (density not checked) | clean (density not checked) | signoff |
| Coverage | 90% of lines and branches | 100% and 99.6% | same RTL | signoff |
| Mutants | the tool's bars | 30 of 30, 19 of 20 in control logic | same RTL | signoff |

Every figure is from run 17 at commit 330b19e. "signoff" is sign-off run 5,
the `--release` runs of `make release`, whose figures stand in
`runs/signoff.csv`. The other figures are from the project's checks that
`make signoff` ran on the same databases. The placed count is about twice
the plan's first estimate, because the logic came out at about twice its
size, mostly in the calibration tables' lookups and readback selects
(specification, section Size and hit slots). HIT_SLOTS is therefore 8, the
smallest that the plan allows.

### Closed and open

Closed: every miss of sign-off run 2 on the frozen block (hold in both
modes, slew, capacitance, clock-pin slew, port buffers), the ECO for the
kit's update within 0.05% of changed instances, the hand-off views of both
levels (`make handoff`, listed in the integration notes), and release 1.0
from a clean checkout.

Open: DRC density, the inside of the SRAM macros and dynamic IR drop were
not checked. One control mutant survives (`packet_open` without reset), and
the verification document shows why no input sequence within the interface
can show it. The hand-off views of release 1.0 were built and checked for
presence and form, but not read into a chip flow.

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
