Hotelier-TPG specification
==========================

Hotelier-TPG is the calorimeter trigger-primitive time-slicer of the front-end
aggregator chip. It takes 64 channels from four front-end ADC links, moves each
link onto the core clock, calibrates every sample and stores the samples in
ping-pong slices of 64 beam crossings. A closed slice is read back exactly one
slice later, and for every crossing the block sends one 512-bit frame with a
header, 16 tower sums and up to ``HIT_SLOTS`` zero-suppressed hit tokens to the
trigger serializers. The block is built flat on IHP SG13G2 with a 7.5 ns core
clock, eight ``RM_IHPSG13_1P_256x64_c2_bm_bist`` macros and about 31,000 placed
cells, and is then carried through the kit's late update by ECO.

What is seen at the ports and registers, cycle by cycle, is given in
"Hotelier-TPG interface". This document gives the structure behind it, the
floorplan, the clocking and the budgets.

Data flow
---------

Each link delivers one 72-bit word per link cycle, four 16-bit samples and an
8-bit sideband (see "Hotelier-TPG interface", section Link word). Word j of a
crossing carries channels 4j to 4j+3 of its link, so one word is exactly one
tower. A crossing is four core cycles.

Per link, a port register in the link clock feeds an elastic buffer that hands
the words to the core clock, aligned to the crossing strobe. Two calibration
stages subtract the pedestal and apply the threshold, and the calibrated word
is written into the link's slice memory. Slices are global, so all four links
switch banks in the same cycle and the four banks being read deliver the same
crossing and word together. In read cycle j of a crossing the tower summer of
link L finishes tower 4L+j, and the zero suppressor sees 16 samples, four from
each link, in stream order s = 16j + 4L + k. The frame builder joins the
header, the towers and the tokens and sends the frame as four 128-bit beats.

====================== ====================== ========== ====== =====================================================
Unit                   Module                 Clock      Copies Job
====================== ====================== ========== ====== =====================================================
Link input             ``link_input``         linkN_clk  4      Port register, write side of the elastic buffer
Elastic buffer         ``elastic_buffer``     both       4      8 x 74 buffer with Gray pointers, alignment, checks
Configuration          ``config_decoder``     core_clk   1      Packets from link 0, register writes, readback
Calibration tables     ``calibration_table``  core_clk   4      Pedestal per channel and gain range, threshold per
                                                                 channel, 12 bits each
Calibration            ``calibration``        core_clk   4      Pedestal subtraction with floor at zero, threshold
Slice control          ``slice_control``      core_clk   1      Window counter, bank select, interval pulses
Slice port             ``slice_port``         core_clk   4      Write register for both banks, read mux, read register
Slice memory           ``slice_ram``          core_clk   8      SRAM wrapper, BIST pins tied off, ``A_DLY`` high
Tower summer           ``tower_summer``       core_clk   4      Gain shift, four-channel sum, scale, saturate
Zero suppressor        ``zero_suppressor``    core_clk   1      Hits of a crossing into ``HIT_SLOTS`` tokens
Frame builder          ``frame_builder``      core_clk   1      Stamp counter, frame, beats, ``frame_valid``
Wrappers               ``clock_gate``,        any        many   The only modules that name kit cells or
                       ``sync_cell``,                            synchronizer flops
                       ``reset_sync``
====================== ====================== ========== ====== =====================================================

The top module is ``tpg_top``. ``HIT_SLOTS`` (written S in this document) was
planned at 10 and is 8 after the first synthesis, as described under Size
below.

The frame builder keeps its own 12-bit stamp counter, stepped once per frame.
``counter_reset`` is held until the next strobe and then enters a one-bit delay
line stepped by the strobe and as long as the latency in crossings, so the
frame of the reset crossing restarts at the stamp preset (0 in release 1.0)
wherever it falls in a slice. The
stamp rules themselves are in "Hotelier-TPG interface", section Crossing stamp
and counter_reset.

Pipeline and latency
--------------------

We count in edges of ``core_clk``. S is the edge that samples the strobe of a
crossing. Word j (0 to 3) of the crossing follows word 0 by j edges at every
stage, so the table gives word j's edge. The slice window is the only
long stage. A word written at window offset o = 4n + j (n the crossing's index
in its slice) is read back at offset o of the next window, exactly 256 cycles
later.

============================================================ =========== ======
Stage                                                        Edge        Cycles
============================================================ =========== ======
Strobe port register                                         S           0
Alignment window, buffer write, pointer synchronizer,        S+6+j       6
buffer read register
Calibration stage 1, pedestal                                S+7+j       1
Calibration stage 2, threshold                               S+8+j       1
Slice write register (address, data, enables at the pins)    S+9+j       1
SRAM write                                                   S+10+j
Same register presents the read address                      S+265+j     256
SRAM read                                                    S+266+j     1
Read register after the bank mux                             S+267+j     1
Last word of the crossing (j = 3) in the read register       S+270       3
Compaction, tower sums, hit count and overflow ready         S+273       3
Frame header and beat 0 register                             S+274       1
Total                                                                    274
============================================================ =========== ======

The bound is 280 cycles, so six cycles are left for wire pipelining. There is
no stall anywhere after the elastic buffer, so the latency is 274 for every
crossing. Any change to this table goes back through review.

Beats 1 to 3 load at S+275 to S+277. At S = 10 the tokens start at frame bit
272, in beat 2, but at S = 11 and 12 the header is short enough that the
first token reaches into beat 1. The zero suppressor therefore finishes its
slots in time for beat 1 at S+275, whatever S is chosen.

Slice ownership
---------------

Each link owns two macros, bank 0 and bank 1. Window w is the 256 cycles in
which crossings 64w to 64w+63 are written. It writes bank (w mod 2) and reads
the other bank, which holds window w-1. We write the ownership of a macro m in
the interval style of "Temporal Logic and Hardware Specification", section
Behavior Descriptions Using Intervals.

Macro m has a write interval W\ :sub:`m` and a read interval R\ :sub:`m`, each
with a begin pulse and an end pulse (W\ :sub:`m`.beg, W\ :sub:`m`.fin,
R\ :sub:`m`.beg, R\ :sub:`m`.fin). An interval is true in the cycles in which
the macro's pins carry its writes or its reads, from the begin pulse to the
end pulse with both included. For window w, W of the written bank is true in
the cycles after edges S\ :sub:`64w` + 9 to S\ :sub:`64w` + 264, and R of the
same bank in the cycles after S\ :sub:`64w` + 265 to S\ :sub:`64w` + 520.

The formulas use the reference's notation (``[]`` always, ``<>`` sometime,
``o`` next, ``U`` until, ``~``, ``/\``, ``\/``, ``->``, ``<->``). We write
``o^k P`` for k nested ``o``. The reference's definition of an interval is for
a single execution, so the pulses below use its repeating form. For X = W and
X = R of every macro m:

.. code-block:: text

   [](X.beg -> o ~X.beg),  [](X.fin -> o ~X.fin)       unit pulses
   [](~X -> (~X U X.beg)),  [](X.beg -> X)             X starts with X.beg
   [](X.beg -> (X U X.fin))                            X holds up to X.fin
   [](X.fin -> (X /\ o ~X))                            X.fin is the last cycle
   [](X.beg <-> o^255 X.fin)                           256 cycles long

The ownership of macro m and its pins:

.. code-block:: text

   [](W.fin <-> o R.beg)                               read follows the write
   [](R.fin -> o W.beg)                                next write follows
   [](~(W /\ R))                                       never both
   [](A_WEN -> W),  [](A_REN -> R)
   [](A_MEN -> (W \/ R))

Slices are global, and from the second window on the two banks of a link are
complementary. With m = (L, b) for bank b of link L:

.. code-block:: text

   [](W[L,b] <-> W[0,b]),  [](R[L,b] <-> R[0,b])
   o^256 [](W[L,0] <-> R[L,1]),  o^256 [](R[L,0] <-> W[L,1])

The formulas are evaluated from the first W.beg after reset, which is
W[L,0].beg in the cycle after edge S\ :sub:`0` + 9. In that first window
bank 1 is idle, so its first interval is a write:

.. code-block:: text

   W[L,0].beg
   (~W[L,1] /\ ~R[L,1] /\ ~A_MEN[L,1]) U W[L,1].beg
   o^256 W[L,1].beg

Nothing is checked while ``core_rst_n`` is low, since a reset abandons an open
interval without its end pulse. After each release they start again at the
first W.beg that follows. From the release up to that W.beg, no macro has
``A_MEN``, ``A_WEN`` or ``A_REN`` high. For example, with S\ :sub:`0` at edge 100, bank 0 writes in
the cycles after edges 109 to 364 and reads after 365 to 620, then writes
again from 621 on. Bank 1 is idle up to edge 364, writes after 365 to 620 and
reads after 621 to 876.

These properties are written as SVA in ``slice_control`` (pulses, intervals,
lengths, order, exclusion, first window) and in ``slice_port`` (the pin
properties of its two macros). Each is disabled while the domain reset is low
and armed at the first W.beg, so every bench run on the RTL checks them. The
bench checks the pin properties again on its own, at every macro and on
every netlist, with W and R built from its own S\ :sub:`0` and a monitor in
the macro's simulation model. It also checks the port-side consequences,
which are constant latency, frames in crossing order and every stamp as the
reference model gives it.

Elastic buffer and alignment
----------------------------

Each elastic buffer holds 8 entries of 74 bits, the link word and a 2-bit
crossing tag that the write side counts from the markers. The write pointer is
a 3-bit Gray count in the link clock, and the core side samples it through a
two-stage ``sync_cell``. The read pointer is set each time the link aligns, so
that word 0 of each crossing reaches the buffer read register at S+6. From
then on both pointers advance every cycle and the buffer never tests full or
empty, because an aligned link keeps a fixed distance between them. From
release 1.3 the core side checks that distance on every word, as section
Release 1.3: link window and link reset explains.

The legal window is half a link period either side of the strobe, and a link
is checked on every word that leaves its buffer. A failed check zeroes the link
from that word on and sets its error bit, and the link aligns again after an
8-cycle wait. A link that has not aligned by crossing 16 after a core reset
sets its error bit too. The exact rules are in "Hotelier-TPG interface",
sections Alignment window, Alignment and link checks, and Link error bits.

Alignment accepts only two pointer positions. The port register samples word 0
at time d relative to the strobe edge S, and the buffer writes it one link
cycle later, at d + 7.5 ns. Let p be the entry that word 0 goes to, so its
write moves the write pointer to p+1 and the write of word 1 to p+2. The
synchronizer's first stage samples the pointer at S+2, 15 ns after S. The link
can align only when one of the two entries written last (pointer minus 1 and
minus 2) holds a word with the marker and the aligned bit.

======== ===================== ===================== ============= ==========================
d (ns)   Word 0 written (ns)   Word 1 written (ns)   Pointer seen  Candidates, outcome
======== ===================== ===================== ============= ==========================
-3.75    3.75                  11.25                 p+2           words 1 and 0, accepted
0        7.5                   15.0, on the edge     p+1 or p+2    word 0 either way,
                                                                   accepted
+3.75    11.25                 18.75                 p+1           words 0 and 3 of N-1,
                                                                   accepted
+8       15.5                  23.0                  p             words 3 and 2 of N-1,
                                                                   rejected
-8       -0.5                  7.0 (word 2 at 14.5)  p+3           words 2 and 1, rejected
======== ===================== ===================== ============= ==========================

For any d within one link period of the strobe, the pointer seen at S+2 has
moved one or two words past word 0, so the two candidate entries always hold
word 0, whichever way the synchronizer resolves. A word one link period or
more off is in neither candidate and is rejected. Near 7.5 ns the pointer
update meets the sampling edge, which is the band in which the interface
allows either outcome.

The table assumes that both clocks reach the buffer with the same delay. In
the layout the boundaries move by the difference between two delays, the link
clock's insertion delay plus the pointer's clock-to-output and wire delay, and
the core clock's insertion delay at the first synchronizer stage. The
interface's band from 7.5 to 8 ns holds only while this difference stays
within about 0.5 ns, less the flop's setup and hold window, at both corners.
The set_max_delay on the crossing does not imply it, so the difference is
measured for every link at both corners on the final database of every
level, with that level's extraction (``make check-link-gap-LEVEL``).

Configuration
-------------

Packets ride link 0's sideband after the elastic buffer, so every register is
in the core domain and no configuration path crosses a clock boundary. The
packet format, the register map and the cycle at which a write takes effect
are in "Hotelier-TPG interface", sections Packets, Registers and Where requests
meet.

``config_decoder`` takes link 0's start, valid and nibble bits from the buffer
read register, assembles the nine nibbles, checks them and issues one write
per accepted packet. The write port is a one-cycle strobe with a 10-bit
address and 16 bits of data, shared by the four ``calibration_table``
instances, and each table decodes its own link's rows. The decoder holds the
gain shifts, the tower shift, the control register, the readback select, the
stamp preset (release 1.1), the status bits and the packet counts itself.

Each ``calibration_table`` holds 64 pedestal rows and 16 threshold rows of 12
bits, 3,840 flops over the four links. Every row sits behind a ``clock_gate``
whose enable is that row's write strobe. The lookup for the calibration stage
selects four pedestals by word index and gain range and four thresholds by
word index. The tables sit in their link's strip beside the calibration stage,
so the wide lookup multiplexers stay local and only the write bus and the
readback bus leave the strip. The readback select drives a pipelined
multiplexer over every register, and the frame builder takes its byte at the
edge that the interface gives.

Resets
------

``core_rst_n`` resets the core domain, and ``linkN_rst_n`` resets link N's
domain and the core side of its buffer. Each reset is asserted asynchronously
and released through its own ``reset_sync``, one per domain in its own clock,
plus one per link in the core clock for the core side of that link's buffer.
Every flop of a domain has an asynchronous clear, so its state is cleared
as soon as the reset pin falls, with or without a running clock. There are
two exceptions. From release 1.3 the core side of each link's buffer takes
its link reset through ``link_reset_sync`` and is cleared at a ``core_clk``
edge, and from release 1.4 the buffer entries have no reset at all. The SRAM
contents and the entries are not cleared and need not be, because a bank is
read only in the window after it was written, and an entry only after the
synchronized pointer shows it written.

================== ================================== ==========================
Reset              Clocks it must clear               Minimum low time
================== ================================== ==========================
``core_rst_n``     ``core_clk``                       3 edges of ``core_clk``
``linkN_rst_n``    ``linkN_clk``, ``core_clk``        3 edges of ``linkN_clk``
                                                      and 3 edges of ``core_clk``
================== ================================== ==========================

These lengths come from the two-stage synchronizers, not from the clear.
Every other flop that holds state has an asynchronous clear, both stages of
each reset synchronizer included, so the state is cleared as soon as the pin
falls. The stages of each ``link_reset_sync`` (release 1.3, three from
release 1.4) are cleared by the core reset instead and sample the pin, and
three ``core_clk`` edges let them take the fall even when the first stage is
caught changing at the first edge.
A synchronizer whose source is cleared by the reset, such as the core side's
copy of a link's Gray pointer, needs two edges of its own clock to pass the
cleared value and one more for a first stage caught changing when the pin
fell. Three edges of every clock that a reset clears therefore leave no value
from before the reset in flight in any synchronizer, whether or not the
synchronizer's own flops are cleared. After the pin rises, each reset
synchronizer holds its domain in reset for two more edges, so the first edge
at which the domain acts on an input is the third. With ``test_mode`` at 1
the synchronizers are bypassed and it is the first, as section Modes
explains. No data crosses from the core domain into a link domain, so
``core_rst_n`` needs no link clock edges.

With ``core_rst_n`` alone, the frame outputs go to zero and stay low until
beat 0 of crossing 0. Crossing 0 is the first strobe sampled at or after the
third ``core_clk`` edge following release. The links keep writing, an open
packet is dropped, every register returns to zero (the stamp preset too) and
the stamp counts from zero. Each link aligns at the first crossing at least 8 core cycles after
release, so the first frames can carry zeros for links that are still waiting.

With ``linkN_rst_n`` alone, link N's write side and the core side of its
buffer are cleared, except the entries, and the link's samples read as
zero. Its error bit is set
if it was aligned when the reset fell. The other links and the frames run on,
and link N aligns again at the first crossing at least 8 core cycles after its
reset rises.

With both together, the block starts as after power-up. The resets may be
released in any order, and each link waits 8 core cycles after the later of
the two rises. A link reset that rises before the fourth core edge after the
core reset's rise counts as rising with it (the third in release 1.3), since
the stages of ``link_reset_sync`` sample the pin only from the third edge. While a domain is in reset no port accepts a transfer into it,
so link words are not written, and the strobe, ``counter_reset`` and packet
nibbles are ignored.

Modes
-----

There are two modes. In ``func`` every clock runs at 7.5 ns and ``scan_en``
and ``test_mode`` are low. In ``shift`` every clock runs at 40 ns, both are
high, every clock gate is open and the reset synchronizers pass their reset
input straight through, so the tester controls every asynchronous clear from
the pins.

The bypass is there for scan test. In functional mode the reset of each
domain comes from the second flop of its ``reset_sync``, two clock edges
after the pin rises. Both flops are scan flops in the domain's chain, so
they hide the pin from the clears behind them. A reset could then be
released only with clock edges, which also shift or capture the chains, and
a shift could pulse a domain's reset. With ``test_mode`` at 1 the tester
drives each domain's reset straight from its pin. It can assert and release
a reset with every clock stopped, and so test the reset nets and the
asynchronous clear of every flop, for example by shifting in ones, pulsing
the reset and shifting out the zeros that the clear left.

The bypass changes only the release. With ``test_mode`` at 1 a domain leaves
reset at the rise of its pin and not two edges later. The core domain acts
on the first ``core_clk`` edge after ``core_rst_n`` rises, and link N's write
side arms on the first ``linkN_clk`` edge after ``linkN_rst_n`` rises and
writes from the second (from the first up to release 1.3). Every
time that the interface counts from a rise therefore comes two edges
earlier. For example, S\ :sub:`0` can be the first edge after the rise of
``core_rst_n``, and a link can align at a crossing that comes 6 core cycles
after the later rise instead of 8. "Hotelier-TPG interface", section Modes,
gives the rules at the ports.

``test_mode`` is static. It may change only while ``core_rst_n`` and every
``linkN_rst_n`` are low, and it keeps its value until they are all low
again. Both inputs of each bypass are then low when it switches, so no reset
net pulses. No synchronizer protects a release in test mode, so the tester
must raise a reset pin away from the edges of every clock that the reset
clears, for example with those clocks stopped. The minimum low times of
section Resets hold in both modes.

The design has full scan. The flow stitches twelve chains after synthesis.
Chains 0 to 3 hold the flops of ``link0_clk`` to ``link3_clk`` (about 700
each) and chains 4 to 11 the core flops (about 1,000 each). Each chain holds
one clock's flops, so no chain needs a lockup latch. The SRAMs are not in the
chains, and their BIST pins are tied off in ``slice_ram``.

Clock gates are ``clock_gate`` wrappers around ``sg13g2_slgcp_1``, with the
test enable on ``scan_en``. They gate the calibration table rows, the frame
hold register and the zero suppressor's slot registers. The platform lists
``sg13g2_slgcp_1`` as don't-use, which keeps synthesis and repair from
choosing it, so the wrapper instantiates it by name.

Clocks and crossings
--------------------

================================= ================================ =====================================
Clock                             Period                           Relation
================================= ================================ =====================================
``core_clk``                      7.5 ns (func), 40 ns (shift)     Core domain, four cycles per crossing
``link0_clk`` to ``link3_clk``    7.5 ns (func), 40 ns (shift)     Mesochronous to the core and to each
                                                                   other, treated as asynchronous
================================= ================================ =====================================

Uncertainty is 225 ps for setup and 50 ps for hold. Setup is closed at the
slow corner (1.08 V, 125 C) with OCV, and hold there and at the fast corner.

Every crossing goes through the elastic buffers' Gray pointers, a two-stage
``sync_cell`` or a ``reset_sync``. Each crossing is bounded by set_max_delay
of one core period with set_false_path -hold. We never declare clock groups,
because they would drop the bound and let the bits of a Gray pointer arrive
more than a period apart, which breaks the one-bit-change property at the
synchronizer. The buffer entries are read by the core only after the
synchronized pointer shows them written. From release 1.3 the read
register's load is gated on it, and in releases 1.0 to 1.2 this holds only
while the link clock keeps every edge. Their paths, and those from the reset
pins to the reset synchronizers, are bounded in the same way.

================================================ ====================== =================
Ports                                            Reference              Budget
================================================ ====================== =================
``link0_data`` to ``link3_data``                 own link clock         input 3.0 ns
``crossing_strobe``, ``counter_reset``           ``core_clk``           input 3.4 ns
``frame_data``, ``frame_valid``, ``frame_start`` ``core_clk``           output 3.75 ns
``scan_in``, ``scan_out``                        chain's clock, shift   10 ns
================================================ ====================== =================

Minimum input and output delays are 0 ns. Every input is driven by
``sg13g2_buf_4`` and every output drives 15 fF.

Floorplan
---------

The die is a 3:2 rectangle, long side east-west, and standard cells and
macros fill 56% of its core. The utilization is fixed at RTL freeze. The
planning estimate is about 1,000,000 um\ :sup:`2` of cells (10,700 scan flops
at 63.5 um\ :sup:`2` and 16,000 other cells, plus 15 to 20% for the clock tree
and repair) and 745,000 um\ :sup:`2` of macros (eight times 784.48 by
118.78 um). That gives a core of 1,745,000 / 0.56 = about 3.12 mm\ :sup:`2`,
about 2,160 by 1,440 um inside a margin of about 15 um. The outline is
recomputed from the measured cell area at RTL freeze, with the core height
set by the macro column in whole rows.

.. code-block:: text

          west                 macro column                  east
    +---------------+--------------------------------+-----------------+
    | link 0 strip  |  bank 0  R0, pins south        |                 |
    |               |  channel 0                     |  tower summers  |
    |               |  bank 1  MX, pins north        |                 |
    | link 1 strip  |  bank 0 / channel 1 / bank 1   |                 |
    |               |                                |  zero           |
    | link 2 strip  |  bank 0 / channel 2 / bank 1   |  suppressor     |
    |               |                                |                 |
    | link 3 strip  |  bank 0 / channel 3 / bank 1   |  frame builder  |
    | slice control |                                |                 |
    +---------------+--------------------------------+-----------------+
                  south pins: resets, clocks, strobe, scan

The eight macros stand in one column of four lanes, link 0 in the north and
link 3 in the south. In lane L, bank 0 is placed R0 above the lane channel
with its pins facing south into it, and bank 1 is placed MX below the channel
with its pins facing north. Their pins then line up bit for bit across the
channel, so one write register drives both banks' DIN and ADDR, and each read
mux sits between the two DOUT pins of its bit. The macros are flush to the
north and south core edges and every macro's lower edge sits on a row, so the
backs of neighbouring lanes are about 6 um apart, a gap that the macros'
halos keep free of cells. At the planned outline the eight macros take 950 um
of the 1,440 um, so each channel is (1,440 - 950 - 18) / 4 = about 118 um,
and about 120 um once rounded to whole rows.

The column is placed so that the free areas west and east of it are in the
ratio of the cell area that each side needs. From the size estimate, the west
side (link strips, configuration) needs about 570,000 um\ :sup:`2` before the
tree and repair, and the east side (tower summers, zero suppressor, frame
builder) about 230,000 um\ :sup:`2`. The slice ports, about 50,000
um\ :sup:`2`, sit in the channels. That puts about 71% of the 1,375 um of free
width west of the column, so at the planned outline the column's west edge is
about 980 um from the west core edge. The macro placement step computes the
split again from the synthesized area of each unit.

The west region holds four link strips in lane order, each with its link's
input register, elastic buffer, calibration table and calibration stage, next
to its link's pins and its lane's west end. The configuration decoder sits
next to link 0's strip. Slice control sits at the west end of the lanes, near
the timing pins on the south edge. The east region holds the tower summers,
the zero suppressor and the frame builder, next to the output pins.

The macros block Metal1 to Metal4, and Metal5 is horizontal, so no signal
crosses the column north to south. Vertical traffic runs in the west and east
regions. West-east signals use the channels on every signal layer. The plan
also had them cross over the macros on Metal5, which has about 280 tracks over
each macro's height at 0.42 um pitch, but the global router counts Metal5 over
the macros as full, so in the routed layouts west-east nets run through the
four lane channels and the three backs ("Run 18: why the detailed routes
detour nets" in the run records). Signals stay on Metal1 to Metal5, and the router uses Metal2
to Metal5 with Metal1 only inside cells. TopMetal1 and TopMetal2 carry only
the grid. The pin order and the pin layers are given in "Hotelier-TPG pin
order". The floorplan, pin and macro scripts find objects by query and compute
every position from the outline.

Memories and clock tree
-----------------------

At the slow corner the SRAM's read access is 5.15 to 5.3 ns, and its input
hold is up to 1.05 ns on DIN and BM and 0.85 ns on ADDR. The read register
therefore sits at the DOUT pins with only the bank mux before it. The eight
SRAM clock pins hang on an early branch of the core clock tree, about 1.2 ns
ahead of the register mean at slow and about 0.55 ns at fast.

The offset helps both sides. On the read path it adds to the 7.5 ns, so about
3.2 ns remain after the access time and uncertainty, and about 2.4 ns of slack
after the bank mux and the read register's setup. On the write side the data
leaves the write register about 1.2 ns plus a clock-to-output delay after the
SRAM's edge, which covers the DIN hold without hold buffers. That hold grows
with clock slew to 1.07 ns at slow, and an offset of 0.8 ns would leave only
about 0.1 ns. At fast the hold is 0.41 ns against 0.55 ns of offset. DIN and
ADDR setup are negative and ``A_WEN``, ``A_REN`` and ``A_MEN`` keep over 4 ns,
so the early clock costs the write side nothing.

The rest of the core tree keeps IHP's fanout limit of 8, with cluster size 8
and a set buffer distance. The four link trees are local to their strips. Hold
is kept structural, through the early SRAM clock and port delays of zero
against the mean clock arrival, so that hold buffers stay under 8% of cell
area and the frozen block holds fewer than 200 delay cells (see Kit update
below).

Power grid
----------

VDD and VSS run on Metal1 follow-pin rails, TopMetal1 straps north-south and
TopMetal2 straps east-west, and the block's supply pins are on TopMetal2. Each
SRAM gets Metal5 stripes across its Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``), joined up to TopMetal1. ``VDD!`` and ``VDDARRAY!``
both connect to VDD. The Metal5 stripes are kept few, since they take tracks
from the west-east signals over the macros.

No strap is wider than 5 um, so the TopMetal2 rule for wide parallel lines
(5 um spacing where a line wider than 5 um runs beside another for over
50 um) is never triggered, and the final layout is measured for it all the
same. Static IR drop must stay within 3% on each rail. The block is flat, so
the whole 3% belongs to this one level.

Size and hit slots
------------------

The planning estimate by unit, at S = 10:

====================================== =========== ===========
Unit                                   Flip-flops  Other cells
====================================== =========== ===========
Link inputs and buffers                3,100       2,100
Calibration tables and stages          4,350       5,600
Slice control and ports                650         1,000
Tower summers                          500         1,200
Zero suppressor                        1,300       5,000
Frame builder and configuration        800         1,100
Total                                  10,700      16,000
====================================== =========== ===========

With clock and repair buffers this is about 30,000 placed cells, against the
customer's estimate of 31,000. The zero suppressor is the unit that grows with
S, and S moves the size more than anything else. We set S between 8 and 12
after the first synthesis, starting from 10, so that the placed count comes
nearest 31,000. The header width H = 512 - 192 - 24S follows from it (see
"Hotelier-TPG interface", section Frame layout).

The first synthesis at S = 10 gave 44,500 cells without buffers and ties,
10,640 of them flip-flops, and about 55,000 once placed (runs 01 to 04 in
runs/). The flip-flops match the plan, but the logic is about twice the
plan's 16,000 cells. Most of the difference is in the calibration tables,
whose 16-to-1 pedestal lookups and 80-to-1 readback selects come to about
3,900 cells per link, and in the four tower summers and the buffer entry
selects. Since every S gives a count far above 31,000, we take the smallest,
S = 8, and the header is then 128 bits wide.
The count stays under the ceiling of 62,000 placed cells in the
specification's limits.

Kit update by ECO
-----------------

After RTL freeze the kit's late update withdraws the delay cells and the
lowest drive of every buffer and inverter, and raises Metal1 to Metal5
capacitance per unit length by 8%. The frozen RTL and scripts stay as they are,
so the frozen database can always be rebuilt, and the ECO is a script on that
database with its own sign-off configuration and the same limits.

A script reads the installed Liberty and writes the banned cells as a
don't-use list. On the installed kit the rule gives ``sg13g2_dlygate4sd1_1``,
``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_1``,
``sg13g2_inv_1``, ``sg13g2_ebufn_2`` and ``sg13g2_einvn_2``. The platform's
minimum buffer, ``sg13g2_buf_1``, is banned too, so the ECO flow names
``sg13g2_buf_2`` in its place. The same script writes layer RC and extraction
rules with Metal1 to Metal5 capacitance scaled by 1.08.

The ECO swaps each banned instance one for one, repairs timing with the new
parasitics, reroutes incrementally and streams a new GDS. No macro moves. At
most 6% of standard-cell instances, about 1,860 of 31,000, may change beyond
the one-for-one swaps, and the ECO record states the swaps and the other
changes apart.

Delay cells are the expensive part. ``sg13g2_dlygate4sd3_1`` gives 0.54 to
0.66 ns at slow and ``sg13g2_buf_2`` about 0.1 ns, so each swap loses about
0.45 ns of hold and needs about four more buffers. With 460 delay cells the
whole 6% would go to hold before any capacitance repair. The frozen block
therefore keeps fewer than 200 delay cells, which costs at most about 800
added cells. The capacitance rise costs about 3% on wire-heavy paths, so setup
slack at slow is kept at about 0.2 ns where it comes cheaply.

Release 1.1: stamp preset
-------------------------

Release 1.1 lets every aggregator of the trigger system carry the same stamp
for the same crossing, whatever the delay of its ``counter_reset`` path. A
restart now loads a programmable preset P instead of zero. P is the new
register 0x146 (Stamp preset, bits 11:0, read and write), 0 after a core
reset, so with P left at 0 the frames are exactly those of release 1.0.

The register and its readback sit in ``config_decoder`` beside the other
configuration registers, in link 0's strip. Its 12 bits feed only the load
input of the stamp counter in ``frame_builder``, east of the macro column,
so they cross the die, about 1.5 mm, through the lane channels. The path has
a whole 7.5 ns cycle, and a buffered wire of that length takes well under
2 ns at slow.

The counter does not take P when ``counter_reset`` arrives. A restart decision
travels 68 crossings down the delay line, and the counter loads P when the
restarted crossing's stamp is loaded, 273 cycles after its strobe. Keeping P
per crossing in the line would cost 816 flops, so the interface instead states
that a restart takes P as held at its load edge. Two restarts in flight with
a write between them both take the new value, and the interface's "Where
requests meet" gives the cases at the load edge.

The change is made by ECO on the signed-off database of the kit update, so
that the layout of release 1.0 is kept. The frozen RTL, model and bench stay
as they are, and the change lives as patches that make applies to copies.
The ECO record describes the method, the cells that changed and the figures.

Release 1.1: spare cells
------------------------

Release 1.1 also adds spare cells, so that a later functional fix can be
made in metal only and leave the base layers of this release as they are.
The spares stand in islands spread over the cell area. They are placed and
connected by ``flow/eco2/spares.tcl`` in the same pass as the stamp preset
patch, before its incremental route, and every spare instance and net is
named with the prefix ``spare_``.

Each island holds ten cells, enough for a small cone and a register.

==================== ========== ===================================== ============ =====
Cell                 Per island Inputs                                Used in 1.2  Left
==================== ========== ===================================== ============ =====
``sg13g2_sdfrbpq_1`` 1          D, SCD and SCE low, RESET_B high, CLK 1            60
                                on a clock leaf of the core tree
``sg13g2_nand2_1``   1          tied                                  21           40
``sg13g2_nor2_1``    1          tied                                  17           44
``sg13g2_inv_2``     2          tied                                  10           112
``sg13g2_mux2_1``    1          tied                                  0            61
``sg13g2_xor2_1``    1          tied                                  2            59
``sg13g2_buf_2``     1          tied                                  0            61
``sg13g2_tiehi``     1                                                ties         61
``sg13g2_tielo``     1                                                ties         61
==================== ========== ===================================== ============ =====

Release 1.2 took 51 spares in 26 islands, all west of the macro column, for
its Status clear (the ECO record of release 1.2 lists them by island). The
ties of those islands now drive fewer inputs. Every other spare stands as
release 1.1 left it.

The mix follows from the fanout limit of 8, which the kit applies to tie
cells too. One tie pair can drive 16 inputs. The flop takes four of them,
which leaves twelve gate inputs for the NAND, the NOR, two inverters, the mux,
the XOR and the buffer. An AND or an OR is a NAND or NOR with one of the
inverters. The inverter and the buffer are the smallest drives that the kit
update leaves, and no withdrawn cell is used. Every output is left open.

The flop is the scan flop that the design uses, and it stays off the scan
chains. A spare flop with a tied clock would be an unclocked register to
timing, so its clock pin joins a leaf net of the core clock tree (a net that
a clock buffer drives and that feeds flop clock pins) with room under the
fanout limit.

Count and pitch
~~~~~~~~~~~~~~~

The database of the kit update holds 61,205 placed standard cells besides
fill and antenna diodes. About 1% of that is 612, so we place 61 islands of
ten cells, 610 in all. The standard cells cover 2.27 mm\ :sup:`2` of the core,
counted as the 20 um squares that hold a cell, so each island serves about
37,200 um\ :sup:`2`, a pitch of about 193 um.

The islands are shared among the units in proportion to their cells, by
largest remainder. Flat synthesis leaves most gates and buffers without
their unit's name, so such a cell counts for the unit that owns most named
cells in its 20 um square. Within a unit the islands start at the centres of
equal shares of its cells. Each island then moves towards the middle of the
cells nearest to it while it stays on its own unit's cells, so islands also
serve a neighbour too small for one of its own.

============================ =============== ========================= ======= ===========
Unit                         Cells           Area (um\ :sup:`2`)       Islands Pitch (um)
============================ =============== ========================= ======= ===========
``u_calibration_table_0..3`` 4,735 to 4,969  178,000 to 184,800        5 each  189 to 192
``u_elastic_buffer_0..3``    3,604 to 3,899  128,800 to 146,000        4 each  179 to 191
``u_calibration_0..3``       928 to 1,201    37,600 to 49,600          1 each  194 to 223
``u_zero_suppressor``        6,407           195,600                   6       181
``u_frame_builder``          4,002           121,600                   4       174
``u_tower_summer_0..3``      931 to 1,101    30,400 to 39,600          1 each  174 to 199
``u_slice_port_0..3``        1,058 to 1,938  50,000 to 86,400          1 or 2  171 to 294
``u_config_decoder``         638             23,600                    1       154
Link inputs and others       1,911           78,800                    0
Total                        61,205          2,268,800                 61      193
============================ =============== ========================= ======= ===========

The link input registers, slice control and the reset synchronizers are too
small for an island of their own and are served by their neighbours'. The
lane channels have the longest pitch, since their cells are sparse. Slice
port 0 gets one island for a channel 700 um long.

Placement and clocks
~~~~~~~~~~~~~~~~~~~~

The fill comes out first and the ECO refills after its route. The gates and
ties of an island go to legal sites near its centre by detailed placement,
with every other cell locked. The flop is placed by the script at a free
stretch of a row and stays locked while the gates are placed.

A long hookup slows the clock edge at every sink of a leaf. In a trial, a
leaf of four flops went from 34 to 178 ps at typical, as estimated after
placement, once four spare flops 130 to 260 um from it had joined, against
the sign-off limit of 150 ps. The flop therefore stands at the free
site nearest to its island's centre that lies within 50 um of a leaf with
room, and the leaf's cells, the spare included, must stay within a
half-perimeter of 200 um. It joins the nearest such leaf. Most core flops
west of the macros sit behind the calibration tables' row gates, so a leaf
behind a clock gate is taken too, but only where no free-running leaf
serves within 100 um of the island. A fix that needs a free-running clock
moves the pin in metal.

Results
~~~~~~~

We ran the script on a copy of the final database of the kit update, without
the stamp preset patch, followed by the incremental global route and a
detailed route of the whole block. The ECO record of release 1.1 gives the
figures of the real run.

=========================================================== ==========================
Item                                                        Result
=========================================================== ==========================
Spare cells                                                 610 in 61 islands
Gates and ties of an island from its centre                 at most 32 um
Standard cell to the nearest island                         median 95 um, 99% within
                                                            202 um, worst 348 um
Spare flops on free-running leaves                          52
Spare flops on gated leaves                                 9
Leaf nets used, fanout after                                52, at most 8
Spare flop from its island's centre                         median 42 um, 8 over
                                                            100 um, worst 386 um
Worst clock-pin slew on the leaves used, typical, estimated 100 ps (84 ps before)
Tie nets, largest fanout                                    8
``check_placement``                                         passed
Spare and leaf nets without a route after the routers       0 of 174
Detailed route afterwards                                   0 violations
=========================================================== ==========================

The worst distances to an island are at the ends of the lane channels and at
the south edge below the west end of the macro column. The eight flops more
than 100 um from their islands belong to islands within 350 um of the west
edge, where the link strips hold almost no leaf of the core tree.

Keeping and using the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare instance and tie net is set dont_touch, which keeps the resizer
from changing them. With it, a trial
``remove_buffers`` left all 61 spare buffers in place, and it removed them
once dont_touch was cleared. odb then also refuses any new connection to a
spare. The scan flush check requires every flip-flop to be on a chain except
those named ``spare_``, because a later fix stitches any spare flop that it
uses. A copy of a database with one spare flop renamed makes that check fail.
``flow/eco2/spare_report.tcl`` counts the spares of a database by cell and
gives the distances and clock leaves above.

A fix that uses spares first clears dont_touch on the cells that it takes.
It moves their inputs from the ties to its own nets, and stitches a spare flop
into a core chain.

Release 1.2: clearing the error bits
------------------------------------

Until release 1.1 the sticky error bits of the status register clear only
with a core reset, which also loses the frames in flight. Release 1.2 makes
Status bits 8:4 write-one-to-clear. The interface gives the rule to the edge
and the cases where a clear meets a set, a link reset or a readback. Here we
give where the logic goes and how it is built.

The write decode sits in the configuration decoder in link 0's strip, in the
north-west. The link error flops sit in the four elastic buffers in the link
strips and the strobe error flop in slice control, at the south-west end of
the lanes, so the clear runs down the west region for up to about 1.4 mm.
Everything is in ``core_clk`` and reset by the core reset, so there is no new
crossing. The decode is an AND of several of the accept logic's subterms,
and built from spare gates it spans islands, so a clear in the same cycle
would have no margin at slow. It is therefore registered once, in a spare
flop beside the decoder, and a clear acts one edge after the other
registers load. The packet's data bits 8:4 still hold their value then,
since the next packet needs five nibbles to reach them, and an assertion in
the RTL checks it. Each error flop's next state gains a clear term,
qualified for the links by the aligned bit.

The change is made in metal only. Every cell of release 1.1, its master,
place and orientation, and the fill stay as they are, and only the metal and
via masks are made again. The logic comes from the spare islands that
release 1.1 placed for this purpose, and the spare flop that holds the
registered clear gets its clock, reset, scan enable and chain position by
wiring alone. The ECO record of release 1.2 gives the method, the spares
used and the figures.

Release 1.3: link window and link reset
---------------------------------------

Release 1.3 mends two faults of the elastic buffer's core side and moves
nothing else. The interface gives the new checks and edges.

Up to release 1.2 the read pointer takes word 0's entry when a link aligns
and afterwards only steps by one per cycle. The only pointer check is the
advance of 3 to 5 words per window, which is a difference, so a link clock
that holds one edge per window always passes it, and the offset adds up
until a read meets its write. Release 1.3 compares the read pointer with the
synchronized write pointer on every word. The read register loads an entry
only while the pointer, sampled two edges before the load, shows it written
and at most four entries back, so the entry was written at least two cycles
before and is not being written again. Its load is an AND of the entry
multiplexer with that condition, so any other load takes zeros. On every
word 0 the entry must also be one of the two written last before S+2, which
is the rule that alignment applies, held in ``crossing_position_ok`` from
the decision point at S+4. A load that breaks either rule takes zeros and
the word fails its check. A link inside its window sees a lead of 3 or 4
entries and word 0 at pointer minus 1 or minus 2, so neither rule can fail
it. For example, a link at d = +3.1 ns whose clock holds one edge has its
word 0 written after S+2 from then on, and the next word 0 fails.

Up to release 1.2 a link reset clears both stages of the link's core-side
reset synchronizer as the pin falls, and with them the buffer's read
register and lock, between two edges. The configuration decoder, the
calibration tables' row gates and the calibration stage are not cleared by
the link reset and take logic from those flops, so each of them could take
the old or the cleared value at the next edge on its own, and a packet
could be half committed. From release 1.3 ``link_reset_sync`` samples the pin
through two ``core_clk`` stages on both edges. Its stages hold the reset as
asserted and are cleared by the core reset, so a core reset alone leaves the
link's core side to follow it as before. The core side of the buffer is
then cleared just after a ``core_clk`` edge, and every core flop that the
link reset leaves alone sees the clear as an ordinary change at an edge.
Timing does not see the clear's own path. OpenSTA leaves a path through an
asynchronous clear untimed unless its clear arcs are enabled, and the
sign-off command leaves them off. With the arcs on, the path from the second
stage through the read register's clear into a calibration table's row gate
misses the period by 1.3 ns at slow on the frozen block's routed layout (the
same stages as release 1.3's), so the clear may land anywhere in the cycle
after its edge and reach some loads only after the next one. That is harmless by design. The read
register is loaded at that edge from entries that the write side cleared
when the pin fell, at least a cycle before, so it holds zeros already when
its own clear lands. The other cleared flops reach the core flops that a
link reset leaves alone only through that zero word, or as single bits
whose old and new values the interface both allows, such as the aligned
bit. A task of the link 0 reset proof lets every such load take the old or
the new value at the edge after the clear and shows that a packet is still
committed whole or not at all.

In release 1.3 the write side still clears as the pin falls, entries
included, and the read register can load an entry at the next edge while
that clear is changing it. Section Release 1.4: buffer entries through a
link reset closes this.

The clock-tree stage balances each link tree's arrival at the pointer flops
against the core clock at the first synchronizer stage, which leaves the
pointer's clock-to-output and wire delay out of the figure that section
Elastic buffer and alignment bounds. Measured as defined there, with 5% OCV
on both trees, the pointer update reaches the first stage up to 0.55 ns late
at slow on the four released levels, against an allowance of 0.39 ns, and
within it at fast. Release 1.3 sets its link trees' goal on that figure
instead. It takes two stages off the delay chain at the root of links 0, 2
and 3, and three off link 1's, which was 0.04 ns later than the others. Each
stage is worth about 0.1 ns at slow and 0.04 ns at fast, and these counts
put the figure's midpoint within 0.1 ns of zero at both corners. The
released levels keep their trees, and their figures stand as listed misses.

The change is a functional ECO on release 1.2's final database, with the
update in force. The ECO record of release 1.3 gives the method and the
figures.

Release 1.4: buffer entries through a link reset
------------------------------------------------

Release 1.4 changes the elastic buffer's write side and the core copy of
each link reset, so that no word that a link reset has changed reaches a
core flop that the reset leaves alone. The interface gives the edges.

The buffer entries have no reset. Each entry is written only while its bit
of ``write_select`` is set, a one-hot register that the link reset clears
with the write pointer. We drive each entry's enable from a flop rather than
from a decode of the address, because the address clears asynchronously and
its decode can pass through another entry's value on the way to zero. A
cleared flop can only drop an enable, so the fall of the pin stops the
writes and can at most leave the entry being written at that edge half
written. That entry is ahead of the pointer that the core side has seen and
is never read before it is written again. The first edge after the release
sets ``write_armed`` and loads the select with entry 0, and the second
writes, so the first write comes one link edge later than in release 1.3.
The words in the other seven entries stay as they were through the reset.
The core side passes none of them on after it restarts. Before the link
aligns, the read register can load such an entry, but the link is not
locked and its words are masked. Alignment takes its candidates only from
entries written since the restart, since its pointer starts at zero with the
write side's and it needs an advance of three.

With the entries kept, the word that leaves the buffer at the first core
edge E after the fall is taken whole, and so is the one at E + 1, which
release 1.3's clear just after E + 1 would have cut as it landed. That clear
misses the period on its slowest path (section Release 1.3: link window and
link reset), so the read register must already hold zeros when it lands.
``link_reset_sync`` therefore has a third stage. Its second stage is
``load_stop``, which makes the read register load zeros from E + 2, and the
clear of the core side is the AND of the second and third stages, which
falls just after E + 2 and rises with the second stage two edges after the
pin rises, as before. The stop also holds back a lock that is due at the
clear's edge, which would otherwise stand until the clear lands. Every core
flop that the link reset leaves alone then sees the words of E and E + 1 as
ordinary loads and the clear as a change of the aligned bit and of flops
that reach it only through the zero word. The aligned bit clears at E + 2
and the error bit sets at E + 3, one edge later than in release 1.3.

The third stage has two smaller effects at the ports. A fall after S+4 of
the crossing at which a link aligns comes too late to stop the lock at S+6,
so the link is reset as an aligned link and flagged (in release 1.3 only a
fall after S+5 did that). And since the clear needs the pin seen low at two
edges, a link reset that rises before the fourth core edge after the core
reset's rise, when the stages have sampled it only once, leaves the link's
core side to follow the core reset (the third edge in release 1.3).

When the fall comes within the first stage's setup window at E, the stop
and the clear can both come one edge later, and the word that leaves at
E + 2 is taken too. Its entry is chosen by the pointer that the core side
sampled at E. That sample is from before the fall, because the write side's
clear of the Gray pointer passes through its own reset synchronizer's
clear, a gate, the reset tree and the pointer flop before it reaches the
core side, while the pin reaches the first stage of ``link_reset_sync``
over a plain wire. ``make check-reset-order-LEVEL`` measures the margin on
the final database at slow and fast, timing through the clear arcs with 5%
OCV: the pointer's earliest clear at each synchronizer input less the pin's
latest fall at the first stage, less the core clock's skew between the two
flops and both flops' setup and hold. On release 1.4 the least margin is
+0.831 ns at slow and +0.301 ns at fast, at link 1 (run 25, build D).

The change is a functional ECO on release 1.3's final database, with the
update in force. The ECO record of release 1.4 gives the method and the
figures.
