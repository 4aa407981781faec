# Hotelier-TPG

Hotelier-TPG is the calorimeter trigger-primitive time-slicer of the front-end
aggregator chip. It takes 64 channels from four front-end ADC links, moves each
link onto the core clock through an elastic buffer, calibrates every sample
and stores the samples in ping-pong slices of 64 beam crossings in eight
256x64 SRAMs. One slice later it reads them back and sends one 512-bit frame
per crossing (header, 16 tower sums and eight zero-suppressed hit tokens) over
a 128-bit output at 133.3 MHz, 274 cycles after the crossing's strobe. The
block is built flat on IHP SG13G2.

![Release 1.2, run 21: the spares in use in red and the rerouted wires in blue, west of the macro column](runs/layout_eco3.png)

The design is described in `doc/`: the specification, the interface (every
port and register, cycle by cycle), the pin order, the verification, the
design review, the integration notes with the hand-off set, and the records
of the ECO for the kit's late update and of release 1.1.

## Status

Release 1.2.1 changes no RTL, constraint, floorplan or layout, so every
level's final DEF and netlist stay those of release 1.2. It answers the five
mutants that the sign-off command's third draw (`--seed 3`) left alive, two
with proofs that no output can differ and three with new bench cases. The
bench now checks slice ownership itself at the pins of every SRAM, through a
monitor in the macro's simulation model, on the RTL and on every netlist.
The specification says what the reset synchronizers' test-mode bypass is
for, and the interface names the alignment window exactly (the write
pointer's advance between edges S_N - 2 and S_N + 2, as the RTL samples
it). `runs/power_release_1_2.rst` takes release 1.2's 131.7 mW apart by
group, unit, clock and tree level and estimates what clock gating and
smaller tree buffers would save. Release 1.2.1 has not yet had its clean
run through make alone, so release 1.2 below is the signed-off release. Run
23 (`runs/23_make_alone_run.rst`) ran `make signoff`, `make release` and
`make handoff` through make alone in a fresh clone of commit 6c0132b, whose
sign-off targets run two levels at a time: every final DEF and netlist
equal to run 22's, SIGNOFF PASS on all four levels and every check passed
in 4 h 27 min, at most 32.9 GB in use. `make release` then met the release
bars on all four levels in 39 min.

Release 1.2 (level `tpg_eco3`) makes Status bits 8:4 write-one-to-clear, so
that the sticky error bits can be cleared without a core reset. The change
is made in metal only on release 1.1's final database: 50 gates and one flop
of release 1.1's spares carry the new logic, every cell and the fill stay as
they are, and nine metal and via masks (Metal1 to Metal5, Via1 to Via4) are
made again. The patch nets are routed with every other net's wiring held.
The ECO record is `doc/eco3.rst`.

**Release 1.2 is commit 6015f95.** Run 22 (`runs/22_release_1_2_run.rst`)
cloned exactly that commit into an empty build and ran `make signoff
THREADS=8`, `make release` and `make handoff` with nothing pulled in. All
four levels were rebuilt to GDS in 2 h 46 min, every final DEF and netlist
byte for byte equal to run 20's and to run 21's, and the whole run took
5 h 07 min. `signoff run signoff/tpg_eco3.toml` gives SIGNOFF PASS with the
update in force and the base layers kept, with `--release` too, and
equivalence proves the patch; `tpg`, `tpg_eco` and `tpg_eco2` still pass.
One step did not go through make alone. `make signoff` ran the four
sign-off runs at once, the machine ran out of memory and the kernel killed
those of `tpg_eco` and `tpg_eco3`, so we ran those two again by hand on the
same databases and `make release` in two halves. The next commit runs the
sign-off runs two levels at a time; it has not had a clean run of its own.

Release 1.1 (level `tpg_eco2`) changes one function of the signed-off block
by ECO: the crossing stamp restarts at a programmable preset (register 0x146)
instead of zero. It also adds 610 spare cells in 61 islands, so that a later
fix can be made in metal only. The change is made on the final database of
release 1.0's kit-update ECO, with the update in force, so the layout of
release 1.0 stays where the change does not reach. The ECO record is
`doc/eco2.rst`.

**Release 1.1 is commit c2f5c1b** (layout) with its sign-off at 9c83f7a,
which added only documents and the level's first record rows. Run 20 built
it with one `make signoff THREADS=8` in a fresh clone: all three levels to
GDS, the sign-off command on each, and the project's own checks on each
(`runs/20_release_1_1_run.rst` says plainly how two commits were pulled
into the clone while make ran). `signoff run signoff/tpg_eco2.toml` gives
SIGNOFF PASS with the update in force, and equivalence proves the patch
against the resynthesized RTL. `make release` then gave SIGNOFF PASS with
`--release` on all three levels. `tpg` and `tpg_eco` still pass and still
rebuild line for line.

**Release 1.0 is commit 330b19e.** Run 17 built it with one
`make signoff THREADS=8` in a fresh clone: both levels to GDS, the sign-off
command on each, and the project's own checks on both. `make release` then
ran the release bars on both levels in the same clone. The run is told in
`runs/17_release_run.rst` and its sign-off in `runs/signoff_run_5.rst`.
The frozen block `tpg` and its kit-update ECO `tpg_eco` are **signed off**:
`signoff run` gives SIGNOFF PASS on each, with `--release` too, the ECO with
the update in force. The kit-update ECO's record is `doc/eco.rst`.

RTL freeze is declared at commit 5f91cb6 ("Revert the local word-0 flag of
the tower summers"). The RTL of release 1.0 has not changed since. Release
1.1's RTL change is the patch `eco/rtl.patch`, which make applies to a copy.

| Target | Specification | Frozen block `tpg` | ECO `tpg_eco` | Release 1.1 `tpg_eco2` | Release 1.2 `tpg_eco3` | Measured by |
|---|---|---|---|---| --- |---|
| Core clock, setup | 7.5 ns at slow with OCV | +0.139 ns (func, slow) | +0.074 ns (func, slow) | +0.027 ns (func, slow) | +0.027 ns (func, slow) | signoff |
| Hold, both modes | met at every corner | +0.036 ns (shift, fast) | +0.036 ns (shift, fast) | +0.050 ns (func and shift, fast) | +0.050 ns (func and shift, fast) | signoff |
| Slew, capacitance | Liberty limits, every corner | 0 pins over | 0 pins over | 0 pins over | 0 pins over | signoff |
| Clock-pin slew | 150 ps at typical | 118.8 ps | 119.7 ps | 138.5 ps | 141.8 ps | signoff |
| Crossing to frame | at most 280 cycles, equal for all | 274 cycles, spread 0 | same RTL | 274 cycles, spread 0 | 274 cycles, spread 0 | signoff, bench |
| Frames | one per crossing of four cycles | 4.0 cycles per frame | same RTL | 4.0 cycles per frame | 4.0 cycles per frame | signoff, bench |
| Outline | 3:2, long side east-west | 2281.44 x 1521.16 um die (3.47 mm2) | unchanged | unchanged | unchanged | signoff |
| Utilization | 56% | 56.6% | 57.2% | 57.6% | 57.6% | signoff |
| Synthesized cells, buffers and ties aside | at most 1.5 x 62,000 (planned size) | 42,664 | same netlist | 42,425 | 43,511 | signoff |
| Placed cells | as measured, no limit | 61,298 | 61,327 | 62,130 (610 spares) | 62,130 (51 spares in use) | signoff |
| Hold buffers | under 8% of cell area | 3.79%, no delay cell | 3.73%, no delay cell | 3.70%, no delay cell | 3.70%, no delay cell | check-hold, check-eco, check-eco2, check-eco3 |
| Withdrawn cells after the update | none | 12,085 (before the update) | 0 | 0, in the synthesized netlist too | 0, in the synthesized netlist too | check-eco, check-eco2, check-eco3 |
| Instances changed | at most 6% beyond swaps (1.0), 1% beyond spares (1.1), none (1.2) | | 29 (0.05%) | 379 (0.62%) beyond the 610 spares | none: metal only, 51 spares joined | check-eco, check-eco2, signoff (frozen) |
| Nets rerouted | the patch and the clear flop's hookups (1.2) | | | | 143, each named (goal at most 143) | signoff, eco3_1_patch |
| Masks made again | metal and via only (1.2) | | | | Metal1 to Metal5, Via1 to Via4 | mask-layers |
| Equivalence with the synthesized netlist | proved | proved | proved | proved (patch) | proved (patch) | signoff |
| Static IR drop | 3% per rail | 0.24% | 0.24% | 0.25% | 0.25% | signoff |
| Power | | 129.7 mW on the workload, typical | 131.7 mW on the workload, typical | 132.8 mW on the workload, typical | 131.7 mW on the workload, typical | signoff |
| DRC, LVS | clean | clean (density not checked) | clean (density not checked) | clean (density not checked) | clean (density not checked) | signoff |
| Coverage | 90% of lines and branches | 100% and 99.6%; 100% and 100% with release 1.2.1's bench | same RTL | 100% and 99.6%; 100% and 100% with release 1.2.1's bench | 100% and 99.6%; 100% and 100% with release 1.2.1's bench | signoff |
| Mutants | the tool's bars | 30 of 30, 19 of 20 in control logic; draws 1 to 3 with release 1.2.1's bench: 30, 30 and 28 of 30, 20, 19 and 20 of 20 | same RTL | the same as `tpg` | the same as `tpg` | signoff |
| Hand-off views | read as a chip team reads them | pins, LEF against GDS and models pass; worst model difference 38.5 ps (slow inputs, bound 43.6 ps) | pins, LEF against GDS and models pass; worst 39.0 ps (bound 44.2 ps) | pins, LEF against GDS and models pass; worst 39.0 ps (bound 44.2 ps) | pins, LEF against GDS and models pass; worst 39.0 ps (bound 44.2 ps) | make handoff |

The figures of `tpg` and `tpg_eco` are from run 17 at commit 330b19e, and run 20 gave the same to the last digit; the hand-off row is run 20's
(sign-off run 5, the `--release` runs of `make release`, whose figures
stand in `runs/signoff.csv`, and the project's checks that `make signoff`
ran on the same databases). The figures of `tpg_eco2` are from run 20, whose final DEF equals that of run 19's build B, and from build B's own checks (`runs/19_eco2_first_builds.rst`). The figures of `tpg_eco3` are from run 21's build C in the working build at commit 9356346 (`runs/21_eco3_first_builds.rst`), judged by a `--record` run of the sign-off command and by `make check-eco3`, and run 22, the clean run of release 1.2's commit, gave the same final DEF and the same figures; the synthesized cells without buffers and ties and the hand-off row are run 22's. The coverage and draw figures with
release 1.2.1's bench are `--only coverage` and `--only mutants --seed N`
runs on the working checkout's patched sources (verification document,
section Release 1.2.1), not yet a clean run. The size check bounds the
synthesized cells without buffers and ties at 1.5 times the planned 62,000;
the placed counts are as measured and are no limit. They are about twice the
plan's first estimate, because the logic came out at about twice its size,
mostly in the calibration tables' lookups and readback selects
(specification, section Size and hit slots). HIT_SLOTS is therefore 8, the
smallest that the plan allows.

### Closed and open

Closed in release 1.0: every miss of sign-off run 2 on the frozen block,
the ECO for the kit's update within 0.05% of changed instances, and the
release from a clean checkout. Closed in release 1.1: the stamp preset with
its bench cases, the spare cells, the hand-off acceptance check on every
level (which found and closed an open strip in the abstract's obstruction),
and the cause of release 1.0's routing detours (`runs/18_route_detours.rst`).
Closed in release 1.2: the Status clear with its bench
cases, the metal-only ECO with the spares, signed off with the base layers
kept and released from a clean clone of one commit; two of the three mutants that survived release 1.1's second draw are
now caught and the third can change no output (verification document,
section Second mutant draw); the route and swept-list code that release 1.1
copied from release 1.0 is shared, with both levels' final DEFs unchanged
line for line.

Closed in release 1.2.1: the five survivors of the third mutant draw
(verification document, section Release 1.2.1), the bench's own slice
ownership check at the SRAM pins, the purpose of the test-mode bypass in
the specification, and the power analysis of release 1.2.

Open: the clean run of release 1.2.1's commit through make alone. Run 23
ran the same targets through make alone on release 1.2's bench, which
closes the memory fault of run 22 for `make signoff` and `make release`.
DRC density, the inside of the SRAM macros and dynamic IR drop were not
checked on any level. Two control mutants survive in the first and second
draws (`packet_open` without reset, and `crossing_advance_ok` inverted), and
the verification document shows why no input sequence within the interface
can show either. A link whose clock holds exactly two edges at one phase and
never catches up passes every link check while its d leaves its window; we
found this by reasoning, did not simulate it, and left the design as it is.
The power figure splits flop and SRAM power differently from the Liberty
writers' intent in two ways that nearly cancel (the power record says how). The hand-off views were checked by the
acceptance check but not read into a chip flow. The frozen flow's detours
(`runs/18_route_detours.rst`) stay in release 1.0's layout, which the ECOs
keep.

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
    make eco2           # release 1.1: the stamp preset patch and the spares on tpg_eco, into build/tpg_eco2
    make checks         # the project's own checks on the frozen block
    make check-eco      # the kit-update ECO's own checks against the frozen block
    make check-eco2     # release 1.1's own checks against tpg_eco
    make eco2-timing    # release 1.1's slack by mode and the preset paths, on its own extraction
    make signoff        # all four levels to GDS, signoff run on each (two levels at a time), then every set of checks
    make release        # signoff run --release on every level (two at a time), after make signoff
    make handoff        # GDS, LEF, Liberty, netlist, SPEF and SDC of every level, and their acceptance check
    make image-eco2     # runs/layout_eco2.png, release 1.1 with the patch and the spares marked
    make eco3           # release 1.2: the Status clear in metal only on tpg_eco2, into build/tpg_eco3
    make check-eco3     # release 1.2's own checks and the mask list
    make eco3-timing    # release 1.2's slack by mode and the clear paths, on its own extraction
    make eco3-spares    # the spares used and left, by kind and island
    make mask-layers    # the GDS layers that differ from release 1.1's, which are the masks to make again
    make image-eco3     # runs/layout_eco3.png, release 1.2 with the spares used and the rerouted wires marked
    make power-eco3     # the power tables of release 1.2 from the sign-off command's power run

`build/` is where every result goes, and nothing in it is committed. A stage
reruns when the content of its inputs changes. `THREADS` (8 by default) sets
the thread count of every tool, and runs with the same count repeat exactly.

## Tests

CI runs `bash .ci/run`, which calls `signoff run signoff/tpg.toml --only
lock,design,bench,coverage,mutants` and the same on the patched sources of
releases 1.1 and 1.2 (`signoff/tpg_eco2.toml`, `signoff/tpg_eco3.toml`), the
mask list's bad-input test, the broken copy of the slice ownership check, the
proofs of mutants 91, 8 and 11 with their bad variants, the four-state reset run, the flow
through placement with the floorplan check and `signoff run --early`, the
placement, macro and grid checks on the placed database, and for the three ECO
levels the lock and the early constraint check under the update's
extraction rules on the placed database. The project's own checks are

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
  most 6% of the frozen block's, and for release 1.1 beyond the spares, at
  most 1% of `tpg_eco`'s,
* `flow/eco3/map_spares.py`: a SAT proof that the patch mapped onto the
  spare kinds equals the copied cones, before the layout is touched,
* `flow/eco3/route_held.tcl` with `flow/eco3/check_patch.tcl`: the held
  route leaves every other net's wiring as it was, the patch nets whole, and
  a track between them and release 1.0's detoured nets,
* `tests/proofs/crossing_advance_ok/run.sh`: a proof that the surviving
  mutant 91 can change no output, with `bad.sh` showing its two bad
  variants fail,
* `tests/proofs/nibble_count/run.sh` and
  `tests/proofs/pointer_sync_stage1/run.sh`: proofs that mutants 8 and 11 of
  the third draw (two lost resets) can change no output, on release 1.2's
  sources and on the frozen RTL, each with a `bad.sh` whose variants fail,
* `tests/ownership/broken_check.sh`: the bench's slice ownership check with
  W.beg one cycle late must end a run in `BENCH FAIL`,
* `scripts/power_breakdown.py` with `scripts/power_netlist.tcl` (`make
  power-eco3`): the power tables of release 1.2, failing on a missing file
  or column, an unparsed line or a total off the sign-off's figure,
* `scripts/mask_layers.py`: the GDS layers that differ between two releases,
  failing on an unreadable file or layer (`tests/masks/bad_inputs.sh`),
* `scripts/check_handoff.sh`: every hand-off view of every level present,
* `scripts/check_handoff_accept.sh`: the hand-off views read as a chip team
  reads them (the LEF in a wrapper against the pin order, the LEF's pins
  against the GDS, each Liberty model against the block's flat timing).

The scan flush and the floorplan check count the spare flops (`spare_*`)
apart, since they stay off the chains until a fix stitches one in; release
1.2's clear flop is stitched in and counts as a chain member.

Each was seen to fail once on a bad input; `runs/` and the ECO record have
the records.
