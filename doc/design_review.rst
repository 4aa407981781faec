Hotelier-TPG design review
==========================

Before design work the plan was reviewed against the requirements by working
concrete cases through it and recomputing its budgets. Each fault below was
shown with a failing case, and the plan now carries its fix. A second review
of the alignment, stamp and link-check rules found cases 9 to 12, whose fixes
also narrowed the fixes of cases 2 and 5. Release 1.3's change, which moves
the link reset's core side onto a clock edge and changes the buffer's
crossing, was reviewed the same way, and cases 22 to 27 are its findings. No
target was eased. The bench results are from the runs of the bench at
seed 1, as the sign-off command runs them.

.. list-table::
   :header-rows: 1
   :widths: 3 30 9 30 22 6

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - With ``counter_reset`` at crossing 20 of a slice that starts at stamp
       1000, crossings 20 to 63 carried 1020 to 1063 instead of 0 to 43, and
       the last frame of every slice carried its stamp plus 128.
     - Breaks function
     - The frame builder keeps its own stamp counter, cleared through a
       one-bit delay line as long as the latency in crossings.
     - Bench run with ``counter_reset`` at random crossings and at a slice's
       first, middle and last crossing, every stamp against the model
     - ``counter_reset`` run passes
   * - 2
     - With a window of two link cycles either side, a marker at +2 is also
       at -2 of the next strobe, so a link could land one frame off unflagged,
       and 8 entries were one short.
     - Breaks function
     - Window narrowed to one link period either side (later to half, case 9),
       marker outside is a link error, 8 entries and E = 6 kept.
     - Runs with each link at both window edges and several clock phases, and
       one just outside that must raise the error bit
     - ``window_edges`` run passes
   * - 3
     - A link aligned at the early edge has word 0's entry overwritten one
       cycle after it is read, so a Gray full flag fires in steady traffic.
     - Breaks function
     - After alignment both pointers advance every cycle and the buffer never
       tests full or empty.
     - Early-edge run over a full slice with no link error
     - ``window_edges`` run passes
   * - 4
     - A slipped link or a stopped link clock repeats old crossings into the
       frames with the error bit clear, since 8 entries hold exactly two
       crossings.
     - Breaks function
     - A 2-bit crossing tag per word, checked with the marker, the pointer
       advance and the aligned bit. A failure acts like a link reset.
     - Runs that stop one link clock and slip one link by a word, each
       zeroing that link and setting its error bit
     - ``faults`` run passes
   * - 5
     - A strobe one cycle after a link reset rises comes before the link's
       domain leaves reset, so the link cannot align, and every error bit is
       set at power-up.
     - Breaks function
     - The link aligns at the first strobe at least 8 core cycles after
       release. Error bits only for links that were aligned (extended by
       case 12).
     - Link reset released in each of the four cycles of a crossing, first
       aligned frame and error bits checked
     - ``link_reset`` run passes
   * - 6
     - After a core reset the first frame leaves 274 cycles after the first
       strobe, not a slice after release, and bank 1 had a read interval with
       no write before it.
     - Minor
     - ``frame_valid`` rises with beat 0 of the first strobe's frame, bank 1
       is idle in the first window, intervals are checked from the first
       W.beg and not in reset.
     - Core reset alone at power-up and mid-window, interval assertions on,
       ``frame_valid`` checked to the cycle
     - ``core_reset`` run passes
   * - 7
     - An SRAM clock 0.8 ns early leaves about 0.1 ns of DIN hold at slow,
       where the hold grows to 1.07 ns, and less than the 0.41 ns hold at
       fast.
     - Costs margin
     - The SRAM clock offset is planned at about 1.2 ns at slow and 0.55 ns
       at fast.
     - First clock-tree run, hold on every SRAM input and the offset at both
       corners
     - Run 16: the SRAM clocks lead the register mean by 1.17 to 1.20 ns at slow and 0.54 to 0.57 ns at fast, and every SRAM input meets hold at all three corners, the worst by 0.056 ns at fast
   * - 8
     - Each delay cell swapped one for one in the ECO loses about 0.45 ns of
       hold and needs about four more buffers, so 460 delay cells would use up the
       whole 6%.
     - Costs margin
     - Hold is kept structural, fewer than 200 delay cells in the frozen
       block, about 0.2 ns setup slack at slow where cheap.
     - Frozen run's delay-cell and hold-buffer counts, ECO record's change
       count against 6%
     - Run 17, the release: no delay cell, hold buffers 3.79% of cell area, setup +0.139 ns at slow. The ECO changed 29 instances beyond its 12,085 swaps (0.05%), with hold buffers at 3.73%
   * - 9
     - A link outside the alignment window could join the wrong crossing with
       no error, because the synchronizer adds a cycle of uncertainty and
       legal links then took all four positions of a crossing.
     - Breaks function
     - Legal window narrowed to half a link period either side, and only the
       two matching pointer positions are accepted, so a word one period or
       more off is rejected.
     - Window-edge and outside-window runs
     - ``window_edges`` run passes
   * - 10
     - A ``counter_reset`` pulse between two strobes was lost, since the
       delay line is stepped only by the strobe.
     - Breaks function
     - The pulse is held until the next strobe, whose crossing gets stamp 0,
       as the interface states.
     - ``counter_reset`` run
     - ``counter_reset`` run passes
   * - 11
     - A link clock that stops within a crossing put old words into a frame,
       since only word 0's tag was checked.
     - Breaks function
     - The crossing tag is compared on every word, and the link reads as zero
       from the first mismatch.
     - Stopped-clock run
     - ``faults`` run passes
   * - 12
     - A link that never aligns after a core reset was reported as healthy.
     - Breaks function
     - After a grace period of 16 crossings from the first strobe, an
       unaligned link sets its error bit.
     - Power-up grace run
     - ``grace`` run passes

Release 1.1
-----------

The plan for release 1.1 (the stamp preset by functional ECO, and spare
cells) was reviewed the same way, by working cases through the preset rule,
the ECO's steps and the budgets. With P = 0 the counter behaves as release
1.0, a core reset clears P and the delay line together, and the 12 preset
nets have most of their cycle to spare at slow with the update's
capacitance. The five faults below were found, and the plan carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 3 30 9 30 22 6

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 13
     - The frozen synthesis settings use only the platform's don't-use list,
       so a resynthesis of the patched RTL maps the new cones onto
       ``sg13g2_inv_1`` and ``sg13g2_buf_1`` again, and the withdrawn-cell
       check fails on the new level.
     - Blocks sign-off
     - The patched RTL is synthesized with the withdrawn cells added to the
       don't-use list, and with ``sg13g2_buf_2`` as the port buffer in place
       of the withdrawn minimum buffer.
     - Withdrawn-cell check on the final and on the synthesized netlist of
       ``tpg_eco2``
     - Run 19: none in either netlist
   * - 14
     - Scan flops are swapped in by the flow after synthesis, so the copied
       cones bring 12 plain flops clocked from the port, off every chain, and
       stitching all 12 into one chain breaks the one-flop balance of the core
       chains.
     - Blocks sign-off
     - The ECO makes them scan flops on the ``scan_en`` tree, hangs their
       clocks and resets on nearby leaf nets with room under the fanout limit,
       and inserts them into the nearest core chain with the chain boundaries
       shifted so that the eight core chains stay within one flop.
     - Scan flush through all twelve chains and the floorplan check's scan
       items on ``tpg_eco2``
     - Run 19: 12 chains flush, core chains 1027 to 1028
   * - 15
     - A spare flop with every input tied is an unclocked register to timing
       in both modes and a flop off every chain to the scan check.
     - Blocks sign-off
     - Each spare flop's clock pin joins a leaf net of the core tree with room
       under the fanout limit, only its data, scan and reset inputs are tied,
       and the scan checks exclude the ``spare_`` prefix with that reason.
     - The sign-off run on ``tpg_eco2``, and the scan checks seen to fail on
       spare flops without the exclusion
     - Run 19: sign-off timing and clocks pass; both scan checks failed on the spares before their exclusion
   * - 16
     - The README gave 62,000 as a ceiling on placed cells, which the patch
       and 1% of spares exceed.
     - Costs a stated target
     - The README and the ECO record state the placed count as measured, and
       the size check's bound as the tool applies it, 1.5 times the planned
       62,000 on the synthesized cells without buffers and ties.
     - The ECO record's cell counts by class
     - Run 19: 62,130 placed, 42,425 synthesized without buffers and ties
   * - 17
     - A restart at crossing 100 with P = 5, a write of 9 at crossing 120 and
       a restart at crossing 130 give crossing 100 the stamp 9, since its stamp
       is loaded 68 crossings later. Keeping P per crossing would cost 816
       flops.
     - Breaks function if P is taken at ``counter_reset``
     - A restart takes P as held at the edge that loads its stamp, which the
       interface states, and nothing is kept per crossing.
     - ``stamp_preset`` and ``preset_reset`` runs: writes that take effect on
       the edge before, at and after the load, and two restarts in flight
       with a write between them
     - Both runs pass on the patched RTL and fail on release 1.0's

Release 1.2
-----------

The plan for release 1.2 (the error bits cleared by a metal-only ECO with the
spares) was reviewed by reading it against the requirements, the interface,
the RTL and the sign-off command's notes on ECOs. A set and a clear on the
same edge, clears during a link reset, during misalignment, after a core
reset, by a cut packet or in shift mode, the equivalence of the patch and the
frozen check with the base layers kept came out right. The four faults below
were found, and the plan carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 3 30 9 30 22 6

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 18
     - Link 2 slips at word 0 of crossing M, its bit sets at
       S\ :sub:`M` + 7, it aligns again at M + 4, and frames M to M + 3 carry
       zeros for it. Their headers carry the bit as held when they are read,
       about S\ :sub:`M` + 270, so a clear written 80 cycles after the slip
       sends them with the bit at 0. Keeping the flag per crossing would take
       about 264 flops.
     - Breaks function at the frame output
     - The interface states that a clear reaches every frame read after it,
       and that a controller clears link L no earlier than 70 crossings after
       its aligned bit reads 1 again.
     - ``clear_slip``: a clear 80 cycles after the slip and one 70 crossings
       after the realignment
     - Passes on the release 1.2 RTL: frames M to M + 3 lose the flag in the
       first case and keep it in the second
   * - 19
     - A link that never aligns after a core reset is flagged only by the
       check at crossing 16, so a routine clear of every bit would hide it
       for good.
     - Breaks function
     - A link's bit clears only while the link is aligned.
     - ``clear_alignment``: link 3 held out of alignment from the core reset
       through a clear of every bit, checked in the readback byte and the
       headers
     - Passes on the release 1.2 RTL, fails on release 1.1's
   * - 20
     - Built from spares over two islands, the decode of the write takes its
       inputs about 3 ns after the clock, and the 1.4 mm wire and the clear
       terms add about 2.2 ns more, about 7 ns in all against 7.275 ns.
     - Blocks sign-off at slow
     - The decoded clear is registered in a spare flop beside the decoder,
       so a clear takes effect at S\ :sub:`N` + 8 + j. The data bits hold for
       five cycles after the accept, which an assertion in the RTL checks.
     - The clear paths' slack at every corner on the level's own extraction,
       and ``status_clear``'s case of a second packet right behind a clear
     - See the ECO record of release 1.2
   * - 21
     - The worst setup path of release 1.1 (+0.027 ns at slow, into
       ``u_tower_summer_1.linear[13]``) runs through two of release 1.0's
       detoured nets where the clear wires pass. An incremental reroute cost
       it 0.047 ns in release 1.1, and a new wire on the next track adds
       about 3 fF.
     - Blocks sign-off at slow
     - The patch nets are routed in sessions of their own with every other
       net held as special wiring, keep a track away from the 23 detoured
       nets and cross them at right angles, and are spliced back. Every other
       net's wiring is compared with release 1.1's.
     - The sign-off command's count of rerouted nets, each named in the ECO
       record, and the path's slack before and after
     - See the ECO record of release 1.2
   * - 22
     - Release 1.3. A link reset's write side clears the entries as the pin
       falls, a few nanoseconds before the read register's next load, so
       that load can take a mix of a word and zero. Packet A with eight
       nibbles and packet B's start in A's check position: a mix that drops
       only the start bit lets A commit with B's opcode as its check.
     - Breaks function in a rare case
     - Release 1.4 keeps the entries through a link reset and writes them
       only through a one-hot select that the reset clears (case 28).
     - Task ``start_lost`` of the link 0 reset proof ends in this
       counterexample on release 1.3, and ``prove_words`` passes on 1.4
     - Closed in release 1.4
   * - 23
     - Release 1.3. The path from ``link_reset_sync``'s second stage through
       the buffer's clears into the decoder is not timed, since clear arcs are
       off in OpenSTA and in sign-off. With them on, it misses the period by
       1.3 ns at slow on the frozen block's routed layout.
     - Costs margin, unchecked by sign-off
     - None needed: the read register holds zeros when its clear lands, and
       the other cleared flops reach the loads that a link reset leaves alone
       only through that word or as single bits whose both values are allowed.
     - Tasks ``core_clear`` and ``core_clear_threshold`` of the link 0 reset
       proof, and its bad input ``entries_at_clear``
     - Passes
   * - 24
     - Release 1.3. With ``test_mode`` at 1 the core copy of a link reset
       bypasses its stages, so a fall between edges reaches the decoder's
       loads again: with the fall 0.1 ns before the commit edge part of a
       packet can commit.
     - Breaks an interface rule in test mode
     - The interface gives the whole-or-nothing rule for functional mode
       and asks the tester to lower a link reset away from the ``core_clk``
       edges in test mode, as for a release.
     - Bad input ``test_mode`` of the link 0 reset proof ends in a
       counterexample, as it should
     - Stated
   * - 25
     - Release 1.3. A link at d = -3.0 ns whose clock holds one edge runs on
       at +4.5 ns and is never flagged, against "every stop is caught".
     - Interface text
     - The interface's rule covers every stop or jump that puts d 9 ns or
       more from the strobe. A move that leaves d within 3.75 ns is not
       flagged and leaves the words correct, and one between 3.75 and 9 ns
       follows the window table.
     - ``window_drift``, ``window_jumps``
     - Passes
   * - 26
     - Release 1.3. A Status clear that acts at the first edge after a link
       reset's fall now lands, since the aligned bit clears one edge later,
       and the reset sets the bit again at the next edge or the one after.
     - Interface text
     - The interface counts a link as in reset from the edge at which its
       aligned bit clears.
     - No bench case yet
     - Stated, not simulated
   * - 27
     - Release 1.3 at first had no bench of its own, and release 1.2's
       tolerant windows passed both releases' link reset edges.
     - Leaves the change untested
     - ``eco/bench_1_3.patch`` with six new tests and exact edges in four
       existing ones.
     - The bench's new tests fail on release 1.2's RTL
     - Passes on release 1.3

Release 1.4
-----------

The change of release 1.4 was worked through its RTL and the interface edge
by edge, with a small simulation of both releases' buffers and resets, and
case 28 came from reasoning while it was drawn. These came out right: the
words at E and E + 1 taken whole and the word at E + 2 zero when the clear
lands, a minimum link reset whose first edge is caught late, the cleared
Gray pointer reaching only the stopped load and cleared flops, the half
written entry at least three entries ahead of any load up to E + 2, the
restart with stale entries that alignment never takes, a link reset rising
within two core edges of the core reset's rise, the core reset alone and
both resets together, test mode and scan shift, and a Status clear acting
at E + 2 or E + 3. The faults below were found.

.. list-table::
   :header-rows: 1
   :widths: 3 30 9 30 22 6

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 28
     - Release 1.4 as first drawn kept the entries and left the clear at
       E + 1. The word loaded at E + 1 is then a live word, and the clear's
       path, which misses the period by 1.3 ns at slow, reaches the
       decoder's loads at E + 2 partly, so a packet can half commit again.
     - Breaks function in a rare case
     - A third stage in ``link_reset_sync``. The second stage stops the read
       register's loads at E + 2, and the clear follows just after E + 2, so
       the register holds zeros when it lands.
     - Tasks ``core_clear`` and ``core_clear_threshold`` with the clear from
       the third stage, and the bad input ``no_load_stop``
     - Passes
   * - 29
     - A link reset that rises between the third and fourth core edges after
       the core reset's rise makes the first stage high at one edge only, so
       the second and third never overlap and the core side is not cleared.
       The link aligns 46 to 52 ns after its rise, against the interface's 8
       cycles.
     - Interface text
     - The interface counts such a rise, before the fourth edge, as the core
       reset's rise. Nothing is lost by joining early, since alignment still
       needs three writes and a marked word.
     - ``link_release``
     - Passes
   * - 30
     - A link reset that falls between S\ :sub:`N` + 4 and S\ :sub:`N` + 5 of
       the crossing at which the link aligns comes too late to stop the lock
       at S\ :sub:`N` + 6. The aligned bit is 1 for a cycle and the error bit
       sets, against the row "Link reset during alignment".
     - Interface text
     - The interface states that a fall after S\ :sub:`N` + 4 resets an
       aligned link. Stopping the lock earlier would need the first stage's
       output, which only a synchronizer may read.
     - ``reset_aligning``
     - Passes
   * - 31
     - The interface's section Modes and the specification still gave
       release 1.3's test-mode restart, a write at the first link edge after
       the rise, and an example that aligns at crossing N only with it.
     - Interface text
     - Both now give the arming edge and the second edge's write, and the
       example starts at the first of the four edges.
     - ``resets_together`` (test-mode restarts)
     - Passes
   * - 32
     - A lock due at the clear's edge, with the fall between S\ :sub:`N` + 3
       and S\ :sub:`N` + 4, sets ``locked`` at E + 2 and the clear takes it
       back as it lands. The pulse lasts as long as the clear takes, which
       timing does not see, and can flag a link that never aligned.
     - Breaks function in a rare case
     - ``load_stop`` holds back the lock.
     - The review's own simulation; no bench case, since RTL simulation
       gives the pulse no width
     - Fixed, simulated
   * - 33
     - The specification said that the core side reads none of the kept
       words after a restart. With the pointer at 0 to 3, entries 4 to 7
       count as shown written and the read register loads them before the
       link aligns.
     - Document text
     - The words are masked while the link is not locked, and alignment
       takes its candidates only from entries written since the restart.
       The specification now says so.
     - ``prove_words`` of the link 0 reset proof (``a_commit_as_written``)
     - Stated
   * - 34
     - When the fall lands in the first stage's setup window at E, the load
       at E + 2 uses the pointer sampled at E. That sample is from before
       the fall only while the pointer's clear reaches the synchronizer
       after the pin reaches the first stage.
     - Costs margin, unchecked by sign-off
     - ``make check-reset-order-LEVEL`` measures that order on the final
       database at slow and fast.
     - Least margin +0.831 ns at slow and +0.301 ns at fast (run 25)
     - Passes
   * - 35
     - The interface took E at the ports. The core clock reaches the link
       reset's first stage about 2 ns after it leaves the port, and the pin
       a few tenths, so a fall shortly after a port edge is sampled at that
       edge.
     - Interface text
     - The interface takes E at the first stage and gives the window at the
       ports, 2.1 ns at slow and 0.9 ns at fast.
     - The bench takes E at the ports and keeps its falls out of that window
     - Stated
