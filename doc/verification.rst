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
nine take about 1.4 s of simulation on the RTL, plus about 35 s to build.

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
                       addresses, the rejected count saturating, strobe errors
``core_reset``         Core reset alone in mid-traffic three times with a packet open,
                       and power-up, with the first strobe one to four edges after
                       release, ``frame_valid`` rising at S\ :sub:`0` + 274 exactly, and
                       ``counter_reset`` in the first cycle after release
``link_reset``         Each link reset alone, released in each of the four cycles of a
                       crossing, with every link early in its window; realignment at the
                       first strobe 8 cycles after release, error bits, a link 0 packet
                       in the first word after release, a second reset during the wait
``resets_together``    All resets together at their minimum lengths, asserted in each of
                       the four cycles of a crossing, from a running configured state
``window_edges``       d = -3.75 and +3.75 ns align and run a full slice with no error,
                       d = +9.4 and -9.4 ns never align and show their error bits
``grace``              A dead link clock and a link whose aligned bit stays low, at
                       power-up and after a core reset, flagged from crossing 16
``faults``             Link clocks stopped mid-crossing and restarted, a one-word skip and
                       repeat at a crossing boundary, link 0 stopped with a packet open,
                       recovery through link reset
``counter_reset``      Pulses on the strobe edge, between strobes, two between strobes,
                       at a slice's first and last crossings and mid-slice, and random
====================== ==================================================================

The workload run measures 4.0 cycles per frame and a latency of 274 cycles
with no spread, which the specification's goals take. Beyond the seed that
sign-off uses, seeds 1 to 40 and 100 to 114 of every run were run once and
passed.

Slice ownership
---------------

The write and read intervals of every macro are asserted in ``slice_control``
and ``slice_port`` in interval form, as the specification gives them, so every
run of the bench checks them. They were also seen to fire on a slice-level
test with an end pulse moved by one cycle and with a read of bank 1 in the
first window.

Mutants and coverage
--------------------

The sign-off command draws 30 mutants over all modules and 20 more in control logic. The latest draw caught all 30 and 17 of the 20. Survivors of the latest
draw and what we know of them:

=========================================== ====================================================
Mutant                                      Why no run sees it
=========================================== ====================================================
Word 0 tag check stuck true (link 3)        Every stop or slip that a bench can make also
                                            fails the pointer advance check, so the tag check
                                            alone adds nothing that a port can show
Pointer advance check stuck true (link 3)   The converse: the tag check on every word catches
                                            every fault that the advance check does
``packet_open`` without reset               A core reset also drops link 0's alignment, and
                                            that path closes the packet in the same cycle
=========================================== ====================================================

An earlier survivor, bit 0 of link 3's synchronized write position stuck at
one, only shows when word 0 is the older alignment candidate and the pointer
is even, so the link reset run now keeps every link early in its window.

Own checks
----------

``tests/fourstate/run.sh`` runs the synthesized netlist in Icarus from an
unknown start and checks that no output is X after any reset.
``tests/scan/run.sh`` flushes every scan chain of a placed or routed database
in shift mode. Each is described, with its seen failure, in runs/.
