Hotelier-TPG verification
=========================

The block is verified by one self-checking testbench, ``tb/tpg_tb.sv``, that
drives ``tpg_top`` through its ports only and compares every output bit in
every cycle with a reference model. Both were written from "Hotelier-TPG
interface" and the plan, without reading the RTL. The sign-off command runs
the bench on the RTL, on the synthesized and final netlists, for coverage
and under mutants.

Reference model
---------------

``model/tpg_model_pkg.sv`` holds the model as a SystemVerilog package:
calibration, tower sums, zero suppression and token format, header and frame
assembly for any ``HIT_SLOTS`` from 8 to 12, the packet decoder and register
file with readback, status and packet counts, the stamp rule with
``counter_reset`` held between strobes, and the edge at which each state is
sampled. Frame prediction sits in a class method, since Verilator inlines
package functions at every call and the bench calls it inside nested loops.

The bench generates link words at each link's own clock phase, strobes every
four core cycles and predicts each frame from the model. Where the interface
allows two outcomes, for a link near a reset, a stopped clock, a slip or a
window edge, the bench accepts for each link and word either the model's
calibrated samples or zeros, with zeros lasting until the link aligns again,
and checks the firm parts: no wrong data, the error bit, and realignment at
the crossing that the interface gives. Each candidate mask is scored against
the observed towers first, and the frame must then match one candidate
exactly. ``frame_valid``, ``frame_start`` and ``frame_data`` are checked in
every cycle, valid or not.

The bench's ``SLOTS`` must equal the default ``HIT_SLOTS`` of ``tpg_top`` by
hand, because a bench cannot read the design's parameters.

Runs
----

Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog. All
ten take about 1.9 s of simulation on the RTL (the sign-off bench check's
``rtl_simulation_s`` of 1.918), and that check takes 23 s with its build.

====================== ==================================================================
Run                    What it checks
====================== ==================================================================
``workload``           Random traffic, configuration and ``counter_reset`` over about 400
                       frames, crossings with 0, S, S+1 and 64 hits and saturated towers;
                       prints the throughput and latency figures and gives the activity
                       for power
``configuration``      Every table row and register written and read back through the
                       header byte, a rejected packet to each row, word j against word
                       j+1, a readback written on the frame's sampling edge, bad check,
                       bad opcode, addresses of 1024 and above, a start in the middle,
                       stray nibbles, link 0 lost mid-packet, read-only and unused
                       addresses, the rejected count saturating, strobe errors, and
                       every pedestal and threshold row written on its channel's
                       word j
``core_reset``         Power-up with every reset at its minimum, then four core resets
                       alone at their minimum in mid-traffic, one released in each cycle
                       of a crossing, each with a packet open and ``counter_reset`` in
                       the first cycle after release; then four more, one in each cycle,
                       with the first strobe 41 to 44 edges late, ``frame_valid`` rising
                       at S\ :sub:`0` + 274 exactly
``link_reset``         Power-up at the minimum, sixteen link resets of 4 to 8 core edges,
                       each link released in each cycle with every link early in its
                       window, then 64 resets at the minimum, each link released in each
                       cycle, before and after its own edge, early and late in its
                       window, and a second reset just before realignment; error bits,
                       a link 0 packet in the first word after release
``resets_together``    Power-up at the minimum, then all resets together at their minimum
                       lengths, asserted in each of the four cycles of a crossing, from
                       a running configured state. Then one epoch with ``test_mode`` at
                       1 and one back in functional mode, with link clocks restarted
                       around the alignment window
``window_edges``       d = -3.75 and +3.75 ns align and run a full slice with no error,
                       d = +9.4 and -9.4 ns never align and show their error bits
``grace``              A dead link clock and a link whose aligned bit stays low, at
                       power-up and after a core reset, flagged from crossing 16
``faults``             Link clocks stopped mid-crossing and restarted, a one-word skip and
                       repeat at a crossing boundary, link 0 stopped with a packet open,
                       recovery through link reset
``counter_reset``      Pulses on the strobe edge, between strobes, two between strobes,
                       at a slice's first and last crossings and mid-slice, and random
``link_checks``        First, link 2's clock holds two edges across the boundary of two
                       pointer windows and catches up at once, which every check passes.
                       Then each link in turn, early in its window, sends its last eight
                       words again between two core edges after each of the four words
                       of a crossing, and has its clock held for three periods and
                       caught up later. Every such fault sets the error bit and zeroes
                       the link until it realigns after the wait. Traffic is only full
                       and saturated crossings, so that every zeroed word shows in its
                       tower
====================== ==================================================================

The workload run measures 4.0 cycles per frame and a latency of 274 cycles
with no spread, which the specification's goals take. Beyond the seed that
sign-off uses, seeds 1 to 40 and 100 to 114 of the first nine runs were run
once and passed, and seeds 1 to 60 of ``link_checks``.

The runs pass from random start states too. All ten were run on the RTL at
bench seed 1 with Verilator's random initial values
(``+verilator+rand+reset+2`` with ``+verilator+seed+1`` to
``+verilator+seed+10``), with all ones (``+verilator+rand+reset+1``) and
from the default start of all zeros, and every run passed.

Each run but the three reset runs begins with a short reset pulse before
the power-up reset that it counts from. The reset runs instead count their
power-up at the minimum on the start state itself, as section Reset runs
explains. The pulse holds every reset for three core edges and then
releases them for two edges of every running clock, so that each reset
synchronizer's output is high when the power-up reset is asserted. Without
it, a synchronizer that starts low gives its reset net no falling edge.
Verilator clears a register with an asynchronous reset only on that edge or
on a clock edge, so a register whose clock gate stays closed through the
reset keeps its start value, while the silicon clears it on the reset level.
The calibration rows are such registers. Before the pulse, every run but
``resets_together`` failed at the first frame with aligned data from the
four random starts in which ``u_core_reset`` began low, because the
pedestals and thresholds still held their start values. For example, in the
workload run from ``+verilator+seed+3``, frame 2 showed 9 hits where the
model expected 64, and pedestal row 0 of link 0 still read 0x124 after the
reset had ended. The ``resets_together`` run passed, since it resets the
core again before its first frame. The gate-level runs passed because the
netlist models that sign-off builds give every flip-flop a start event.

================================ ============== ==============
Start                            Before pulse   With pulse
================================ ============== ==============
Default, all zeros               10 of 10       10 of 10
All ones                         10 of 10       10 of 10
Random, Verilator seeds 1 to 10  64 of 100      100 of 100
================================ ============== ==============

A copy of the RTL with the reset taken out of the pedestal rows passes the
workload run from the default start and fails it from random starts, so
these starts now check the reset of the gated rows, which zeros cannot.
In the ``grace`` run the clock of link 2 never runs, so its link-side
registers can keep their start values in simulation. That link never
aligns, and none of its words reaches a frame.

Reset runs
----------

"Hotelier-TPG interface", section Resets, gives the minimum low time of each
reset. ``core_rst_n`` must see three edges of ``core_clk``, and
``linkN_rst_n`` three edges of ``linkN_clk`` and three of ``core_clk``. Both
are asserted asynchronously and released through two-stage synchronizers.
Three runs of the bench apply resets: ``core_reset``, ``link_reset`` and
``resets_together``. Every reset that these runs apply at its minimum holds
the pin low over exactly that many edges of each clock. The bench counts the
edges itself and stops with a schedule error when a pulse has one edge more
or one less. A copy of the bench with one link release moved a link period
later stopped at its first case with ``bench schedule: link 1 reset over 4
link and 4 core edges``.

Power-up
~~~~~~~~

The other runs begin with the short pulse described above and then count
from a second reset. The three reset runs do not. Their first reset falls
0.5 ns into the run, on the start state itself, and holds every reset at its
minimum together. The outputs are judged from that fall on.

A register with an asynchronous reset is cleared in Verilator only on an edge
of its reset net, and a synchronizer whose second stage starts low gives its
net no edge. The bench therefore holds ``test_mode`` high across the fall, so
that each reset net follows its pin, and sets it low again at 1 ns, long
before the first clock edge. Without this, ``core_reset`` and ``link_reset`` failed
from Verilator's random starts 2, 8 and 10 of 1 to 10 at frame 1, where the
calibration rows still held their start values. ``resets_together`` passed,
since it resets the core again before its first frame. The same power-up now
takes the ``test_mode`` branch of ``reset_sync``, which was the one branch
left out of coverage.

Where a release falls
~~~~~~~~~~~~~~~~~~~~~

A release "in cycle k" of a crossing comes after edge S + k and before
S + k + 1, where S is an edge at which the strobe of the running epoch is
high. A link reset at its minimum is released 0.1 ns before or 0.1 ns after
the link's own rising edge in that cycle, moved further away if another
clock has an edge within 50 ps. Before the link edge, the link side's
synchronizer takes the release at that edge. After it, the link side takes it
one link period later. The core side takes it at the next core edge either
way. A core reset at its minimum is released next to the edge of a randomly
chosen link in the same way, and falls either 0.1 ns after a core edge, so
that a falling edge is judged before the first edge in reset, or 0.1 ns
before the first edge in reset.

The expected outcome of each case is the interface's. A core reset gives
S\ :sub:`0` at the first strobe at or after the third edge following the
release. A link aligns again at the first crossing at least 8 core cycles
after its reset rises. With the strobe every fourth edge, the four release
cycles give the following.

============= =================================== ================== ===============
Release in    S\ :sub:`0` after a core reset      Link realigns at   Wait (cycles)
cycle k
============= =================================== ================== ===============
0             S + 4, the fourth edge after it     S + 12             11 to 12
1             S + 4, the third edge after it      S + 12             10 to 11
2             S + 8, the sixth edge after it      S + 12             9 to 10
3             S + 8, the fifth edge after it      S + 12             8 to 9
============= =================================== ================== ===============

In cycle 2 a strobe comes at the second edge after the release, while the
synchronizer still holds the core in reset, and must be ignored. In cycle 1
the strobe comes on the first edge at which the core acts. In cycle 3 the link
waits only just over 8 cycles.

What each run applies
~~~~~~~~~~~~~~~~~~~~~

==================== ================================================================
Run                  Resets
==================== ================================================================
``core_reset``       Power-up at the minimum. Four core resets alone at the minimum
                     in mid-traffic, one released in each cycle of a crossing, each
                     with a packet open and ``counter_reset`` in the first cycle
                     after release. Four more, one in each cycle, with the strobe
                     held low until 41 to 44 edges after the release, each on the
                     other side of its link edge and with the other fall. 103
                     frames over 3,120 cycles
``link_reset``       Power-up at the minimum. The sixteen earlier resets of 4 to 8
                     core edges, every link early in its window (d < 0). Then 64
                     resets alone at the minimum: each link, released in each of
                     the four cycles, before and after its own edge, early and then
                     late in its window (d > 0). A link moves from early to late
                     during a longer reset of its own, as a deserializer locking
                     again at another phase would. Then, for each link, a second reset at the
                     minimum that falls in the last four cycles before the strobe at
                     which the first would realign it. A link 0 packet starts on the
                     first word after every link 0 release. 718 frames over 3,157
                     cycles
``resets_together``  Power-up at the minimum, then all five resets together at their
                     minimum, asserted in each of the four cycles of a crossing, each
                     reset released on its own after its third edges. 24 frames over
                     1,320 cycles
==================== ================================================================

The links take turns in ``link_reset``, so that each has realigned well
before its next reset, and no two reset pulses overlap. The sticky error bit
of a link is set by its first reset while aligned, and only a core reset
clears it in releases 1.0 and 1.1, so the later resets of that link check
its data and realignment but not its error bit.

Resets near an alignment
~~~~~~~~~~~~~~~~~~~~~~~~

The bench refuses a link reset that falls from 4 cycles before to 12 cycles
after the strobe S\ :sub:`N` at which the link is expected to align, since
its model cannot place such a fall. Part of that window is defined. A reset
that falls in the four cycles before S\ :sub:`N` leaves the link in reset at
S\ :sub:`N`, or released less than 8 cycles before it, so the link cannot
align at crossing N ("Hotelier-TPG interface", section Alignment and link
checks). Section Where requests meet then gives "Link reset during
alignment" as the outcome: alignment starts over after the wait, and no
error bit is set. ``link_reset`` now covers this once for each link, as
above.

After S\ :sub:`N` the interface says that the link aligns at crossing N, and
that a reset falling while the link is aligned sets its error bit. It gives
no edge from which the link counts as aligned, and none at which its aligned
bit rises. A throwaway copy of the bench that read the buffer's state showed
that the RTL locks at S\ :sub:`N` + 6 and counts the link as aligned for the
error bit from S\ :sub:`N` + 7. Resets falling at S\ :sub:`N` + 1.5, + 5.5
and + 6.5 left the error bit clear, one at + 7.5 set it, and at + 6.5 the
aligned bit already read 1. Until the interface states those edges, a fall
between S\ :sub:`N` and S\ :sub:`N` + 7 has no defined outcome for the error
bit, and the bench goes on refusing the window.

Random starts in sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's bench check runs every run from zeros. We did not add
``+verilator+rand+reset+2 +verilator+seed+N`` to the reset runs in
``design.json``. The sign-off command puts its own arguments before a run's
plusargs in the mutant check (``+verilator+rand+reset+1`` for its all-ones
start) and after them in the gate-level check, and Verilator keeps the last
of a repeated option. Gate-level runs would be unchanged, but the mutant check
would run the three reset runs from random start N where it means to run them
from all ones (and from zeros if that fails), while its records still show
the all-ones start. The bench
check itself would run them from start N, as intended. A small Verilator
program built with the bench's ``--x-initial unique`` printed ``ffffffff`` for
``+verilator+rand+reset+1`` alone and ``39c2b0c9`` for the mutant check's
argument order with start 5, the same as start 5 alone.

Random starts are therefore covered by the gate-level check, which runs every
run on both netlists from three random starts and all ones, and which the
counted first reset now meets, and by the RTL runs listed below.

Results
~~~~~~~

================================================ ======================= =======================
Run                                              Before                  After
================================================ ======================= =======================
``tpg``, design and bench                        10 of 10 runs pass      10 of 10 runs pass
``tpg_eco2``, design and bench                   12 of 12 runs pass      12 of 12 runs pass
``tpg_eco3``, design and bench                   12 of 12 runs pass      12 of 12 runs pass
``tpg_eco3``, gatesim (synthesized and final)    not run                 24 of 24 pass, 118 s
``tpg``, mutants, default draw                   30 of 30, 19 of 20      30 of 30, 19 of 20
                                                 (run 22)
``tpg``, mutants, ``--seed 2``                   30 of 30, 19 of 20      30 of 30, 19 of 20
                                                 (above)
``tpg``, coverage                                234 of 235 branches     235 of 235 branches,
                                                 (run 22)                515 of 515 lines
Core cycles of all runs, ``tpg``                 26,732                  28,256
Core cycles of all runs, ``tpg_eco2``            30,582                  32,102
Core cycles of all runs, ``tpg_eco3``            33,850                  35,370
``rtl_simulation_s``, ``tpg``                    2.41 s                  1.41 s
``rtl_simulation_s``, ``tpg_eco2``               1.80 s                  1.92 s
``rtl_simulation_s``, ``tpg_eco3``               2.40 s                  1.78 s
================================================ ======================= =======================

The bench figures come from ``signoff run signoff/NAME.toml --only
design,bench -j 4`` on each level, before the change into
``build/signoff/before_*`` and after it into ``build/signoff/db1`` to
``db3``, and the gate-level figure from ``--only gatesim`` on ``tpg_eco3``.
The simulation time moves by about half a second between two runs of the
same sources on the shared machine, so the cycle counts are the firmer
measure: ``core_reset`` grew from 2,768 to 3,120 cycles, ``link_reset`` from
2,001 to 3,157 and ``resets_together`` from 1,304 to 1,320, all within the
watchdog of 4,000. The mutant draws left the same survivors as before,
``packet_open`` without reset in the default draw and mutant 91 in the second,
and ``core_reset`` still catches mutant 95 of the second draw.

The three reset runs also passed at bench seeds 1 to 20 on the sources of all
three levels, each from zeros, all ones and the random start of the same
number as the seed (540 of 540), and at seeds 21 to 120 on ``tpg`` from zeros
and from random starts (600 of 600). They took at most 3,162, 3,209 and 1,322
cycles.

To see that the runs reach what they should, we took one reset out of a
throwaway copy of the RTL at a time, so that the register loads its next
value at every edge, in reset too, and ran the three runs at seeds 1 to 20
with the bench before and after the change.

========================================== ================ ================ ==================
Reset taken out                            ``core_reset``   ``link_reset``   ``resets_together``
========================================== ================ ================ ==================
``u_core_reset`` first stage               20, 20           10, 20           6, 20
``u_core_reset`` second stage              20, 20           0, 0             18, 18
``u_link_core_reset_2`` first stage        0, 0             18, 20           0, 0
Link 2's alignment wait counter            20, 20           20, 20           20, 20
========================================== ================ ================ ==================

Each entry gives the seeds that failed before and after the change. Without
the first stage's reset, a synchronizer releases its domain one edge early.
For the core, the power-up at the minimum then takes S\ :sub:`0` four edges
early, and the slice ownership monitors stop every run at cycle 13. For link
2's core side, a release in cycle 0 realigns the link one crossing early. The
64 link resets at the minimum alone caught it at all of seeds 1 to 20, in a
copy of the bench without the sixteen longer resets. Without the core
synchronizer's second stage reset, the core runs on until the first edge in
reset, and a fall early in a cycle leaves ``frame_valid`` high at the falling
edge.

Seven more copies passed every run before and after: link 2's core-side
second stage, its link-side first or second stage, its write address, its
buffer entries, its pointer history and its pointer synchronizer. Every flop
that holds state is cleared as soon as the pin falls, so a register left
without reset is cleared through the logic around it, or its stale value is
overwritten before the link that realigns reads it. The pointer synchronizer
without reset is the case that the minimum length is built for ("Hotelier-TPG
specification", section Resets), and a reset at the minimum clears it.

Slice ownership
---------------

The write and read intervals of every macro are asserted in ``slice_control``
and ``slice_port`` in interval form, as the specification gives them, so every
run of the bench on the RTL checks them. They were also seen to fire on a
slice-level test with an end pulse moved by one cycle and with a read of
bank 1 in the first window. Two things limit those assertions.
The intervals they read come from registers that follow the same next-state
enables that drive the pins, and the sign-off command simulates its mutants
on a netlist that Yosys writes without assertions. A wrong enable can
therefore pass on every netlist.

The bench checks the pins itself as well. At each ``core_clk`` edge it builds
W and R of both banks from its own S\ :sub:`0`, as "Hotelier-TPG
specification", section Slice ownership, defines them. W of the written bank
is true in the cycles after S\ :sub:`64w` + 9 to S\ :sub:`64w` + 264, R of
the same bank after S\ :sub:`64w` + 265 to S\ :sub:`64w` + 520, and bank 1 is
idle in the first window. From the release of a core reset up to the first
W.beg both are false, so no pin may be enabled there. A monitor at each
macro reads W and R through the package ``slice_ownership_pkg`` and checks
``A_WEN`` against W, ``A_REN`` against R and ``A_MEN`` against either, in the
middle of every cycle while ``core_rst_n`` is high. Nothing is judged before
the first core reset. A pin outside its interval, or X there, ends the run
in ``BENCH FAIL``, and the bench also fails when one of the eight monitors is
missing or saw a different number of cycles than the bench checked.

The monitor sits in the macro's simulation model, ``tb/slice_sram_model.sv``,
which every sign-off configuration names under ``[[macro]]``. The model is
the kit's functional SRAM model behind the macro's ports, so the RTL, the
synthesized and final netlists and the mutated netlist all carry it. We tried
a ``bind`` to ``RM_IHPSG13_1P_256x64_c2_bm_bist`` from the bench first.
Verilator accepted it and all ten runs passed, but the sign-off command
refused it in its design check:

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design:
   tb/bind_try.sv:48 bind RM_IHPSG13_1P_256x64_c2_bm_bist

Each monitor finds its link and bank in its instance name. The RTL gives
``dut.u_slice_port_L.u_bank_b.u_sram`` and both netlists keep the flat name
``\u_slice_port_L.u_bank_b.u_sram``. A name without them fails the run.

Mutant 107 of the sign-off's third draw (``--seed 3`` on release 1.2) shows
why the pin check is needed. It inverts bit 1 of the constant in
``next_active ? next_write_select : 2'b00``, so bank 1's ``A_WEN`` and
``A_MEN`` are high from the release of the core reset until the first window
opens. Bank 1's address 0 takes a word that window 1 overwrites before it is
read, so no frame differs. The monitors of all four links now stop the
``window_edges,grace`` run at cycle 19, the first cycle after the reset
synchronizer releases:

.. code-block:: text

   ERROR 166.25 ns, cycle 19: slice ownership, link 0 bank 1: A_WEN 1 outside W
   ERROR 166.25 ns, cycle 19: slice ownership, link 0 bank 1: A_MEN 1 outside W and R
   BENCH FAIL slice ownership, 8 pin errors, stopping

================================================ ==================== ====================
Run                                              Before               After
================================================ ==================== ====================
``tpg``, design and bench                        10 of 10 runs pass   10 of 10 runs pass
``tpg_eco2``, design and bench                   12 of 12 runs pass   12 of 12 runs pass
``tpg_eco3``, design and bench                   12 of 12 runs pass   12 of 12 runs pass
``tpg_eco3``, gatesim (synthesized and final)    not run              24 of 24 pass
``tpg_eco3``, mutants, ``--seed 3``, all         27 of 30             27 of 30
``tpg_eco3``, mutants, ``--seed 3``, control     18 of 20, 107 lives  19 of 20, 107 caught
RTL simulation, all runs of one level            1.3 to 2.0 s         1.4 to 2.9 s
================================================ ==================== ====================

The gatesim runs each start from three random states and from all ones, and
every one of them printed the monitor's summary for eight macros. The
simulation times vary by about half a second between two runs of the same
sources on a shared machine, so the check's own cost is within that spread.

``tests/ownership/broken_check.sh`` keeps the check honest. It copies the
bench into ``build/ownership_broken`` with W.beg one cycle late, at
S\ :sub:`0` + 10, builds it on the RTL with Verilator and runs ``grace``. It
passes only when that run ends in ``BENCH FAIL`` on a pin outside its
interval, which it does at cycle 25, the first write cycle of bank 0 on all
four links. With the copy left intact the same script fails on ``BENCH
PASS``, and it fails when Verilator or the kit's models are missing.

What is not checked: the pins are sampled once per cycle, in mid-cycle, and
only in the direction the specification gives (an enable implies its
interval). A pin that stays low inside its interval, and the address pins,
are left to the frame checks.

Mutants and coverage
--------------------

The sign-off command draws 30 mutants over all modules and 20 more in control
logic. In the sign-off run of the bench, coverage and mutant checks with
``link_checks`` added, the benches caught all 30 and 19 of the 20, and one
more control mutant was proved equivalent. The same run covered 100% of lines
and 99.6% of branches.

Two former survivors sat in the word checks of link 3's elastic buffer. Each
check hid the other, because every stop and slip that the bench then made
failed both. The ``link_checks`` run now makes one fault for each that only
that check can see.

=========================================== ====================================================
Mutant                                      How ``link_checks`` catches it
=========================================== ====================================================
Word 0 tag check stuck true (link 3)        Eight repeated words rewrite every buffer entry
                                            with the word it already held, so data and write
                                            pointer look as before, but the write side has
                                            counted two more markers
Pointer advance check stuck true (link 3)   Three held edges and a later catch-up keep every
                                            word in order and written before it is read, but
                                            one four-cycle window sees an advance of two or
                                            fewer words
=========================================== ====================================================

The repeat shows only in the tag check on word 0 when it falls between word 3
and word 0 as the buffer reads them, so the run repeats after each of the four
words of a crossing and one of the four lands there whatever the read timing.
The other three fail the tag check on words 1 to 3. Three held edges span at
most two windows, so the middle one shares a window with another, and the
catch-up comes four and a half periods after the middle one, outside that
window. Both cases were seen to fail on their mutant, in the mutated netlist
of the sign-off run and in a copy of the RTL mutated by hand, while the other
nine runs pass on both mutants.

One control mutant survives, ``packet_open`` without reset in the
configuration decoder, and no input sequence within the interface can show
it. Link 0's registered aligned flag and its configuration valid bit are held
at zero by the core reset, so at every ``core_clk`` edge while that reset is
low the decoder's loss-of-link-0 path loads ``packet_open`` with zero. The
interface asks for at least three ``core_clk`` edges of core reset, and in
functional mode the reset synchronizer adds two more after release, so the
flag is zero when the reset ends, as in the design. Only a core reset pulse
with no ``core_clk`` edge in it, given while ``test_mode`` is high so that the
synchronizer is bypassed, leaves the flag set, and the next edge then counts
one rejected packet. We tried that pulse once in a throwaway variant of the
core reset run and saw the packet count read 1 on the mutant and 0 on the
design. The pulse is below the minimum length, so the bench does not use it.
The sign-off's proof cuts instances out, so it takes those two inputs as free
and cannot settle this mutant.

An earlier survivor, bit 0 of link 3's synchronized write position stuck at
one, only shows when word 0 is the older alignment candidate and the pointer
is even, so the link reset run now keeps every link early in its window.

Own checks
----------

``tests/fourstate/run.sh`` runs the synthesized netlist in Icarus from an
unknown start and checks that no output is X after any reset.
``tests/scan/run.sh`` flushes every scan chain of a placed or routed database
in shift mode. Each is described, with its seen failure, in runs/.

Release 1.1: stamp preset
-------------------------

Release 1.1 adds the stamp preset register, and its model and bench are
patches on the frozen ones, ``eco/model.patch`` and ``eco/bench.patch``,
which make applies with the RTL patch to copies under
``build/tpg_eco2/src``. The frozen model and bench stay as they are, so
release 1.0 is still checked by the ten runs above. The cases were written
from "Hotelier-TPG interface", sections Crossing stamp and counter_reset,
Registers and Where requests meet, without reading the RTL patch.

The model gains register 0x146 (bits 11:0, read back as ``{4'b0, P}``) and
restarts the stamp counter at P instead of zero. A restarted crossing takes P
as held after S\ :sub:`N` + 272, which in the model's word order is the state
after word 4N + 265. The bench therefore checks each frame two words later
than before, once that state is known, and samples the readback byte at its
own edge, S\ :sub:`N` + 270, as before. A preset case can also state the
stamps that it expects by its own reasoning. The bench fails when the model
disagrees with such a stamp, and when a frame that carries one is never
checked, so a case that does not run cannot pass.

Runs
~~~~

The bench now has twelve runs, the most that sign-off accepts. Two are new
and two of the old ones now use presets. The other eight are unchanged,
except that the configuration run's write to an unused address now goes to
0x147, since 0x146 is a register.

=================== ======================================================================
Run                 What it drives and checks
=================== ======================================================================
``workload``        As before, and about one write in five is a random preset
                    (0, 0xFFF, 0xFFFE with bits 15:12 to be ignored, or any value)
``counter_reset``   As before, with random presets in the configuration and eight more
                    preset writes spread over the run while the restarts travel
``stamp_preset``    Crossing 0 takes P = 5 written at crossing 60, with bits 15:12 set.
                    Restarts at crossings 100 and 130 with P = 5 and a write of 9 at
                    crossing 120 both get 9. Restarts at 200 and 230 with a write before
                    both loads and one between them get the first and the second value.
                    Adjacent restarts at 300 and 301, with the second write taking effect
                    at S\ :sub:`301` + 272, get the old and the new value. P = 4095 gives
                    4095, 0, 1. Eight restarted crossings have a write taking effect at
                    S\ :sub:`N` + 271, 272, 273 and 274, twice each, with the pulse on the
                    strobe edge or one to three edges before it. The readback select
                    points at 0x146, low byte and high byte in turn, all through the run
``preset_reset``    Three epochs. A preset written before crossing 0's load reaches it,
                    and a restart is left in the delay line at each core reset. After the
                    first reset P reads zero, and a write at S\ :sub:`0` + 272 reaches
                    crossing 0. The second reset comes with a preset packet open, the rest
                    of the packet follows without a start bit, and a write at
                    S\ :sub:`0` + 273 does not reach crossing 0, which gets stamp 0. Each
                    epoch runs 70 frames, so a restart left in the line would show
=================== ======================================================================

Results
~~~~~~~

``signoff run signoff/tpg_eco2.toml --only bench`` on the patched RTL passed
all twelve runs (19 of 19 items). It measured 4.0 cycles per frame and a
latency of 274 cycles with no spread, in 1.28 s of simulation on the RTL
(the check's ``rtl_simulation_s``), and took 22 s with its build.
The 29 preset case stamps of ``stamp_preset`` and the 8 of ``preset_reset``
were all checked. Seeds 1 to 40 of the four runs with presets and seeds 1 to
10 of the other eight also passed, and all twelve passed from all ones and
from Verilator's random starts 1 to 3.

We also built the patched model and bench with the frozen RTL, using the
Verilator command and flags of the sign-off bench check. The four runs that
write a nonzero preset failed and the other eight passed. With the stop at
12 errors lifted, the frozen RTL differed as follows:

=================== ============== ==================================================
Run                 Release 1.0    Frames that differ
=================== ============== ==================================================
``workload``        Fails          403 of 403, stamp (restarts at 0)
``counter_reset``   Fails          102 of 135, stamp
``stamp_preset``    Fails          465 of 465, stamp, and 372 in the readback byte;
                                   none of the 29 case stamps matched
``preset_reset``    Fails          193 of 194, stamp in 184 and readback byte in 69;
                                   1 of 8 case stamps matched (crossing 0 after the
                                   last reset, stamp 0)
Other eight         Pass
=================== ============== ==================================================

To see that the edge cases tell the load edge apart, we moved the model's
preset edge by one in a throwaway copy and ran it against the patched RTL.
At S\ :sub:`N` + 271 the model failed on exactly the writes at +272
(crossings 301, 426 and 450, and crossing 0 of the second epoch), and at
S\ :sub:`N` + 273 on exactly the writes at +273 (crossings 432 and 456, and
crossing 0 of the third epoch). Each failure showed both in the frame and in
the case's own stamp.

``signoff run signoff/tpg_eco2.toml --only mutants`` caught 30 of 30 mutants
over all modules and 19 of 20 in control logic, with one more proved
equivalent. The survivor is again ``packet_open`` without reset in the
configuration decoder, discussed above. That draw placed no mutant in the
preset logic. A second draw (``--seed 2``) placed one, the preset register's
load condition stuck at 1, which the bench catches. The second draw first
caught 29 of 30, with one set aside as a RAM's idle pins, and 18 of 20
with one proved equivalent. Its three survivors are in release 1.0's logic,
and release 1.0 leaves the same three in its own second draw. Two are now
caught by new cases in the bench, and the third can change no output, as the
next section shows.
``signoff run signoff/tpg_eco2.toml --only coverage`` reached 100% of lines
(519 of 519) and 99.58% of branches (237 of 238). The branch left out is the
``test_mode`` bypass of ``reset_sync``, which functional runs never take.

Second mutant draw
~~~~~~~~~~~~~~~~~~

We reproduced the second draw with ``signoff run signoff/tpg_eco2.toml --only
mutants --seed 2 -j 3 --out build/signoff/mutants-seed2``, and on release 1.0
with the same command on ``signoff/tpg.toml`` (``--out
build/signoff/mutants-seed2-tpg``). Release 1.0 draws the same mutants except
the one in the preset register, which it does not have, and leaves the same
three alive. No run could be added, since release 1.1 already has the twelve
that sign-off accepts, so the new cases sit in two existing runs and apply to
both releases. After them, the same two commands gave the following on each
level. The numbers are those of ``mutants/mutants.csv``.

====== ============================================== ========== ===========================
Number Mutant                                         Before     After
====== ============================================== ========== ===========================
11     Clock inverted at the gate of pedestal row 28  Survived   Caught by ``configuration``
       of link 3 (address 0x0DC)
95     ``running`` stuck at 1 in the alignment        Survived   Caught by ``core_reset``
       decision of link 0's elastic buffer
91     ``crossing_advance_ok`` inverted in link 0's   Survived   Survives, no output differs
       elastic buffer
\      All modules                                    29 of 30   30 of 30
\      Control logic                                  18 of 20   19 of 20
====== ============================================== ========== ===========================

With its clock inverted, the row loads on the falling edge in the middle of
the write's cycle, half a cycle before the edge S\ :sub:`N` + 7 + j at which
the write takes effect. Only the sample of word j of that crossing can show
it, since that sample must still use the old value, and the four random cases
of word j against word j+1 never picked this row. The configuration run now
writes each of the 320 pedestal and threshold rows once, in packets sent back
to back, so that their check nibbles ride words 0 to 3 in turn and each row
is written on the word of its channel. The crossing of each write carries a
single nonzero sample, of that channel at the row's gain. For a pedestal row
the sample has full-scale energy, so its token shows which pedestal was used.
For a threshold row its calibrated energy is one below the higher of the old
and new thresholds, so it is a hit against the lower one only. At bench seed
1 the mutant fails one frame, whose tower 13 and token slot 0 carry the new
pedestal. The sweep adds about 2,980 cycles, and the run now takes at most
14,151 of its watchdog's 16,000 cycles over seeds 1 to 40.

An elastic buffer may align only at a decision point, which comes in every
fourth cycle once ``running`` is high. With mutant 95, link 0's buffer also
takes the decision points of its free-running phase before S\ :sub:`0`.
Every run gave S\ :sub:`0` three to six edges after the release of the core
reset, well before the alignment wait ends, so the mutant never had an early
decision point to take. The interface allows a later first strobe, and a link
aligns only at a crossing. The core reset run now ends with four more core
resets, released in each of the four cycles of a crossing, with the strobe
held low until 42 to 45 edges after the release. A link that aligned before
S\ :sub:`0` would check every word as a later word, since word 0 is known
only from the strobe, so its first marker fails the check and sets the error
bit. In two of the four releases the mutant finds the marker among the two
newest words at an early decision point, and frames 0 to 3 of those epochs
carry link 0's error bit, which the model expects clear. In the other two its
early decision points never see a marker, which is why all four are run.

``crossing_advance_ok`` is loaded at each decision point and read only by the
check on word 0, two edges later, while the link is aligned. Mutant 91 inverts
the register's output, and the register's hold path takes that output back,
so between decision points the register toggles on every edge. After the one
edge between a decision point and word 0, the check sees the value loaded at
the decision point, as in the design. Once ``running`` is high, slice control
gives a crossing pulse in every fourth cycle and the buffer's phase follows
it, so every check on word 0 comes exactly two edges after a decision point.
Before S\ :sub:`0` no link is aligned, and after a link reset a link checks
nothing until it aligns again at a decision point. No input sequence can
therefore show this mutant, within the interface or outside it, and it stays a
listed survivor. The sign-off's proof stopped at its limit of eight time
frames with no verdict. We also ran an SBY proof (abc pdr) on slice control
and one elastic buffer of the RTL that releases 1.0 and 1.1 share, with clocks,
resets, strobe and link words all free after a power-up reset, and a shadow
register built like the mutant. The proof is kept as a test in
``tests/proofs/crossing_advance_ok``, and we ran it with ``run.sh`` and
``bad.sh`` of that folder, which work in ``build/proofs/crossing_advance_ok``.
The first prints a PASS line only when SBY reports PASS, and the second passes
only when the two bad inputs described below both end in a counterexample to
the shadow's assertion. It
proved in about a second that the shadow's output equals
``crossing_advance_ok`` whenever the check on word 0 uses it. The same proof
failed when it compared the shadow without the inversion, and when the
buffer's crossing pulse came from a free input instead of slice control, which
is the case the reasoning above rules out.

Each new case was seen to fail on its mutant in our own Verilator build of
the draw's mutated netlist with the patched bench (``+signoff_mutant=11`` and
``+signoff_mutant=95``, bench seeds 1 to 12), and to pass there with no
mutant on. Mutant 91 passed both runs there, as it passes all twelve in the
sign-off run. ``signoff run signoff/tpg.toml --only design,bench`` and the
same on ``signoff/tpg_eco2.toml`` passed 17 of 17 and 19 of 19 items, with
1.78 s and 2.10 s of RTL simulation, and ``--only gatesim`` passed on both
levels (20 of 20 and 24 of 24 items). The two changed runs also passed at
seeds 1 to 40 on both releases, and at seed 1 from all ones and from
Verilator's random starts 1 to 3.

Release 1.2: clearing the error bits
------------------------------------

Release 1.2 makes Status bits 8:4 write-one-to-clear. Its model and bench
are patches on those of release 1.1, ``eco/model_1_2.patch`` and
``eco/bench_1_2.patch``, which make applies after release 1.1's patches and
the RTL patch to the copies under ``build/tpg_eco3/src``. The cases follow
"Hotelier-TPG interface", sections Link error bits, Crossing strobe,
Clearing the error bits and Where requests meet, and the plan's section on
release 1.2. The interface did not say at which edge an error bit sets, and
a case of a set and a clear on the same edge needs that edge. We read it
from the RTL, wrote it into the interface (a failed check on word j of
crossing N sets the link's bit and clears its aligned bit at
S\ :sub:`N` + 7 + j, and a strobe sample out of pattern sets the strobe
error bit at the next edge), and the exact cases below confirm it.

Model and bench
~~~~~~~~~~~~~~~

The model's sticky bit now keeps clears beside its set windows. An accepted
write to 0x144 gives a clear of the bits named by data bits 8:4 at
S\ :sub:`0` + w + 8, for a check nibble on word w of the epoch. A link's
clear is kept where that link's aligned bit, as held after the edge before,
is 1, and kept as unsure where the bench cannot tell the aligned bit. A set
that may come on or after the clearing edge survives the clear, so the set
wins on that edge. A header bit narrows the set windows only where no clear
could explain it.

The bench gains three ways to set a bit at an exact edge: word 0 of a
crossing sent without its aligned bit, a marker on word j of a crossing, and
a strobe sample out of pattern. The link then aligns again at the first
strobe 8 cycles after its failed check, four crossings later for a fault on
word 0 and five for one on word 3. Like a preset case, a clear case states
the header bits and readback bits that it expects in chosen frames. The
bench fails when the model disagrees with a case and when a case's frame is
never checked, so a case that does not run cannot pass.

Sign-off accepts twelve runs and release 1.1 already has twelve, so the bench
now takes a list of tests in one run, each started from its own power-up
with the links' defaults restored. ``window_edges`` and ``grace`` share one
run, and the four new tests share another. Each test does in a list what it
does alone.

Runs
~~~~

==================== =====================================================================
Run                  What it drives and checks
==================== =====================================================================
``workload``         As before, and about one write in six is a random Status clear (0,
                     all bits, one bit, or any value). Each of the six rounds puts a
                     strobe out of pattern, and rounds 1, 3 and 5 drop the aligned bit of
                     a random link on one word 0, so that the clears find bits to clear.
                     At bench seed 1 the run makes 11 writes with ones in bits 8:4
``window_edges``     The two runs of release 1.1, one after the other, as one run
and ``grace``
``status_clear``     Writes of 0 and of ones only in bits 3:0 and 15:9 leave a link bit
                     and the strobe bit set. A clear of link 1 alone on the edge that
                     samples frame 25's readback byte. A clear of link 2 on each word of
                     a crossing, with the last frame that shows the bit and the first
                     that shows it cleared in both the readback byte and the header. Link
                     0 fails word 3 of crossing 150 on the edge of its own clear and
                     keeps the bit. Link 3 is cleared one edge before its check fails, so
                     one header shows 0 and the next readback 1. The strobe bit is set
                     and cleared on the same edge and stays set. A clear followed at once
                     by a write of 0x01F0 to Packet counts clears only its own bit, and
                     two clears back to back act nine edges apart
``clear_alignment``  Link 3 never aligns: the check at crossing 16 flags it, and a clear
                     of every bit leaves it flagged, with its aligned bit 0, in the
                     readback byte and the headers. A clear of link 2 while it is out of
                     alignment after a lost aligned bit, and of link 1 during its link
                     reset, are both ignored, and later clears take the bits once the
                     links are aligned. Link 3 then aligns and is cleared. Last, a core
                     reset cuts a clear of every bit after its fifth nibble, the rest of
                     the packet follows after release without a start bit, and the
                     strobe bit set after release stays set until a whole clear
``clear_slip``       Link 2, at the early edge of its window, repeats a word at a crossing
                     boundary and is back inside its window at d = +3.75 ns. Its check
                     fails on word 0 of crossing M and it aligns at M + 4. A clear 80
                     cycles later takes the flag from frames M to M + 3, which carry
                     zeros for it, as the interface says. Link 1, at the late edge, drops
                     a word, fails word 3 of crossing M and aligns at M + 5, and a clear
                     70 crossings after its aligned bit reads 1 again leaves frames M to
                     M + 4 flagged
``shift_edges``      Gain shift and tower shift writes taking effect at S\ :sub:`N` + 266
                     to S\ :sub:`N` + 270 while the words of crossing N leave the slice,
                     with small energies so that no tower saturates (added for a
                     surviving mutant, below)
==================== =====================================================================

The other nine runs are those of release 1.1. The configuration run's write
of 0xFFFF to Status is now a clear of every bit, which finds none set.

Clear data assertion
~~~~~~~~~~~~~~~~~~~~

The clear is registered once, and it takes data bits 8:4 from the decoder's
packet register in the cycle after the accept. The plan relies on those bits
holding for five cycles. The assertion ``a_clear_data_held`` checks that
they are unchanged in the cycle after every accepted write to 0x144. It sits
in ``config_decoder`` as SVA, beside the interval assertions of slice control
and the slice ports, and the RTL patch of release 1.2 adds it there. The bench itself
reaches no internal signal, as in release 1.1, and the sign-off's design
check refuses one that does. A first version bound a checker to
``config_decoder`` from the bench, and the check failed with "1 places where
the bench reaches inside the design". The gate-level check compiles the
bench against flattened netlists, which have no ``config_decoder``.
Synthesis reads the RTL with assertions ignored: the synthesized netlist
with the assertion in the RTL patch is byte for byte the one without it (run
21), so the assertion is checked in RTL runs only and never reaches a
netlist. It is written with ``$past``
and ``->``, as the other assertions are, since Yosys's SystemVerilog reader
stopped on ``|=>`` and ``$stable`` ("unsupported SVA feature"). In a
throwaway copy of the RTL that zeroes data bits 7:4 at every accept, the
``status_clear`` run stopped at the first clear of link 1 with the assertion
failed.

Results
~~~~~~~

``signoff run signoff/tpg_eco3.toml --only design,bench -j 3 --out
build/signoff/eco3-bench`` passed 14 of 14 design items (twelve runs, none
reaching inside the design) and 19 of 19 bench items. It measured 4.0 cycles
per frame and a latency of 274 cycles with no spread, in 2.49 s of
simulation on the RTL (the check's ``rtl_simulation_s``), and took 29 s with
its build. The three clear tests check all 57 of their case outcomes. The
workload and the four new tests passed at bench seeds 1 to 30 and the other
runs at seeds 1 to 10, and all twelve sign-off runs passed at seed 1 from all
ones and from Verilator's random starts 1 to 3.

We also built the release 1.2 model and bench with release 1.1's RTL
(``build/tpg_eco2/src/rtl``), using the Verilator command and flags of the
sign-off bench check, and ran every test alone at bench seed 1 with the stop
at 12 errors lifted. Release 1.1's RTL has no clear and no assertion. Every
run with clears fails on it and every other run passes.

=================== =========== =========== ============================================
Run                 Release 1.2 Release 1.1 Frames that differ on release 1.1
=================== =========== =========== ============================================
``workload``        Passes      Fails       152 of 412, link error field in 152 and
                                            readback byte in 29
``status_clear``    Passes      Fails       110 of 135, link error field in 110 and
                                            readback byte in 94; 4 of 35 case outcomes met
``clear_alignment`` Passes      Fails       62 of 113, link error field in 61 and
                                            readback byte in 61; 6 of 12 case outcomes met
``clear_slip``      Passes      Fails       59 of 88, link error field in 59 and readback
                                            byte in 58; 1 of 10 case outcomes met
``shift_edges``     Passes      Passes      None
Other eleven tests  Pass        Pass        None
=================== =========== =========== ============================================

To see that the exact cases tell the edges apart, we moved each of the
model's edges by one in throwaway copies and ran them against the release
1.2 RTL. With the clear at S\ :sub:`N` + 7 + j or + 9 + j, the failed check at
S\ :sub:`N` + 6 + j or + 8 + j, or the strobe error two edges after its
sample, ``status_clear`` failed each time, with 3, 16, 10, 5 and 3 errors.

We also changed the clear logic by hand in throwaway copies of the release
1.2 RTL and ran the workload and the new tests on each. Every change fails
at least one run.

============================================================= =====================================
Change                                                        Runs that fail
============================================================= =====================================
A link's clear wins over its set on the same edge             ``status_clear``
A link's clear without the aligned qualifier                  ``clear_alignment``
The strobe bit's clear wins over its set                      ``status_clear``
The clear not registered, so it acts at S\ :sub:`N` + 7 + j   ``status_clear``, ``clear_alignment``
The clear takes data bits 9:5                                 ``workload`` and the three clear tests
Every accepted write clears                                   ``workload``, ``status_clear``
Links 1 and 2 swap their clears                               ``status_clear``, ``clear_slip``
The clear held until the next nibble                          ``status_clear``, ``clear_alignment``
============================================================= =====================================

``signoff run signoff/tpg_eco3.toml --only coverage -j 3 --out
build/signoff/eco3-coverage`` reached 100% of lines (528 of 528) and 99.59%
of branches (241 of 242). The branch left out is again the ``test_mode``
bypass of ``reset_sync``.

``signoff run signoff/tpg_eco3.toml --only mutants -j 3 --out
build/signoff/eco3-mutants`` caught 30 of 30 mutants over all modules and 19
of 20 in control logic, with one more proved equivalent. The survivor is
again ``packet_open`` without reset in the configuration decoder, discussed
above. That draw placed no mutant in the clear logic, so we drew twice more
(``--seed 2`` and ``--seed 3``, each with its own ``--out``). Neither placed
one in the clear itself either, which is why the hand changes above were
made. The second draw placed two near it, the Status case of the readback
select stuck at 0 and the misalignment term of a link's set stuck at 1, and
the bench catches both. It first left mutant 97 alive, ``first_word`` stuck
at 1 where link 2's tower summer holds the gain shifts for words 1 to 3. The
summer then takes the shifts of each word from the cycle before it, so a
shift write taking effect at S\ :sub:`N` + 267 or + 268 reaches words 2 and 3
of crossing N, which must use the shifts as held after S\ :sub:`N` + 266. No
run wrote a shift on those edges. The ``shift_edges`` test now does, and the
second draw gives 30 of 30 (one set aside by the sign-off's rule) and 19 of 20
(one proved equivalent). Its survivor is ``crossing_advance_ok`` inverted,
discussed above.

The third draw caught 27 of 30 and 18 of 20. Its five survivors are all in
release 1.0's logic, and ``signoff run signoff/tpg_eco2.toml --only mutants
--seed 3`` leaves the same five on release 1.1. Release 1.2.1 answers them,
as the section of that name below explains.

The gate-level check ran in the sign-off command's run on ``tpg_eco3``'s
final netlist (run 21, ``signoff run signoff/tpg_eco3.toml --record``, and
again in run 22 on the same netlist) and passed all 24 items, each run from three random starts and from all ones.
The same run's equivalence proved all 10,750 registers' next states and all
130 outputs against the resynthesized netlist, the registered clear on its
spare flop among them.

Release 1.2.1: the third draw answered
--------------------------------------

Release 1.2.1 changes no RTL, constraint or layout. It answers the five
survivors of the sign-off command's third mutant draw with new bench cases
and proofs, adds the bench's own slice ownership check at the SRAM pins
(section Slice ownership above), and makes the reset runs apply every reset
at its minimum length in each cycle of a crossing and on both sides of a
link clock edge (section Reset runs above). The numbers of mutants below are those of
``signoff run signoff/tpg_eco3.toml --only mutants --seed 3``.

=========== ===================================================== ======================================
Number      Mutant                                                Answer
=========== ===================================================== ======================================
8           ``nibble_count`` without reset                        Proof, no output can differ
10          ``test_mode`` stuck at 0 in the bypass of link 0's    Caught by ``resets_together``
            write-side reset synchronizer
11          First stage of link 1's pointer synchronizer without  Proof, no output can differ
            reset
107         Bank 1's write enable high outside the slice windows  Caught by the slice ownership check
108         Link 2's ``crossing_advance_ok`` loaded on every      Caught by ``link_checks``
            cycle but the decision point
=========== ===================================================== ======================================

Lost resets (mutants 8 and 11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We reproduced the third draw on release 1.2 with ``signoff run
signoff/tpg_eco3.toml --only mutants --seed 3 -j 4 --out build/signoff/m3``.
It caught 27 of 30 mutants over all modules, with one set aside by the
sign-off's rule, and 18 of 20 in control logic. The numbers below are those
of that run's ``mutants/mutants.csv``. Two of the five survivors lose a reset,
and neither can change an output. For each, the sign-off's own proof found no
difference in seven time frames and stopped at its limit of eight, so it
left them as survivors. We answer both with SBY proofs, kept as tests in
``tests/proofs``.

Both proofs are built as a miter. Two copies of the unit get the same
inputs, and the proof script takes the reset out of one register of the
second copy, the way the sign-off's mutant ties that register's reset input
inactive. An assertion compares every output of the two copies in every
step. Each copy starts from an arbitrary state. The only assumption is a
reset at power-up, held until the first edge of the core clock, and after
that every input is free, clocks and resets included. Both run with
``multiclock on``, so a reset may rise or fall between any two clock edges
and may be shorter than a clock period. Neither proof needed any limit of
"Hotelier-TPG interface", section Resets, so they hold for reset pulses
below the minimum length too.

Each proof runs on release 1.2's sources, which ``make eco3-src`` patches into
``build/tpg_eco3/src``, since those are what the draw mutates, and again on
the frozen RTL (release 1.0). The decoder's proof also runs on release 1.1's
copy (task ``prove_eco2``, 20 s), whose decoder adds the preset register
and no clear. Release 1.1 does not patch the elastic buffer, so the frozen
RTL's proof is release 1.1's as well.

Before the proofs, we removed each reset by hand in a throwaway copy of the
release 1.2 RTL (for mutant 11 in all four buffers) and ran all twelve
sign-off runs at bench seeds 1 and 2, from all zeros, from all ones and from
Verilator's random starts 1 to 5. All 168 runs passed on each copy.

``nibble_count`` without reset (mutant 8)
"""""""""""""""""""""""""""""""""""""""""

The decoder reads ``nibble_count`` only while ``packet_open`` is high, in the
check nibble's condition, in the field select of the next nibble, and in the
update that closes the packet after the check nibble. ``packet_open`` keeps
its reset, and it rises only on a start nibble, which loads ``nibble_count``
with 1 at the same edge. Whatever value the count kept through a reset is
therefore overwritten before anything reads it.

``tests/proofs/nibble_count`` compares ``table_write``, ``table_address``,
``table_data``, the four registers' outputs, ``error_clear``,
``readback_address`` and ``readback_byte`` of two decoders, with
``config_start``, ``config_valid``, ``config_nibble``, the aligned and error
bits, the strobe error and the table readback all free. The decoder's own
assertion ``a_clear_data_held`` is removed from the proof. ``run.sh`` proved
the miter with abc pdr on release 1.2 in 23 to 35 s and on release 1.0 in
21 to 29 s, over three and two runs.
``bad.sh`` passes only when both bad variants below end in a counterexample
to the comparison. Each is applied to both decoders, so that the copies
differ only by the lost reset.

====================== ==========================================================
Bad variant            Why it must fail
====================== ==========================================================
``open_at_reset``      The reset leaves ``packet_open`` high, so the next nibble
                       reads the count that the mutant kept. Counterexample at
                       step 3
``start_keeps_count``  A start nibble keeps the count instead of loading 1, so
                       the packet opens on the kept count. Counterexample at
                       step 3
====================== ==========================================================

First stage of link 1's pointer synchronizer without reset (mutant 11)
""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""

The first stage of ``pointer_sync`` keeps sampling the Gray write pointer
while the core side of the buffer is in reset. After the release, the first
core edge loads the second stage from that kept value instead of zero, and
the second edge loads it from the pointer again, as in the design. So the
synchronized write position differs in one cycle only, the cycle after the
first edge. The second edge takes that position into the candidate capture,
the advance check and the first entry of the four-deep position history. The
history's last entry holds it after the fifth edge, so the advance check
loaded at the sixth edge is the last register that it reaches.

All of these are read only by the alignment decision and by
``crossing_advance_ok``. The alignment wait shares the reset of the
synchronizer and leaves it at 1, so it reaches 12 at the eleventh core edge
after the release, and no decision point can align before that. A stale
``crossing_advance_ok`` loaded at an early decision point is loaded again at
the decision point that aligns, since a link aligns only at a decision point.
Until the link is locked, ``word_good`` is low in both copies and masks the
data and configuration outputs, and the error bit sets only from a locked
link or from a failed grace check, which reads ``word_good``.

``tests/proofs/pointer_sync_stage1`` compares ``word_out``, ``word_good``,
``config_start``, ``config_valid``, ``config_nibble``, ``aligned`` and
``link_error`` of two buffers. Both clocks, the link word, the core and link
resets, the crossing pulse and index, ``running`` and ``error_clear`` are
free, so the proof covers link 1's buffer and the other three. With two
whole buffers, PDR had not finished after ten minutes, so the miter lets
both buffers share the first one's write side (the entry array, the write
address, the Gray pointer and the tag). The write side runs on the link clock
and reads nothing but the link word and its own registers, and the
``write_side`` task proves by induction that the two write sides are equal
in every step when kept apart. ``run.sh`` proved the miter with abc pdr on
release 1.2 in 13 to 15 s and on release 1.0 in 12 to 19 s, over two runs,
and the write side lemma in about a second on each (smtbmc with z3, depth 3).

======================== ========================================================
Bad variant              Why it must fail
======================== ========================================================
``wait_done_at_reset``   The wait leaves reset at 12, so any decision point after
                         the release may align, also one whose candidate or
                         advance check reads the stale position. Counterexample
                         at step 18
``wait_six``             The wait leaves reset at 6 and reaches 12 at the sixth
                         edge, so the decision point after that edge aligns on
                         the stale advance check. Counterexample at step 35
======================== ========================================================

With the wait leaving reset at 5, the same miter passes, so the wait has four
edges of margin over the stale history. A variant with the history not
flushed cannot be built without changing the RTL, since the history is a
shift register that flushes itself.

Test mode bypass (mutant 10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third draw left mutant 10 alive, the select of the ``test_mode`` bypass
in ``u_link_reset_0`` stuck at 0, so that link 0's write side always waits
for its synchronizer. No run drove ``test_mode`` high, and coverage counted
the bypass as the one branch not taken. The ``resets_together`` run now ends
with an epoch in test mode, checked against the rules of "Hotelier-TPG
interface", section Modes. The model takes a release in test mode as a rise
two core cycles earlier, and the run raises and lowers ``test_mode`` only
while every reset is low.

With the bypass, link 0's write side leaves reset at the rise of
``link0_rst_n``, two ``link0_clk`` edges earlier than without it. A running
link clock hides this, because the pointer has long been advancing by four
words per crossing when the wait ends. It shows only when the link clock
stands still across the release and starts again just before a crossing's
alignment decision. The run therefore resets each link in turn, lets its
clock run the three edges of the minimum length, stops the clock, releases
the reset and starts the clock again. Let N be the first crossing that the
alignment wait allows, with two cycles to spare, and e1 to e4 the four link
edges between S\ :sub:`N` - 2 and S\ :sub:`N` + 2. The clock restarts at
e1 - 1, e1, e2 or e3, in random order, once each. The model counts the
writes in that window from the first edge after the restart in test mode, or
from the third in functional mode, and predicts crossing N or N + 1.

=========================== ================== ============ ========================== ============
First edge after restart    Writes, test mode  Aligns at    Writes, functional mode    Aligns at
                                                            (and mutant 10)
=========================== ================== ============ ========================== ============
e1 - 1                      4                  N            3                          N
e1                          4                  N            2                          N + 1
e2                          3                  N            1                          N + 1
e3                          2                  N + 1        0                          N + 1
=========================== ================== ============ ========================== ============

Mutant 10 shows in the frames of crossing N after the restarts at e1 and e2,
where link 0's towers and tokens are zero. The epoch carries only full and
saturated crossings, so that every link's words show in every frame. After
the four restarts of each link in test mode, the run returns to functional
mode through a reset of every domain and restarts link 0 at the same four
edges, where the boundary lies two edges earlier. Each case states which
side it expects, and the run fails when either side goes untested in either
mode. The run prints the count, 12 and 4 in test mode and 1 and 3 in
functional mode.

The epoch also checks the two core-side releases. The core reset rises one
or two edges before the first strobe, which is S\ :sub:`0` only in test
mode. Each link is released 7 to 8 core cycles before S\ :sub:`3` and aligns
at crossing 3, which the 8-cycle wait of functional mode would not allow,
and later 5 to 6 cycles before a strobe, where it waits for the next
crossing.

We found the alignment window by simulation. With the model counting the
writes over S\ :sub:`N` - 4 to S\ :sub:`N`, the interface's earlier wording
("the four cycles before the strobe"), or over S\ :sub:`N` - 3 to
S\ :sub:`N` + 1, the design failed the run at every seed tried (1 to 4).
With S\ :sub:`N` - 2 to S\ :sub:`N` + 2 it passes at seeds 1 to 20, and the
interface now gives that window. Throwaway copies of the RTL with one
bypass select tied to 0 each fail the run at seeds 1 to 3, and a copy of the
bench whose model takes a link release as three cycles early fails on the
5-to-6-cycle releases of all four links.

=================================================== ======================================================
Bypass tied off (copy of the RTL)                   ``resets_together``
=================================================== ======================================================
``u_link_reset_0`` (mutant 10)                      Fails, 2 errors (restarts at e1 and e2), seeds 1 to 20
``u_link_reset_3``                                  Fails, 2 errors
``u_link_core_reset_0``, ``u_link_core_reset_2``    Fails, 1 error (release before S\ :sub:`3`)
``u_core_reset``                                    Fails, frames 4 cycles late
=================================================== ======================================================

``signoff run signoff/tpg_eco3.toml --only mutants --seed 3 -j 4`` caught
27 of 30 and 18 of 20 before the change, with mutant 10 alive, and 28 of 30
and 18 of 20 after it, with mutant 10 caught by ``resets_together`` (its
``mutants/runs/10.log.cmd`` ends in ``BENCH FAIL 2 errors``).

``signoff run --only design,bench`` passed on ``tpg``, ``tpg_eco2`` and
``tpg_eco3`` (17, 19 and 19 items), with ``rtl_simulation_s`` of 1.82,
2.46 and 2.61 s on a loaded machine. The ``resets_together`` run now covers
2,752 core cycles (21 us simulated, 0.26 s of wall time) where it covered
1,304 (10 us, 0.07 s). It passed at bench seeds 1 to 20 on all three levels,
and on ``tpg`` and ``tpg_eco3`` from Verilator's random starts 1 to 5 and
from all ones. ``signoff run signoff/tpg_eco3.toml --only gatesim`` passed
all 24 items. ``test_mode`` is a port of the RTL, so the bench drives it in
the netlists too, and ``resets_together`` passed on the synthesized and final
netlists from three random starts and from all ones.

``signoff run signoff/tpg_eco3.toml --only coverage`` now reaches 100% of
lines (528 of 528) and of branches (242 of 242). The ``test_mode`` bypass of
``reset_sync`` is taken. Coverage of ``tpg`` and ``tpg_eco2`` and the mutant
draws of those two levels were not rerun.

The bench was written from the interface without reading the RTL, but the
test-mode case was not. Its timing was checked against ``reset_sync``,
``elastic_buffer``, ``link_input``, ``slice_control`` and ``tpg_top`` before
the interface was corrected, and the test-mode rule (a release counts two
core cycles early and writes start at the first link edge) lives in the
bench and not in the reference model.

Link 2's ``crossing_advance_ok`` (mutant 108)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 108 of the third draw turns the load condition of link 2's
``crossing_advance_ok`` around, so the register loads on every cycle except
the decision point. The check on word 0 of crossing N comes in the cycle
after S\ :sub:`N` + 6. The design loads the register at S\ :sub:`N` + 5 and
holds it for one edge, while the mutant loads it again at S\ :sub:`N` + 6.
The check therefore sees the pointer advance of a window one cycle later
than the one that the design uses, and the two differ only when the link
clock moves unevenly.

The synchronizer's first stage samples the write pointer at every core
edge, and the window of crossing N runs from its sample at S\ :sub:`N` - 2
to its sample at S\ :sub:`N` + 2. The write pointer moves by one word at
every rising edge of the link clock. The mutant's window runs from
S\ :sub:`N` - 1 to S\ :sub:`N` + 3. No run of the bench told the two apart
before, and the mutant passed all twelve. A stopped clock and a slip fail
other checks as well, and the three held edges of link 3 put two held edges
into one window whichever way the windows fall, so the design and the mutant
both fail there.

The new case holds the two link edges that come just before core edges
S\ :sub:`N` + 2 and S\ :sub:`N` + 3, and sends them 0.25 ns apart ahead of
the link edge before S\ :sub:`N` + 4, as the catch-up of link 3 does.
Link 2 runs 1.425 ns ahead of the core clock in this run, so no link edge
comes near a core edge. Word 0 of every crossing is still sampled at the
same d, and each word is written at least three cycles before it is read.
With p the pointer that the first stage samples at S\ :sub:`N` - 2, the
run at bench seed 1 (S\ :sub:`N` at edge 288) gives:

=================================== ===== ===== ===== ===== ===== ===== ===== ===== =====
Core edge                           S-2   S-1   S     S+1   S+2   S+3   S+4   S+5   S+6
=================================== ===== ===== ===== ===== ===== ===== ===== ===== =====
Link edges since the last core edge 1     1     1     1     0     0     3     1     1
Pointer sampled by the first stage  p     p+1   p+2   p+3   p+3   p+3   p+6   p+7   p+8
=================================== ===== ===== ===== ===== ===== ===== ===== ===== =====

The design's window of crossing N sees 3 words (S-2 to S+2) and that of
crossing N+1 sees 5 (S+2 to S+6), so link 2 stays aligned, and the model
expects its data and no error. The mutant's window of crossing N (S-1 to
S+3) sees 2 words. Word 0 of crossing N fails, the error bit sets and the
aligned bit clears at S\ :sub:`N` + 7, and link 2 reads as zero until it
aligns again at crossing N+4. The case comes first in the run, while no
error bit is set, so the mutant shows both in the link error field from the
next checked frame on and in link 2's four towers of crossings N to N+3.

What was run:

* ``signoff run signoff/tpg_eco3.toml --only mutants --seed 3 -j 4`` before
  and after the case. Mutant 108 survived before and was caught by
  ``link_checks`` after. Its run file (``mutants/runs/108.log.cmd``) repeats
  the failure: frames 1 to 12 carry link 2's error bit, which the model
  expects clear, and the run stops at 12 errors.
* In our own Verilator build of a copy of each release's RTL with the same
  change in link 2's buffer alone, ``link_checks`` failed at bench seeds 1 to
  60 on all three releases and passed at the same seeds with the RTL
  unchanged. With the stop at 12 errors lifted, seed 1 on release 1.2 showed
  towers 8 to 11 as zero in frames 67 to 70, where the model expects 4095.
* ``signoff run ... --only design,bench`` on ``signoff/tpg.toml``,
  ``signoff/tpg_eco2.toml`` and ``signoff/tpg_eco3.toml``, and
  ``--only gatesim`` on ``signoff/tpg_eco3.toml``. The figures are in the
  table below.
* ``link_checks`` at seed 1 from all ones and from Verilator's random starts
  1 to 3, on the RTL of all three releases. Every run passed.

=============================== =========== =========== ===========
Check                           Release 1.0 Release 1.1 Release 1.2
=============================== =========== =========== ===========
design, items                   14 of 14    14 of 14    14 of 14
bench, items                    17 of 17    19 of 19    19 of 19
bench, ``rtl_simulation_s``     1.45        2.48        2.35
gatesim, items                  not run     not run     24 of 24
=============================== =========== =========== ===========

The ``link_checks`` run now takes 1553 core cycles at bench seed 1 (1512
before), and 1516 to 1593 over bench seeds 1 to 60, against its watchdog of
4000. The bench check took 23 s, 28 s and 38 s with its build on the three
releases. The RTL simulation times vary by a few tenths of a second with
the machine's load, and an earlier run, before an edit to a comment of the
case, gave 1.61, 1.82 and 2.46 s.

=================================== ======================= =======================
Third draw on release 1.2           Before                  After
=================================== ======================= =======================
Mutant 108                          Survived                Caught by ``link_checks``
All modules                         27 of 30                27 of 30
Control logic                       18 of 20                19 of 20
=================================== ======================= =======================

The first draw (no ``--seed``) and the second draw gave the same results as
before the case on release 1.2: 30 of 30 and 19 of 20 with one proved
equivalent, leaving ``packet_open`` without reset, and 30 of 30 (one set
aside) and 19 of 20 with one proved equivalent, leaving
``crossing_advance_ok`` inverted.

The same two windows show a weakness that we found by reasoning and did not
simulate. A link whose clock holds exactly two edges at this phase and never
catches up sees windows of 3 and 3 words and passes every check, while its
d has moved by two link periods, outside its window. Its words are still
read in order and for the right crossing, so no frame is wrong, but the
interface's promise that a link leaving its window is caught within the
crossing does not hold for it. We list it and leave it open.

The interface's earlier wording, "in the four cycles before the strobe",
named no exact window. It now names edges S\ :sub:`N` - 2 and
S\ :sub:`N` + 2, as the RTL samples them and as the test-mode case below
found by simulation, and says that the advance is checked on word 0 only.

Three draws on three levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With all of release 1.2.1's bench in place we ran the three draws again on
each level, ``signoff run signoff/LEVEL.toml --only mutants --seed N -j 3
--out build/signoff/draw-LEVEL-sN`` for ``tpg``, ``tpg_eco2`` and
``tpg_eco3`` and N = 1, 2 and 3, on the patched sources that ``make eco2-src
eco3-src`` wrote from the same commit. Every draw passed the sign-off's bars.
The counts are those of each run's report.

===== ========= ====================== ======================= ==========================================
Draw  Level     All modules            Control logic           Survivors, and why they stand
===== ========= ====================== ======================= ==========================================
1     tpg       30 of 30 (2 proved     20 of 20 (3 proved      none
                equivalent)            equivalent)
1     tpg_eco2  30 of 30 (2)           20 of 20 (3)            none
1     tpg_eco3  30 of 30 (2)           20 of 20 (3)            none
2     tpg       30 of 30               19 of 20 (1 proved      91, ``crossing_advance_ok`` inverted in
                                       equivalent)             link 0's buffer: no output can differ
                                                               (section Second mutant draw, proof in
                                                               ``tests/proofs/crossing_advance_ok``)
2     tpg_eco2  30 of 30               19 of 20 (1)            91, as on ``tpg``
2     tpg_eco3  30 of 30               19 of 20 (1)            91, as on ``tpg``
3     tpg       28 of 30 (1 set aside) 20 of 20                8 and 11, lost resets that no output can
                                                               show (proofs above)
3     tpg_eco2  28 of 30 (1 set aside) 20 of 20                8 and 11, as on ``tpg``
3     tpg_eco3  28 of 30 (1 set aside) 20 of 20                8 and 11, as on ``tpg``
===== ========= ====================== ======================= ==========================================

The mutant set aside in the third draw is ``u_slice_port_3.read_word``
without reset, which the sign-off's rule treats as a RAM's unused read. The
sign-off's own draw, with no ``--seed``, which ``make signoff`` runs on
every level, gave 30 of 30 and 19 of 20 (one proved equivalent) on all three
levels with the same bench (``--out build/signoff/draw-LEVEL-s0``). Its
survivor is mutant 104, ``packet_open`` without reset, which no input within
the interface can show (section Mutants and coverage).

``signoff run signoff/LEVEL.toml --only coverage -j 3`` on the same sources
reached 100% of lines and of branches on every level: 515 of 515 and 235 of
235 on ``tpg``, 519 of 519 and 238 of 238 on ``tpg_eco2``, and 528 of 528 and
242 of 242 on ``tpg_eco3``. The ``test_mode`` bypass of ``reset_sync``, the
branch that earlier runs left out, is taken by the reset runs' power-up and
by the test-mode case.

Release 1.3: link window and link reset
---------------------------------------

Release 1.3 adds two checks to the elastic buffer and moves the core side of
each link reset onto a ``core_clk`` edge (specification, section Release
1.3). Its bench is release 1.2's with ``eco/bench_1_3.patch``, and no model
change was needed. Two new SBY proofs cover what simulation cannot show.

Bench cases
~~~~~~~~~~~

The bench keeps the time of every buffer write and works out for itself, word
by word, when a link must fail: word 0 must come from one of the two entries
written last before S+2, every word from an entry that the synchronized
pointer showed written two edges before its load and at most four entries
back, and the old advance check still applies. A schedule in which a link
edge comes within 0.075 ns of a core edge stops the run, since the outcome
there is free. The sign-off command allows twelve runs, so the new tests join
existing plusargs.

===================== ==================================================================
Test                  What it applies and checks
===================== ==================================================================
``window_example``    Link 1 aligned at d = +3.1 ns holds the edge after S\ :sub:`N` + 3.
                      Word 0 of crossing N+1 fails, the error bit sets and the aligned
                      bit clears at S\ :sub:`N+1` + 7 in the header and the readback.
``window_jumps``      A two-edge hold at d = -1.7 ns, and late and early phase jumps of
                      10 to 12 ns on all four links, each caught on the word the rules
                      give (late jumps on the next word 0, early ones on a word up to
                      four before it).
``clock_stops``       Two link clocks stopped for good and restarted, and four held for
                      three or four edges, each caught on the exact word.
``window_drift``      160 phase moves between -3 and +3 ns on all links, never flagged.
                      A throwaway copy drifting to 11 ns fails.
``reset_edges``       16 link resets of aligned links, one in each cycle of a crossing:
                      the word in the read register reaches the frame, the next reads as
                      zero, the aligned bit clears at the second edge after the fall and
                      the error bit sets then or at the next edge.
``reset_packets``     Two packets whose check nibble is in the read register when link 0's
                      reset falls, committed whole (gain shifts and a pedestal row), and
                      one cut earlier, rejected and counted, read back.
===================== ==================================================================

Four existing cases expected the old edges within windows wide enough for
both, and now check the new ones exactly: the link 0 reset inside a packet
of ``configuration``, the 89 resets of ``link_reset``, the four functional
restarts of link 0 in ``resets_together`` (its 20 test-mode resets keep the
old rule) and the link 1 reset of ``clear_alignment``. A packet cut by the
loss of link 0 is now counted two edges after the aligned bit falls, for a
failed check too. A link reset that falls within 0.5 ns of the next edge may
come one edge later. That figure is the bench's own, and the fall in every
run lies well inside a cycle, so the later outcome is never exercised.

The sign-off command's full run on release 1.3's final database (run 24,
build F) ran all twelve bench runs on the netlist too: gatesim passed 24 of
24 items. With this bench, ``signoff run signoff/tpg_eco4.toml --only design,bench``
passed 14 of 14 and 19 of 19 items, ``--only mutants`` caught 30 of 30 over
all modules and 19 of 20 in control logic (one proved equivalent; the
survivor is 105, ``packet_open`` never reset, the same mutant as 104 of the
earlier draws), and ``--only coverage`` reached 540 of 540 lines and 246 of
246 branches. The new and changed tests passed at bench seeds 1 to 20 or 1 to
40, from random starts 1 to 5 and from all ones. On release 1.2's RTL, built
directly with Verilator, ``window_example`` fails with 9 errors and
``window_jumps``, ``clock_stops``, ``reset_edges`` and ``reset_packets`` with
12 each, while ``window_drift`` passes. A clock stopped for good fails on the
same word in both releases, so only the held edges tell them apart. The
expected words in ``window_jumps`` and ``clock_stops`` come from the bench's
own reading of the rules, which the RTL matched in every run, so a reading
shared by both would go unseen.

Link 0 reset proof
~~~~~~~~~~~~~~~~~~

``tests/proofs/link0_reset_commit`` proves that a link 0 reset commits a
packet whole or not at all. Yosys flattens the real ``tpg_top`` with
``test_mode`` at 0, link 0 on free words and links 1 to 3 held in reset, and
``clear_loads.py`` follows ``link0_rst_n`` through logic to every flop that
it clears and on to every flop or gate latch that reads one of those. Each
such load that the pin does not clear gets its own free choice of the old or
the new value at the first core edge after the fall, which falls in a
core-low step. On release 1.2 it finds 341 such loads (320 row gate latches,
117 decoder bits, 113 calibration bits and 2 error bits). On release 1.3 it
finds 5, all inside the buffer's core side and ``link_reset_sync``. The
checks are that each count steps at most once and never both together, that
the watched row and the registers 0x140 to 0x143 and 0x146 change only with
an accepted step and then to the packet's whole data, that an accepted packet
closes at the same edge, and that a packet open at the fall is counted
within 8 edges.

Three further tasks treat the clear of the buffer's core side, which the
second stage of ``link_reset_sync`` drives and timing does not see. They give
every load of a cleared flop its own old-or-new choice at the edge after the
clear, which lands anywhere in that cycle, and check in addition that the
read register is zero just before the clear lands and that the word and the
sideband bits stay zero across it.

===================================== ===================================================
Task                                  Result (abc pdr)
===================================== ===================================================
``prove``, row 0x005                  pass, 37 s
``prove_threshold``, row 0x10F        pass, 46 s
``reach``                             cover reached, 96 s
``core_clear``, row 0x005             pass, 238 s
``core_clear_threshold``, row 0x10F   pass, 362 s
``reach_core_clear``                  cover reached, 59 s
``release_1_2``                       counterexample, ``a_counted_once`` at step 37
``check_nibble``                      counterexample, the fall held to the check nibble's
                                      cycle, ``a_commit_closes`` at step 51
``test_mode``                         counterexample on release 1.3 with the bypass,
                                      ``a_counted_once`` at step 45
``entries_at_clear``                  counterexample, the entries cleared from the core
                                      copy, ``a_read_word_zero`` at step 12
``entries_at_clear_commit``           the same without the new checks, ``a_row_whole``
                                      at step 49
===================================== ===================================================

The times are from one run on a loaded machine. ``core_clear_threshold`` has
taken from 161 to 362 s, so ``run.sh`` gives the two clear tasks 900 s each.
The proof watches only rows 0x005 and 0x10F, since with all 80 rows it did
not end within 300 s. It does not check the calibration stage, the readback
pipeline, the error bits, the Status clear or links 1 to 3, and the slice
memories are stubs. Link 0 runs at the core period, in step or half a period
off, its clock neither stops nor drifts, and the pin falls once and stays low.
The clear tasks assume that the reset tree reaches every cleared flop within
one period of its edge, and that the loads take the old values at that edge.
``word_good`` can differ across the clear when the tag reference is zero. A
zero word is never kept by the calibration stage, which we argue and did not
prove.

Buffer read age proof
~~~~~~~~~~~~~~~~~~~~~

``tests/proofs/buffer_read_age`` runs one real ``elastic_buffer`` with free,
independent clocks (``multiclock on``). The harness counts, for each entry,
the core edges since its last write, and checks that a load which the RTL
does not zero, while the buffer is locked, comes from an entry at least two
edges old and not written at the load's edge, and that a load which
``read_loaded`` marks as unused is zero. The link clock may stop, skip edges
and take any phase, but is never faster than the core clock. Resets come only
at power-up. It is a full proof: ``prove`` passes in 3 s and ``reach`` finds a
used load at the age limit in 120 s. On release 1.2 it ends in a
counterexample, a link that stalls after alignment and an entry read one edge
after its write. ``bad.sh`` lets the link clock run faster than the core and
gets a counterexample at step 50.

Release 1.4: buffer entries through a link reset
------------------------------------------------

Release 1.4 keeps the buffer entries through a link reset and stops the
read register one edge before the core side's clear (specification, section
Release 1.4). Its bench is release 1.3's with ``eco/bench_1_4.patch``.
RTL simulation cannot show the fault that it mends, since there every clear
lands between two edges, so the link 0 reset proof carries the test that
fails on release 1.3.

Bench cases
~~~~~~~~~~~

The bench models a link reset of an aligned link by the interface's rules
at the ports: the words that leave the buffer at E and E + 1 are taken, the
word at E + 2 and later ones read as zero, the aligned bit clears at E + 2
and the error bit sets at E + 3. It takes E at the ports, which is the same
as at the first flop only without the clock's insertion delay, and its own
setup window of 0.5 ns decides when the later outcome is allowed. Three
cases are new and fold into existing runs, so the sign-off command still
has twelve.

===================== ==================================================================
Test                  What it applies and checks
===================== ==================================================================
``reset_words``       Link 0 aligned, packet A open after its eighth nibble and packet
                      B's start nibble on the word that leaves at E or E + 1, with the
                      fall 1 to 2 ns before E or anywhere in the cycle: the rejected count
                      steps twice and no register changes. A's check nibble on either
                      word commits A. A Status clear acting at E + 2 takes the error
                      bit and the reset sets it again at E + 3. On links 1 to 3 the words
                      at E and E + 1 reach their frames with their samples.
``reset_aligning``    A link reset that falls after S\ :sub:`N` + 4 of a link's first
                      alignment is an aligned link's reset and sets the error bit. One
                      that falls between S\ :sub:`N` and S\ :sub:`N` + 4 stops the
                      alignment and leaves the bit clear.
``link_release``      A link reset released before the fourth core edge after the core
                      reset's release waits from the core's release.
===================== ==================================================================

The link reset model of ``link_reset``, ``reset_edges`` and
``reset_packets`` moved to the new edges, and so did the count of a packet
that a link reset cuts. The write pointer starts at the fourth link edge
after the release (the second in test mode), and the restart cases of
``resets_together`` start one edge earlier so that both of their outcomes
still occur. ``reset_packets`` now puts the check nibble on the word in the
read register, on the word at E + 1 (committed) and on the word at E + 2
(cut).

With this bench, ``signoff run signoff/tpg_eco5.toml --only
lock,design,bench,coverage,mutants`` passed the twelve runs (2.4 s of
simulation), 546 of 546 lines and 246 of 246 branches, and 30 of 30 mutants
over all modules and 19 of 20 in control logic. The survivor is 106,
``packet_open`` never reset, which the section Mutants and coverage shows
cannot change an output. On release 1.3's RTL with this bench, eight cases
fail: ``link_reset`` with 99 errors, ``reset_edges`` 36, ``reset_packets`` 43,
``reset_words`` 259, ``reset_aligning`` 12, ``resets_together`` 13,
``link_release`` 4 and ``clear_alignment`` 1. The bench also passed 30 seeds
of every run on release 1.4 in a Verilator build of its own. Of six hand
edits of the release 1.4 RTL it catches four (the pointer from the third
edge, the clear at E + 1, the stop at E + 1, the entries cleared at the
fall). It misses ``load_stop`` tied low and the lock no longer held back,
since both matter only when a clear lands late in the cycle, which neither
RTL nor the sign-off's gate simulation shows. The link 0 reset proof's bad
input ``no_load_stop`` fails on the first of them.

Link 0 reset proof on release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/proofs/link0_reset_commit`` now proves release 1.4 and expects
counterexamples on releases 1.3 and 1.2. ``clear_loads.py`` gives every load
of a flop that the pin clears its own old-or-new choice at the first core
edge after the fall, the write clock's loads included, and with ``--late`` a
second level: each bit taken at that edge while its D was changing may show
its value from before the edge to each of its loads at the next edge. On
release 1.4 the pin's clear reaches seven flops of the write side and the
core copy's first stages, and no entry. Two word checks join the commit
checks: from the edge after the fall a packet commits only from a word whose
bits 73:64 read as written before the fall (``a_commit_as_written``), and a
word written with a start bit leaves the open packet open
(``a_start_kept``). One entry, picked once by the solver, stands for all
eight, and eight lemmas are proven with the checks.

===================================== ===================================================
Task                                  Result (abc pdr, run 25)
===================================== ===================================================
``prove``, row 0x005, late loads      pass, 35 s
``prove_threshold``, row 0x10F        pass, 36 s
``prove_words``, the word checks      pass, 53 s
``reach``                             covers reached: packet B's start on the word
                                      loaded at the fall (step 47) and a commit at
                                      the fall (step 49), 42 s
``core_clear``, row 0x005             pass, 74 s, the clear from the third stage
``core_clear_threshold``, row 0x10F   pass, 60 s
``reach_core_clear``                  cover reached at step 34, 18 s
``release_1_3``                       counterexample, ``a_commit_closes`` at step 57
``start_lost``                        counterexample on release 1.3, ``a_start_kept`` at
                                      step 59: the clear drops only the start bit of
                                      packet B's first nibble, and packet A takes that
                                      nibble as its check
``settle_late``                       counterexample on release 1.3 with the commit
                                      checks alone, ``a_registers_whole`` at step 57
``release_1_2``, ``check_nibble``     counterexamples, ``a_counted_once`` at step 41 and
                                      ``a_registers_whole`` at step 53
===================================== ===================================================

``bad.sh`` expects counterexamples on five bad inputs: release 1.3 in test
mode, the two variants in which the core copy clears the entries, release
1.4 with its entries given back the write side's clear (``entries_cleared``,
``a_counted_once`` at step 37), and release 1.4 with link 0's load stop tied
low (``no_load_stop``, ``a_packet_ended`` at step 56). The whole ``run.sh``
took about 8 minutes and ``bad.sh`` 1 minute 44 seconds on a loaded machine.

The proof keeps release 1.3's limits. Link 0 runs at the core period in one
of two phases, the fall comes once between two core edges and the pin stays
low, and only rows 0x005 and 0x10F are watched. A late bit shows its value
from before the edge, never an arbitrary glitch, loads at the second edge
settle cleanly, and the entry being written at the fall gets no late
settling. The word checks cover bits 73:64, not the samples. The core-clear
tasks take the first-level choices at the pin without the late settling or
the word checks. The case of a fall inside the first stage's setup window is
covered only by the old-or-new choice at that stage.

Buffer read age proof on release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/proofs/buffer_read_age`` proves release 1.4 (3 s to 10 s), with the
harness taking each write from the entry that the one-hot select names and
``load_stop`` free, and still proves release 1.3. ``reach`` covers a used
load at the age limit on release 1.4, release 1.2 ends in a counterexample,
and ``bad.sh`` fails release 1.4 with a link faster than the core (run 25).

Reset order check
~~~~~~~~~~~~~~~~~

``scripts/check_reset_order.tcl`` (``make check-reset-order-LEVEL``) times
both of a link reset's paths into the core side through the clear arcs, at
slow and fast in sessions of their own with the level's extraction and 5%
OCV. For every pointer bit of every link it subtracts from the earliest
arrival of the pointer's clear at the synchronizer's first stage the latest
arrival of the pin's fall at the first stage of ``link_reset_sync``, the core
clock's skew between the two flops and both flops' setup and hold, and it
fails when any margin is not positive. ``tests/reset_order/bad_input.sh``
shows it failing on five bad inputs (a margin that no layout meets, an
unparsed margin, no database, a renamed first stage, a renamed pointer flop)
and passing its start. On release 1.4 the least margin is +0.831 ns at slow
and +0.301 ns at fast (link 1, run 25), and on release 1.3 it was +1.370 ns
and +0.530 ns. The check counts both flops' full windows and gives no credit
for the clock tree's common path, so it errs on the safe side. It does not
model crosstalk or the scan bypass.
