Hotelier-TPG release 1.4: buffer entries through a link reset
=============================================================

Release 1.4 closes the last path by which a link reset could change a word
on its way into core logic that the reset leaves alone. In release 1.3 the
write side's reset cleared the elastic buffer's entries as the pin fell,
while the read register could still load one of them at the next core edge.
Release 1.4 keeps the entries through the reset and stops the read register
one edge before the core side's clear. The change is one functional ECO on
the final database of release 1.3 (``tpg_eco4``), and the new level is
``tpg_eco5``. It takes release 1.2's locked limits, and the kit update
stays in force throughout. Releases 1.0 to 1.3 are untouched, and ``make``
still rebuilds and signs off all five of their levels.

The change
----------

The specification's section Release 1.4 gives the design, and the
interface gives the edges. In short:

=============================== =============================================================
Unit                            Change
=============================== =============================================================
``elastic_buffer``, write side  The entries have no reset. Each is written only while its bit
                                of the one-hot ``write_select`` is set, which the link reset
                                clears. ``write_armed`` loads the select one edge after the
                                release, and the pointer and tag wait for it.
``link_reset_sync``             A third stage. The second stage is ``load_stop``, and the
                                core side's clear is the AND of the second and third.
``elastic_buffer``, read side   ``load_stop`` makes the read register load zeros and holds
                                back a lock that is due at the clear's edge.
=============================== =============================================================

The RTL and bench changes are ``eco/rtl_1_4.patch`` and
``eco/bench_1_4.patch``, which make applies after release 1.3's patches to
copies under ``build/tpg_eco5/src``. ``eco/design_1_4.json`` names the
patched copies for the sign-off command, and ``signoff/tpg_eco5.toml`` is
the level's sign-off configuration.

Method
------

The ECO runs in three stages on ``build/tpg_eco4/final.odb`` and never
rebuilds it. Resynthesis takes the frozen settings with the update's
don't-use list. The route stage and the final stage are release 1.1's.

The patch (``eco5_1_patch``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco5/patch_registers.txt`` names the registers whose next state
changes: the write address, Gray pointer and tag, the new write select and
armed flag, the lock (named ``aligned`` after its port) and the new third
stage of each ``link_reset_sync``. ``flow/eco2/patch_cones.py`` copies their
D cones from the resynthesized netlist, as for release 1.3. Two flops have
new names in the resynthesized netlist and are mapped onto the flops that
exist: the Gray pointer's top bit, which synthesis merges with the address's
and release 1.3 named after the address, and the second stage, which is now
named after its ``load_stop`` output.

Four parts are wired by hand rather than copied.

* Write enables. ``flow/eco5/write_enables.py`` finds, for each link and
  entry, the net of release 1.3's netlist that decodes the entry from the
  write address and feeds all of the entry's flops. It checks the net's truth
  table over the eight addresses and that it reaches no other register but
  those whose cones the patch replaces, and that no net that the cones take
  from the database lies behind it. The stage then drives each such net from
  its select flop, through an inverter where the entries take it active low,
  and sweeps the decode. Copying the entries' cones instead would have
  copied 2,368 multiplexers.
* Entry reset. The entries' part of each link's write reset tree keeps its
  buffers and takes a tie cell at its root. The write side's 16 registers of
  each link move to a reset net of their own, driven from the reset
  synchronizer through two buffers. Taking the tree's 373 buffers out would
  have changed twice as many cells for no function.
* The core copy's clear. Release 1.3's inverter on the second stage becomes
  a NAND of the second and third stages.
* The load stop. A gate at the root of the load flag's tree, which the read
  register's AND gates of release 1.3 hang on, takes the second stage.

The new flops of each link join that link's scan chain where it passes
nearest, and the four third stages join the core chains, which are cut again
into eight of equal length as in release 1.1.

After the edits the stage splits every net of a new flop or cone cell that
is over the fanout limit of 8 behind buffers, since the repair rounds count
slew and capacitance but not fanout (each link's armed flag drove 21 gates
in one build). It also puts the new cones' loads on each synchronized pointer
flop behind a buffer of their own, so that the pointer's arrival at the first
synchronizer stage, which the link gap bounds, stays as release 1.3 had it.

Route and repair (``eco5_2_route``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing, antenna repair with every cell of release 1.3 locked, and
rounds of repair on extracted parasitics until a round finds nothing to do,
as for release 1.1. The final stage is the kit-update ECO's.

Results
-------

The figures are from build D of run 25 (``runs/25_release_1_4_eco.rst``),
judged by the sign-off command and by ``make check-eco5``. "Before" is
release 1.3 as built in run 24.

Cells by class
~~~~~~~~~~~~~~

``scripts/check_eco_changes.tcl`` compares the final database with release
1.3's:

===================================== ======= ===============================================
Class                                 Cells   What made them
===================================== ======= ===============================================
Unchanged                             62,543
Added                                 263     the patch's 248 cells (40 flops, 132 cone
                                              cells, 32 enable drivers, 8 write reset
                                              buffers, 4 ties, 4 clear gates, 4 load stops,
                                              12 pointer buffers, 12 fanout buffers), 9
                                              antenna diodes, 1 hold buffer and 5 buffers of
                                              the repair rounds
Removed                               69      the swept decode gates and old cones, release
                                              1.3's four clear inverters, a dead tree buffer
                                              and two scan path buffers
Resized                               0
Changed in all                        332     0.53% of 62,612, within the level's own
                                              target of 1%
===================================== ======= ===============================================

Link gap and reset order
~~~~~~~~~~~~~~~~~~~~~~~~

``make check-link-gap-tpg_eco5`` gives a late difference of +0.329 ns and an
early one of -0.275 ns at slow, and +0.094 and -0.175 ns at fast, so the
least margin is +0.063 ns at slow (release 1.3 +0.070 ns) and +0.288 ns at
fast. ``make check-reset-order-tpg_eco5`` gives a least margin of +0.831 ns
at slow and +0.301 ns at fast, at link 1.

Sign-off
~~~~~~~~

``signoff run signoff/tpg_eco5.toml --record`` on build D gave SIGNOFF PASS
with the update in force, 30 checks passed: setup +0.030 ns at slow, hold
+0.051 ns at fast in both modes, no slew, capacitance or fanout miss, a
clock-pin slew of 140.4 ps at typical, equivalence of the layout with the
resynthesized RTL and the RTL proof, the crossings with the entries as a
qualified crossing that has no reset, gate-level simulation of all 24 runs,
30 of 30 mutants and 19 of 20 in control logic, 100% of lines and branches,
static IR drop 0.25% and DRC and LVS clean. The frozen check counts 254
cells added, 69 removed, none resized or moved, and 571 nets rerouted, and
the level's goals bound each cell class at 626. The power on the workload is
132.5 mW at typical, against release 1.3's 132.0 mW.

What was not checked
--------------------

The sign-off's record check compared nothing in the ``--record`` run, which
wrote the level's first rows, and a ``--release`` run on the same build then
passed with all 18 figures within 2% of them. DRC density, the inside of the SRAM macros and dynamic
IR drop were not checked, as on every level. No clean clone of one commit
has built release 1.4 through ``make signoff``. ``make handoff-tpg_eco5``
wrote its views, and the acceptance check passed 170 of 170 items (worst
model difference 38.9 ps against 44.2 ps), but they were not read into a
chip flow. Neither the bench nor the sign-off's gate simulation can
show a clear that lands late in the cycle, so the load stop and the
held-back lock rest on the link 0 reset proof (bad input ``no_load_stop``)
and on the review's own simulation. The floorplan check's planned
utilization is 57.07%, over its 57% (listed in ``signoff/pending``).
