# Hotelier-TPG

Hotelier-TPG is the calorimeter trigger-primitive time-slicer of the front-end
aggregator chip. It takes 64 channels from four front-end ADC links, moves each
link onto the core clock through an elastic buffer, calibrates every sample
and stores the samples in ping-pong slices of 64 beam crossings in eight
256x64 SRAMs. One slice later it reads them back and sends one 512-bit frame
per crossing (header, 16 tower sums and eight zero-suppressed hit tokens) over
a 128-bit output at 133.3 MHz, 274 cycles after the crossing's strobe. The
block is built flat on IHP SG13G2.

![Release 1.4, run 25: the patch cells in red, at the four elastic buffers' write sides west of the macro column](runs/layout_eco5.png)

The design is described in `doc/`: the specification, the interface (every
port and register, cycle by cycle), the pin order, the verification, the
design review, the integration notes with the hand-off set, and the records
of the ECO for the kit's late update and of releases 1.1 to 1.4.

## Status

Release 1.4 (level `tpg_eco5`) is the level to integrate. It closes the
last path by which a link reset could change a word on its way into core
logic that the reset leaves alone. The elastic buffer's entries now have no
reset: each is written only through a one-hot write select, which the link
reset clears, so the fall can stop a write but never change a written word.
The core copy of each link reset (`link_reset_sync`) has a third stage. Its
second stage stops the read register's loads, and the clear of the buffer's
core side comes one edge later, so the register is already zero when the
clear lands. The words that leave the buffer at the first two core edges
after the fall are taken whole, and a packet is committed whole from nibbles
written before the fall or not at all. The interface gives the edges, the
specification's section Release 1.4 the design, and the ECO record is
`doc/eco5.rst`.

**Release 1.4 is commit 7400caf.** Its RTL patch and flow are those that
built build D (commit c68dd3b), and the commits between changed only
documents, records and the shared code of two own checks, whose figures
stayed the same. Later commits change only documents. It **is signed off on
build D of run 25**
(`runs/25_release_1_4_eco.rst`): `signoff run signoff/tpg_eco5.toml
--record` gives SIGNOFF PASS with the update in force, 30 checks passed,
setup +0.030 ns at slow and hold +0.051 ns at fast, equivalence proving the
patch against the resynthesized RTL, and DRC and LVS clean. `make
check-eco5` passes every check but the floorplan check's planned
utilization, 57.07% against its 57%, which stands in `signoff/pending`. It
counts 332 standard cells changed (0.53% of release 1.3's 62,612), and it
finds the link gap at least +0.063 ns inside its allowance and the new reset
order check's margin at least +0.301 ns. The test that fails on release 1.3 and passes on release 1.4 is
the link 0 reset proof (`tests/proofs/link0_reset_commit`), with the bench's
new cases besides. Release 1.4 was built from the working tree on run 24's
databases of the released levels, so no clean clone of one commit has built
it through make alone. `signoff run signoff/tpg_eco5.toml --release` gives
SIGNOFF PASS too, 31 checks passed with the record check's 18 figures within
2% of the first run's, though `make release` did not run. `make
handoff-tpg_eco5` wrote its views, and the acceptance check passed 170 of
170 (worst model difference 38.9 ps against 44.2 ps).

Release 1.3 (level `tpg_eco4`) mends three faults of release 1.2 by one
functional ECO on its final database, with the update in force. A link
whose clock held an edge or jumped its phase ran on unflagged outside its
window: the elastic buffer now loads an entry only while the synchronized
pointer shows it written, at least two cycles after its write, and takes
word 0 only from one of the two entries written last before S+2, so such a
link fails on the next word 0. A link 0 reset could half commit a
configuration packet: the core side of each link's buffer now takes its link
reset through `link_reset_sync`, which clears it at a `core_clk` edge. The
clock-tree stage measured a weaker link gap than the specification bounds:
`make check-link-gap-LEVEL` measures the pointer's data arrival at each first
synchronizer stage against the core clock at slow and fast, and release 1.3
takes nine delay stages off its link trees' roots so that the figure sits in
the middle of its allowance. The interface and the integration notes give
the new checks and edges, and the ECO record is `doc/eco4.rst`.

**Release 1.3 is commit 4bdbfab**, whose scripts built it; later commits
add only documents and records. It is **signed off on build F of run 24**
(`runs/24_release_1_3_eco.rst`):
`signoff run signoff/tpg_eco4.toml --record` gives SIGNOFF PASS with the
update in force, 30 checks passed, setup +0.033 ns at slow and hold
+0.050 ns at fast, equivalence proving the patch against the resynthesized
RTL, and DRC and LVS clean. `make check-eco4` passes every check but one:
622 standard cells changed, 1.00% of release 1.2's 62,130, one over the
level's own target of 1%, which stands in `signoff/pending` with its
figure. The link gap passes at both corners (least margin +0.070 ns at
slow). The ECO ran from the working tree on copies of run 24's release 1.1
and 1.2 databases, so release 1.3 has not yet been built by one `make
signoff` from a clean clone, and `make release` and `make handoff` did not
run on it.

Each mend has a test that fails on release 1.2: the bench's new cases
(`eco/bench_1_3.patch`), the proofs `tests/proofs/link0_reset_commit` and
`tests/proofs/buffer_read_age`, and the link-gap check, which fails at slow
on all four released levels. Those four figures stand in `signoff/pending`
as listed misses (up to +0.552 ns against 0.392 ns, on `tpg`), since their
layouts stay as released. In release 1.3 a link reset that falls a few
nanoseconds before a core edge can still reach the word loaded at that edge
through the write side's clear of the entries, which release 1.4 closes.

Release 1.2.1 (commit a199d80) changed no RTL, constraint or layout. It
answered the five survivors of the sign-off command's third mutant draw, two
with proofs that no output can differ and three with new bench cases, added
the bench's own slice ownership check at the pins of every SRAM, and took
release 1.2's power apart (`runs/power_release_1_2.rst`). Run 23 ran `make
signoff` and `make release` through make alone at commit 6c0132b, with
SIGNOFF PASS on all four levels. Run 24 rebuilt all four levels from an
empty build at commit a199d80 with `make final eco eco2 eco3` in 2 h 59 min
and took release 1.3 from there, but did not run the sign-off command on
the four released levels again.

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

| Target | Specification | Frozen block `tpg` | ECO `tpg_eco` | Release 1.1 `tpg_eco2` | Release 1.2 `tpg_eco3` | Release 1.3 `tpg_eco4` | Release 1.4 `tpg_eco5` | Measured by |
|---|---|---|---|---|---|---| --- |---|
| Core clock, setup | 7.5 ns at slow with OCV | +0.139 ns (func, slow) | +0.074 ns (func, slow) | +0.027 ns (func, slow) | +0.027 ns (func, slow) | +0.033 ns (func, slow) | +0.030 ns (func, slow) | signoff |
| Hold, both modes | met at every corner | +0.036 ns (shift, fast) | +0.036 ns (shift, fast) | +0.050 ns (func and shift, fast) | +0.050 ns (func and shift, fast) | +0.050 ns (func and shift, fast) | +0.051 ns (func and shift, fast) | signoff |
| Slew, capacitance | Liberty limits, every corner | 0 pins over | 0 pins over | 0 pins over | 0 pins over | 0 pins over | 0 pins over, fanout too | signoff |
| Clock-pin slew | 150 ps at typical | 118.8 ps | 119.7 ps | 138.5 ps | 141.8 ps | 139.4 ps | 140.4 ps | signoff |
| Link gap at the pointer synchronizers | within 0.5 ns less setup and hold (0.392 ns slow, 0.463 ns fast) | +0.552 ns at slow, a listed miss | +0.538 ns at slow, a listed miss | +0.518 ns at slow, a listed miss | +0.517 ns at slow, a listed miss | +0.287 ns at slow, +0.077 at fast | +0.329 ns at slow, +0.094 at fast | check-link-gap |
| Reset order at the core side | the pointer's clear after the pin's fall, beyond both windows and the skew (specification, section Release 1.4) | not measured | not measured | not measured | not measured | +1.370 ns at slow, +0.530 at fast | +0.831 ns at slow, +0.301 at fast | check-reset-order |
| Crossing to frame | at most 280 cycles, equal for all | 274 cycles, spread 0 | same RTL | 274 cycles, spread 0 | 274 cycles, spread 0 | 274 cycles, spread 0 | 274 cycles, spread 0 | signoff, bench |
| Frames | one per crossing of four cycles | 4.0 cycles per frame | same RTL | 4.0 cycles per frame | 4.0 cycles per frame | 4.0 cycles per frame | 4.0 cycles per frame | signoff, bench |
| Outline | 3:2, long side east-west | 2281.44 x 1521.16 um die (3.47 mm2) | unchanged | unchanged | unchanged | unchanged | unchanged | signoff |
| Utilization | 56% | 56.6% | 57.2% | 57.6% | 57.6% | 57.7% | 57.8% (planned 57.07%, a listed miss of the floorplan check) | signoff |
| Synthesized cells, buffers and ties aside | at most 1.5 x 62,000 (planned size) | 42,664 | same netlist | 42,425 | 43,511 | 43,822 | 42,556 | signoff |
| Placed cells | as measured, no limit | 61,298 | 61,327 | 62,130 (610 spares) | 62,130 (51 spares in use) | 62,612 | 62,806 | signoff |
| Hold buffers | under 8% of cell area | 3.79%, no delay cell | 3.73%, no delay cell | 3.70%, no delay cell | 3.70%, no delay cell | 3.69%, no delay cell | 3.67%, no delay cell | check-hold, check-eco to check-eco5 |
| Withdrawn cells after the update | none | 12,085 (before the update) | 0 | 0, in the synthesized netlist too | 0, in the synthesized netlist too | 0, in the synthesized netlist too | 0, in the synthesized netlist too | check-eco to check-eco5 |
| Instances changed | at most 6% beyond swaps (1.0), 1% beyond spares (1.1), none (1.2), 1% (1.3 and 1.4) | | 29 (0.05%) | 379 (0.62%) beyond the 610 spares | none: metal only, 51 spares joined | 622 (1.00%, own target 1%, a listed miss); sign-off: 521 added, 69 removed, 2 resized, 1 moved | 332 (0.53%, own target 1%); sign-off: 254 added, 69 removed, 0 resized, 0 moved | check-eco, check-eco2, signoff (frozen) |
| Nets rerouted | the patch and the clear flop's hookups (1.2) | | | | 143, each named (goal at most 143) | 1,368 (no goal) | 571 (no goal) | signoff, eco3_1_patch |
| Masks made again | metal and via only (1.2) | | | | Metal1 to Metal5, Via1 to Via4 | every layer (new cells) | every layer (new cells) | mask-layers |
| Equivalence with the synthesized netlist | proved | proved | proved | proved (patch) | proved (patch) | proved (patch) | proved (patch) | signoff |
| Static IR drop | 3% per rail | 0.24% | 0.24% | 0.25% | 0.25% | 0.25% | 0.25% | signoff |
| Power | | 129.7 mW on the workload, typical | 131.7 mW on the workload, typical | 132.8 mW on the workload, typical | 131.7 mW on the workload, typical | 132.0 mW on the workload, typical | 132.5 mW on the workload, typical | signoff |
| DRC, LVS | clean | clean (density not checked) | clean (density not checked) | clean (density not checked) | clean (density not checked) | clean (density not checked) | clean (density not checked) | signoff |
| Coverage | 90% of lines and branches | 100% and 99.6%; 100% and 100% with release 1.2.1's bench | same RTL | 100% and 99.6%; 100% and 100% with release 1.2.1's bench | 100% and 99.6%; 100% and 100% with release 1.2.1's bench | 100% and 100% (540 and 246) | 100% and 100% (546 and 246) | signoff |
| Mutants | the tool's bars | 30 of 30, 19 of 20 in control logic; draws 1 to 3 with release 1.2.1's bench: 30, 30 and 28 of 30, 20, 19 and 20 of 20 | same RTL | the same as `tpg` | the same as `tpg` | 30 of 30, 19 of 20 in control logic (the sign-off's own draw) | 30 of 30, 19 of 20 in control logic (the sign-off's own draw) | signoff |
| Hand-off views | read as a chip team reads them | pins, LEF against GDS and models pass; worst model difference 38.5 ps (slow inputs, bound 43.6 ps) | pins, LEF against GDS and models pass; worst 39.0 ps (bound 44.2 ps) | pins, LEF against GDS and models pass; worst 39.0 ps (bound 44.2 ps) | pins, LEF against GDS and models pass; worst 39.0 ps (bound 44.2 ps) | not written yet | pins, LEF against GDS and models pass, 170 of 170; worst 38.9 ps (bound 44.2 ps) | make handoff |

The figures of `tpg_eco5` are from build D of run 25, judged by a `--record`
run of the sign-off command and by `make check-eco5`, and the reset order
row of `tpg_eco4` is run 25's on run 24's database. The figures of `tpg_eco4` are from build F of run 24, judged by a
`--record` run of the sign-off command and by `make check-eco4`, and its
link gap row, like those of the other levels, by `make check-link-gap-LEVEL`
on run 24's databases. The figures of `tpg` and `tpg_eco` are from run 17 at commit 330b19e, and run 20 gave the same to the last digit; the hand-off row is run 20's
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

Closed in release 1.3: a link clock that holds an edge or jumps its phase
is caught within the crossing, no buffer entry is read within two cycles of
its write, a link 0 reset commits a packet whole or not at all in functional
mode, and the link gap is measured as the specification defines it on every
level, with release 1.3's own trees inside the allowance. The documents now
also say that a slip by whole crossings cannot be seen, and give the edges of
the readback of a cleared bit, the realignment wait, the packet counts, the
aligned bit's rise, a link reset of an aligned link and the crossing-16 flag.

Closed in release 1.4: no word that a link reset has changed reaches a core
flop that the reset leaves alone, on any link. The entries are kept through
the reset, the read register holds zeros when the core side's clear lands,
and the proof that shows it fails on release 1.3. The interface now also
gives the alignment wait after a link reset that rises just after the core
reset, the band of holds that may or may not be flagged, E at the first
flop of the link reset's core copy, and a Status clear during a link reset
(simulated by `reset_words`).

Open: the link gap of the four oldest released levels, which fails at slow
on each and is listed in `signoff/pending`. Release 1.4's planned
utilization, 57.07% against the floorplan check's 55 to 57%, also listed. In
test mode a link reset must fall away from the core edges, as the interface
states. The bench and the sign-off's gate simulation cannot show a clear
that lands late in the cycle, so the load stop and the held-back lock rest
on the link 0 reset proof and the review's own simulation. Release 1.4 was
built from the working tree on run 24's released databases: no clean run of
one commit through make alone has covered it or release 1.3, the released
levels were not signed off again, `make release` did not run on either
(release 1.4 passed the command's `--release` run on its own), and `make
handoff` did not run on release 1.3. DRC density, the inside of the SRAM macros and dynamic IR
drop were not checked on any level. The control mutant `packet_open` without
reset survives the sign-off's own draw on every level, and
`crossing_advance_ok` inverted survives the second draw on releases 1.0 to
1.2. The verification document shows why neither can change an output. The
power figure splits flop and SRAM power differently from the Liberty
writers' intent in two ways that nearly cancel (the power record says how).
The hand-off views were checked by the acceptance check but not read into a
chip flow. The frozen flow's detours (`runs/18_route_detours.rst`) stay in
release 1.0's layout, which the ECOs keep.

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
    make signoff        # all six levels to GDS, signoff run on each (two levels at a time), then every set of checks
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
    make eco4           # release 1.3: the link window check and the link reset at an edge on tpg_eco3, into build/tpg_eco4
    make check-eco4     # release 1.3's own checks, its link gap included
    make eco4-timing    # release 1.3's slack by mode, on its own extraction
    make image-eco4     # runs/layout_eco4.png, release 1.3 with the patch marked
    make eco5           # release 1.4: the entries kept through a link reset and the core copy's third stage, on tpg_eco4, into build/tpg_eco5
    make check-eco5     # release 1.4's own checks, its link gap and reset order included
    make eco5-timing    # release 1.4's slack by mode, on its own extraction
    make image-eco5     # runs/layout_eco5.png, release 1.4 with the patch marked
    make check-link-gap-LEVEL     # the link gap of one level's final database at slow and fast
    make check-reset-order-LEVEL  # the order of a link reset's two paths into the core side, at slow and fast

`build/` is where every result goes, and nothing in it is committed. A stage
reruns when the content of its inputs changes. `THREADS` (8 by default) sets
the thread count of every tool, and runs with the same count repeat exactly.

## Tests

CI runs `bash .ci/run`, which calls `signoff run signoff/tpg.toml --only
lock,design,bench,coverage,mutants`, the same on the patched sources of
release 1.4 (`signoff/tpg_eco5.toml`), `--only lock,design,bench` on those of
releases 1.1 to 1.3, the mask list's bad-input test, the broken copy of the
slice ownership check, the proofs of mutants 91, 8 and 11 with their bad
variants, the link 0 reset and buffer read age proofs with theirs (beside the
other steps, since the link 0 reset proof takes about 8 minutes), the
four-state reset run, the flow through placement with the floorplan check
and `signoff run --early`, the placement, macro and grid checks on the placed
database, and for the five ECO levels the lock and the early constraint check
under the update's extraction rules on the placed database. The project's own checks are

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
* `tests/proofs/link0_reset_commit/run.sh`: a proof on release 1.4 that a
  link 0 reset commits a packet whole or not at all and only from words
  written before the fall, with every load of a cleared flop free to take the
  old or the new value and a late-settling second level, at the pin's fall
  and at the clear of the buffer's core side; it ends in counterexamples on
  releases 1.3 and 1.2, and `bad.sh` shows test mode, entries cleared with
  the read register, entries given back their clear and the load stop tied
  low failing,
* `tests/proofs/buffer_read_age/run.sh`: a proof on releases 1.4 and 1.3
  that no buffer entry is passed on within two core edges of its write, with
  free link and core clocks; it fails on release 1.2, and `bad.sh` shows a
  link faster than the core failing,
* `scripts/check_reset_order.tcl` (`make check-reset-order-LEVEL`): the
  pointer's clear must reach each pointer synchronizer after a link reset's
  fall reaches the first stage of its core copy, by more than both flops'
  windows and the clock skew, at slow and fast through the clear arcs
  (`tests/reset_order/bad_input.sh` shows it failing on five bad inputs),
* `scripts/check_link_gap.tcl` (`make check-link-gap-LEVEL`): the pointer's
  data arrival at each first synchronizer stage against the core clock at
  that flop, at slow and fast with the level's own extraction, against
  0.5 ns less the flop's setup and hold (`tests/link_gap/bad_input.sh` shows
  it failing on six bad inputs),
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
