Hotelier-TPG interface
======================

This document gives what is seen at the ports and in the configuration
registers of ``tpg_top``, precisely enough to verify the block from. It
fixes the cycle of every effect that a testbench can observe. The block's
structure, floorplan and budgets are in the specification.

Conventions
-----------

All core timing is counted in edges of ``core_clk``. A register "loads at
edge X" when its new value is present in the cycle that follows edge X. A
value "as held after edge X" includes every update made at edge X.

Crossing N is marked by edge S\ :sub:`N`. S\ :sub:`0` is the first edge, at
or after the third ``core_clk`` edge following the rise of ``core_rst_n``
(the first with ``test_mode`` at 1, see Modes), at which ``crossing_strobe``
is sampled high. From then on the block counts
crossings itself, so S\ :sub:`N` = S\ :sub:`0` + 4N whatever the strobe does
later. ``HIT_SLOTS`` is written S below. The block is built with S = 8, and the
layout below holds for any S from 8 to 12.

Ports
-----

======================= ===== ====== ============ ===========================================
Port                    Width Dir    Clock        Function
======================= ===== ====== ============ ===========================================
``link0_data`` ..       72    in     own link     Link words, one per link cycle
``link3_data``
``link0_clk`` ..        1     in                  Link clocks, 133.3 MHz, mesochronous
``link3_clk``
``link0_rst_n`` ..      1     in     async        Link domain resets, active low
``link3_rst_n``
``core_clk``            1     in                  Core clock, 133.3 MHz
``core_rst_n``          1     in     async        Core domain reset, active low
``crossing_strobe``     1     in     core         Beam crossing marker, every fourth cycle
``counter_reset``       1     in     core         Restart the crossing stamp at the preset
``test_mode``           1     in     static       Test mode, 0 in functional operation
``scan_en``             1     in     static       Scan shift enable, 0 in functional operation
``scan_in``             12    in     chain clock  Scan chain inputs
``scan_out``            12    out    chain clock  Scan chain outputs
``frame_data``          128   out    core         Frame beat
``frame_valid``         1     out    core         High on every beat of a frame
``frame_start``         1     out    core         High on beat 0 of a frame
======================= ===== ====== ============ ===========================================

Link word
---------

Each link presents one 72-bit word per rising edge of its own clock. Word j
of a crossing (j = 0 to 3) carries the link's channels 4j to 4j+3.

========= ===============================================================
Bits      Field
========= ===============================================================
15:0      Sample of channel 4j (bits 13:0 energy, 15:14 gain range)
31:16     Sample of channel 4j+1
47:32     Sample of channel 4j+2
63:48     Sample of channel 4j+3
64        Crossing marker, set on word 0 of every crossing only
65        Link aligned (deserializer lock)
66        Configuration start (link 0 only)
67        Configuration valid (link 0 only)
71:68     Configuration nibble (link 0 only)
========= ===============================================================

Bits 66 to 71 of links 1 to 3 are not read.

Alignment window
~~~~~~~~~~~~~~~~

Let d be the time of the ``linkN_clk`` edge that samples word 0 of crossing
N, minus the time of edge S\ :sub:`N`, both taken at the ports. The link must
keep d within half a period (3.75 ns) either side. Since the clocks are
mesochronous, d is fixed while the link runs, unless its clock holds an edge
or its phase jumps. The outcome for every d is one of three:

=================================== ================================================
d (ns)                              Outcome
=================================== ================================================
-3.75 to +3.75                      Accepted as crossing N
-9 to -3.75 and +3.75 to +9         Accepted as crossing N, or rejected
-15 to -9 and +9 to +15             Rejected
=================================== ================================================

A word is therefore never taken for a neighbouring crossing, provided that
the deserializer's crossing N is the strobe's crossing N. A link a whole
number of crossings early or late aligns to that crossing and is not
flagged. Near 7.5 ns either outcome can occur, because the synchronizer may resolve either way
there. The band reaches 9 ns to allow up to 1 ns of difference between the
insertion delays of the link and core clock trees, which the clock tree
stage must hold.

Alignment and link checks
~~~~~~~~~~~~~~~~~~~~~~~~~

A link is either aligned or not. Its samples reach the frames only while it
is aligned, and read as zero otherwise, so its towers sum to zero and it
gives no tokens.

An unaligned link tries to align at every crossing N whose edge S\ :sub:`N`
comes at least 8 core cycles after the later of three events: the rise of
``core_rst_n``, the rise of ``linkN_rst_n``, and the link's last failed
check, at edge S\ :sub:`M` + 6 + j for word j of crossing M. In functional
mode a rise of ``linkN_rst_n`` before the fourth ``core_clk`` edge after the
rise of ``core_rst_n`` counts as the rise of ``core_rst_n`` (before the third
in release 1.3). It aligns at crossing N when its write pointer advanced by
3, 4 or 5 words between edges S\ :sub:`N` - 2 and S\ :sub:`N` + 2, and one of
the two words it wrote last before S\ :sub:`N` + 2 carries the marker and the
aligned bit. Its data is then valid from word 0 of crossing N, and its
aligned bit is 1 from edge S\ :sub:`N` + 6. The write pointer advances by
one word at every ``linkN_clk`` edge from the fourth after the rise of
``linkN_rst_n`` (the second with ``test_mode`` at 1), and each of these edges
writes the word that the link presented at the edge before it. Releases 1.0
to 1.3 start one edge earlier, at the third (the first with ``test_mode`` at
1). A link that delivers correct words inside its window therefore aligns at
the first crossing that the wait allows.

An aligned link is checked on every word that leaves its buffer. Word j of
crossing N leaves at edge S\ :sub:`N` + 6 + j, and its checks are:

* word 0 carries the marker and the aligned bit,
* word 0 carries the crossing tag of the previous crossing plus one,
* words 1 to 3 carry no marker and the same tag as word 0,
* on word 0, the write pointer advanced by 3, 4 or 5 words between edges
  S\ :sub:`N` - 2 and S\ :sub:`N` + 2. A link edge close to either core
  edge may count on either side of it, since the synchronizer may resolve
  either way there,
* on word 0, the word comes from one of the two entries written last before
  S\ :sub:`N` + 2, the rule that alignment applies (from release 1.3),
* every word comes from an entry that the synchronized write pointer,
  sampled two edges before the word leaves, shows written and at most four
  entries back (from release 1.3). A word that fails either of these two
  checks leaves the buffer as zero.

The crossing tag is a 2-bit count of markers that the write side stores with
every word. It is not visible at the ports. A word that fails a check, and
every later word of that link, reads as zero until the link aligns again.
The failure also sets the link's error bit and clears its aligned bit, both
at edge S\ :sub:`N` + 7 + j for word j of crossing N.

From release 1.3, every stop of the link clock or jump of its phase that
puts d 9 ns or more from the strobe is caught this way, within the crossing,
and so is a clock that stops in the middle of a crossing. A hold that leaves
d within 3.75 ns is not flagged, and the link's words stay correct. One that
leaves it between 3.75 and 9 ns may be flagged or not, as the window table
gives (one held edge at d = -3 ns, which gives +4.5 ns, is not). For example, link 1
is aligned at d = +3.1 ns, and in crossing N its clock holds the one edge
after S\ :sub:`N` + 3 and runs on, so that d is +10.6 ns from then on. Word 0
of crossing N + 1 comes from the entry written after S\ :sub:`N+1` + 2 and
fails, the error bit sets and the aligned bit clears at S\ :sub:`N+1` + 7,
and the link's samples read as zero from that word on. Releases 1.0 to 1.2
make neither of the last two checks, so there a link whose clock holds edges
runs on unflagged until a word fails its tag.

A slip of the deserializer's word sequence by a number of words that is not
a multiple of four moves the marker off word 0 and is caught within the
crossing. A slip by whole crossings keeps the marker on word 0 and cannot be
seen, since the link word carries no crossing number. The buffer never
repeats old words into a frame, because an entry that has not been written
again is not read.

Link error bits
~~~~~~~~~~~~~~~

Each link has a sticky error bit. A core reset clears it, and from release
1.2 on so does a write of 1 to its bit of the status register while the
link is aligned (see Clearing the error bits). It is set when

* an aligned link fails a check, at edge S\ :sub:`N` + 7 + j for word j of
  crossing N,
* ``linkN_rst_n`` falls while the link is aligned, at the edge after the one
  at which the aligned bit clears (see Resets). A fall after edge
  S\ :sub:`N` + 4 of the crossing N at which the link aligns counts as such,
  though the aligned bit rises only at S\ :sub:`N` + 6,
* the link is not aligned at crossing 16 after a core reset, at edge
  S\ :sub:`16` + 7, once word 0 of crossing 16 has left the buffers.

The last rule makes a link that never aligns visible, while links that
align normally after power-up, which takes one or two crossings, set
nothing. In releases 1.0 and 1.1 only a core reset clears the bit.

Crossing strobe
---------------

``crossing_strobe`` must be high at every edge S\ :sub:`N` and low at every
other edge. The first high sample after a core reset defines S\ :sub:`0`. A
later sample that breaks the pattern sets the sticky strobe error bit of the
status register at the next edge and has no other effect. For example, a
high sample at S\ :sub:`N` + 1 sets the bit at S\ :sub:`N` + 2. A core reset
clears the bit, and from release 1.2 on so does a write to the status
register.

Crossing stamp and counter_reset
--------------------------------

Crossing N is a restart if it is the first crossing after a core reset
(N = 0), or if ``counter_reset`` was sampled high at any edge after
S\ :sub:`N-1` up to and including S\ :sub:`N`. The 12-bit crossing stamp of
crossing N is

* P for a restart, where P is the stamp preset register (0x146) as held
  after edge S\ :sub:`N` + 272,
* otherwise the stamp of crossing N-1 plus one, modulo 4096.

The stamp counter loads the stamp of crossing N at edge S\ :sub:`N` + 273,
and a restart takes P from the register at that edge. P is therefore read
when the restarted crossing's stamp is loaded, not when ``counter_reset``
arrives, and no value of P is kept per crossing. With P = 0 the stamps are
those of release 1.0.

A one-cycle pulse of ``counter_reset`` between two strobes is held until the
next strobe, and that crossing restarts. A pulse that coincides with a
strobe restarts that strobe's crossing. This holds wherever the crossing
falls in a slice, at its first and last crossing too.

For example, with P = 100 and a pulse of ``counter_reset`` in the cycle after
S\ :sub:`40`, crossing 41 gets stamp 100 and crossings 42, 43 and so on get
101, 102 and so on. With P = 4095 the crossing after the restart gets 0.

Frames
------

The frame of crossing N leaves as four beats on four consecutive cycles.
``frame_data`` loads beat 0 at edge S\ :sub:`N` + 274, beat 1 at +275, beat 2
at +276 and beat 3 at +277. The frame of crossing N+1 follows with no gap,
so after the first frame ``frame_valid`` stays high until a core reset.
``frame_start`` is high with beat 0 only. While ``frame_valid`` is low,
``frame_data`` and ``frame_start`` are zero. Beat k carries frame bits
128k+127 to 128k.

The latency from S\ :sub:`N` to beat 0 is 274 cycles for every crossing,
within the bound of 280.

Frame layout
~~~~~~~~~~~~

The header is H = 512 - 192 - 24S bits wide. Tower sums and tokens follow it.

================== ============================ ==============================
Frame bits         Field                        S = 8
================== ============================ ==============================
H-1:0              Header                       127:0
H+12t+11:H+12t     Tower sum t, t = 0 to 15     128 + 12t
H+192+24i+23:...   Token slot i, i = 0 to S-1   320 + 24i
================== ============================ ==============================

============ ==============================================================
S            H
============ ==============================================================
8            128
9            104
10           80
11           56
12           32
============ ==============================================================

Header
~~~~~~

=========== ================================================================
Bits        Field
=========== ================================================================
11:0        Crossing stamp
18:12       Hit count, the number of nonzero calibrated samples (0 to 64)
19          Overflow, set when the hit count exceeds S
27:20       Readback byte
31:28       Link error bits, bit 28 + L for link L
H-1:32      Zero
=========== ================================================================

The readback byte of the frame of crossing N is the byte of the register that
the readback select register names, both as held after edge
S\ :sub:`N` + 270. The link error bits are as held after edge
S\ :sub:`N` + 273. A bit that a reset clears in the cycle after that edge
may show either value.

Calibration
~~~~~~~~~~~

Sample k of word j of link L belongs to channel c = 4j + k of that link.
With e its 14-bit energy and g its gain range, the calibrated sample is

* e' = e - pedestal(L, c, g), or 0 when the difference is negative,
* {g, e'} when e' is nonzero and not below threshold(L, c),
* 16'h0000 otherwise, and also while link L is not aligned or its mask bit
  in the control register is set.

A calibrated sample is a hit when it is nonzero. Word j of crossing N uses
the tables, the thresholds and the control register as held after edge
S\ :sub:`N` + 6 + j.

Tower sums
~~~~~~~~~~

Tower t = 4L + j is the sum over the four calibrated samples of word j of
link L. Each energy e' is first shifted left by the gain shift of its gain
range. The sum of the four is shifted right by the tower shift, and values
above 4095 read as 4095. Both shift registers are 3 bits per field, and the
frame of crossing N uses them as held after edge S\ :sub:`N` + 266. For
example, with gain shifts 0, 1, 2, 3 and tower shift 2, samples {0, 100},
{1, 100}, {3, 10} and zero sum to (100 + 200 + 80) / 4 = 95.

Zero suppression and tokens
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 64 calibrated samples of a crossing are taken in stream order
s = 16j + 4L + k, that is, word by word, and within a word link by link.
Every hit produces a token in that order. The first S tokens fill slots 0 to
S-1, later ones are dropped, and unused slots are zero. A token is never
zero, since its energy is not.

========= ===============================================================
Bits      Field
========= ===============================================================
5:0       Zero run, the number of samples without a hit between the
          previous hit (or the start of the stream) and this one
7:6       Gain range
21:8      Calibrated energy e'
22        Last, set when no hit follows in the crossing
23        More, set on slot S-1 when the hit count exceeds S
========= ===============================================================

For example, with hits only at s = 3 and s = 40, slot 0 holds run 3 and slot
1 holds run 36 with Last set. With 64 hits every run is zero, slots 0 to S-1
are filled, slot S-1 has More set and none has Last.

Configuration
-------------

Packets
~~~~~~~

Configuration packets ride the sideband of link 0. A word of link 0 carries
a nibble when its valid bit (67) is set. The start bit (66) marks the first
nibble of a packet. A packet has nine nibbles in this order:

======= ===================================================
Nibble  Content
======= ===================================================
0       Opcode, 1 for a register write
1 to 3  Address bits 11:8, 7:4 and 3:0
4 to 7  Data bits 15:12, 11:8, 7:4 and 3:0
8       Check, the XOR of nibbles 0 to 7
======= ===================================================

Words with the valid bit clear are skipped, so a packet may be spread out. A
nibble is taken only from a word that passes the link checks while link 0
is aligned. The channel mask acts on samples only, so a masked link 0 still
takes packets and can be unmasked by one. A packet is accepted when its check nibble matches, its opcode
is 1 and its address is below 1024. Otherwise it is rejected. A start bit
in the middle of a packet rejects the open packet and begins a new one, and
so does the loss of link 0's alignment. A core reset drops an open packet
without counting it, and nibbles that follow without a start bit are
ignored.

Both packet counts step at edge S\ :sub:`N` + 7 + j for the nibble on word j
of crossing N that completes, rejects or cuts a packet. The rejected count
of a packet cut by the loss of link 0's alignment steps at the second
``core_clk`` edge after link 0's aligned bit falls. In functional mode a
packet is committed whole or not at all. When link 0's reset falls, the
words that leave the buffer up to the second ``core_clk`` edge after the
fall are still taken whole, so a packet whose check nibble they carry is
committed, and a packet still open after them is rejected and counted (see
Resets).

An accepted write whose check nibble rides word j of crossing N takes effect
at edge S\ :sub:`N` + 7 + j. Samples of word j of that crossing on every link
are calibrated with the old contents, samples of word j+1 with the new. A
write to a read-only or unused address is accepted and changes nothing.

Registers
~~~~~~~~~

Every register is 0 after a core reset.

============= ============================ ===== ======================================
Address       Register                     Acc.  Fields
============= ============================ ===== ======================================
0x000-0x0FF   Pedestal                     RW    [11:0], address 64L + 4c + g
0x100-0x13F   Threshold                    RW    [11:0], address 0x100 + 16L + c
0x140         Gain shifts                  RW    [2:0] gain 0, [5:3] gain 1,
                                                 [8:6] gain 2, [11:9] gain 3
0x141         Tower shift                  RW    [2:0]
0x142         Control                      RW    [3:0] channel mask, bit L zeroes link L's
                                                 samples, link 0's packets go on
0x143         Readback select              RW    [9:0] address, [10] high byte
0x144         Status                       W1C   [3:0] aligned, [7:4] link error bits,
                                                 [8] strobe error; bits 8:4 clear on a
                                                 write of 1 (release 1.2)
0x145         Packet counts                RO    [7:0] accepted writes (wrapping),
                                                 [15:8] rejected packets (saturating)
0x146         Stamp preset                 RW    [11:0] stamp of a restarted crossing
============= ============================ ===== ======================================

Release 1.0 has no register at 0x146. There the address reads as zero and
every restart gives stamp 0, which is what release 1.1 gives with P = 0.
Status is read-only in releases 1.0 and 1.1, where a write to 0x144 is
accepted, counted and changes nothing.

A link's aligned bit is 1 from edge S\ :sub:`N` + 6 of the crossing N at
which it aligns, and clears at edge S\ :sub:`M` + 7 + j when word j of
crossing M fails a check, or as a link reset gives (see Resets).

Bits that a register does not define read as zero and ignore writes. An
address with no register reads as zero. The readback byte is bits 7:0 of the
selected register, or bits 15:8 when the select's bit 10 is set.

Clearing the error bits
~~~~~~~~~~~~~~~~~~~~~~~

In release 1.2, Status bits 8:4 are write-one-to-clear. An accepted write to
0x144 whose check nibble rides word j of crossing N acts at edge
S\ :sub:`N` + 8 + j, one edge after the edge at which a write to any other
register would load. At that edge it clears

* the error bit of link L where data bit 4 + L is 1 and link L is aligned,
  that is, its aligned bit as held after edge S\ :sub:`N` + 7 + j is 1,
* the strobe error bit where data bit 8 is 1.

A data bit of 0 leaves its error bit as it is, and bits 3:0 and 15:9 ignore
the write, so a write of 0 is accepted and counted and changes nothing. Where
a bit's set condition holds at the clearing edge, the set wins and the bit
stays 1. A clear of a link that is not aligned is ignored. That covers a link
in a link reset and a link that has failed a check and not aligned again,
which both keep their bit. A link that has not aligned since the core reset
and was flagged at crossing 16 stays flagged until the next core reset, or
until it aligns and a later clear takes its bit.

The cleared bits reach the readback byte and the header's link error field
by the rules those already follow: the frame of crossing M shows them as
held after S\ :sub:`M` + 270 and S\ :sub:`M` + 273. A clear therefore reaches
every frame read after it, including the frames of crossings that are still
in the slices and whose samples were taken before the clear. For example,
link 2 fails word 0 of crossing M, so its bit sets at S\ :sub:`M` + 7, the
link aligns again at crossing M + 4, and frames M to M + 3 carry zeros for
it. A clear written 80 cycles after the failure acts at about
S\ :sub:`M` + 88, before those four frames are read at S\ :sub:`M` + 273 to
S\ :sub:`M` + 285, so they carry zeros with the bit at 0.

A controller that wants every frame that an error zeroed to carry the flag
therefore clears link L no earlier than 70 crossings (280 cycles) after link
L's aligned bit reads 1 again. The last zeroed frame is that of the crossing
before the realignment, and its header is sampled 269 cycles after the
strobe of the crossing at which the link aligned.

Where requests meet
-------------------

============================================= =================================================
Case                                          Outcome
============================================= =================================================
Table write in the cycle a sample reads       The sample uses the old value, the next word the
the same row                                  new one (word j against word j+1, above)
Readback of a register written in the          The frame whose edge S + 270 is at or after the
same cycle                                    write's edge shows the new value
Packet cut by a core reset                    Dropped, not counted, no register changes
Packet cut by loss of link 0                  Rejected and counted
counter_reset at a slice's first or last       Stamp P for that crossing, as anywhere else
crossing
counter_reset on two edges between strobes    One restart, the crossing gets stamp P
Stamp preset write taking effect at edge      The restarted crossing N gets the new P
S\ :sub:`N` + 272 (the edge before the load)
Stamp preset write taking effect at edge      The restarted crossing N gets the old P, since
S\ :sub:`N` + 273 (the load edge) or later    the counter reads the register before the edge
Two restarts in flight, with a preset write   Each restart takes P as held at its own load
between them                                  edge. Restarts at crossings 100 and 130 with P = 5
                                              and a write of 9 at crossing 120 both get 9,
                                              since crossing 100 loads at about crossing 168
Core reset with a preset write in flight      The open packet is dropped, P and the pending
                                              restarts are cleared, and crossing 0 gets stamp 0
Link reset during alignment                   Alignment starts over after the 8-cycle wait. A
                                              fall after S\ :sub:`N` + 4 of the crossing that
                                              aligns comes too late to stop the alignment, and
                                              the link is then reset as an aligned link
Link reset while aligned                      The words that leave the buffer up to the second
                                              core_clk edge after the fall are taken whole,
                                              later words read as zero, aligned bit clear and
                                              error bit set (see Resets)
Strobe out of pattern                         Ignored, strobe error bit set
Status clear and a set condition of the same  The bit stays 1. A marker on word 3 of crossing N
bit on the same edge                          fails link 0 at S\ :sub:`N` + 10, and a clear of
                                              link 0 whose check nibble rides word 2 of crossing
                                              N leaves the bit set. A clear one edge earlier
                                              clears it for that edge only. A strobe high at
                                              S\ :sub:`N` + 1 and a strobe clear acting at
                                              S\ :sub:`N` + 2 leave the strobe error bit set
Status clear of a link out of alignment       Ignored. The bit stays 1 after the link aligns
after a failed check                          again, until a later clear
Status clear of a link in a link reset        Ignored. The bit stays 1 after the link aligns
                                              again, until a later clear. The link is in reset
                                              from the edge at which its aligned bit clears, so
                                              a clear that acts at E + 2 (Resets) takes the
                                              bit, and the reset sets it again at E + 3
Status clear of a link that has not aligned   Ignored. The link stays flagged until the next
since the core reset                          core reset, or until it aligns and is cleared
Status write of 0, or of ones only in         Accepted and counted, no bit changes
bits 3:0 and 15:9
Status clear and a readback of Status in the  Each frame shows the bit as held at its own
same crossing                                 sampling edge. With the check nibble on word 2 of
                                              crossing N, the clear acts at S\ :sub:`N` + 10,
                                              which is the readback edge of frame N - 65, and
                                              that frame shows the bit cleared. The header of
                                              frame N - 65 (S\ :sub:`N` + 13) is the first to
                                              show it cleared
Core reset with a clearing packet in flight   The open packet is dropped and clears nothing, and
                                              its remaining nibbles after release are ignored.
                                              The reset clears every error bit itself, so a
                                              clear that was accepted and has not acted yet
                                              makes no difference
A second packet right behind the clearing     The clear uses its own packet's data bits 8:4,
one                                           whatever the next packet carries. Two clears back
                                              to back act nine edges apart
Status clear in releases 1.0 and 1.1          Accepted and counted, no bit changes
============================================= =================================================

Resets
------

Both kinds of reset are asserted asynchronously and released through
two-stage reset synchronizers, which ``test_mode`` bypasses (see Modes). From
release 1.3 the core side of each link's buffer takes its link reset
through a synchronizer on both edges, so that side is cleared at a
``core_clk`` edge. From release 1.4 a link reset stops the link's writes and
leaves the words in the buffer's entries as they are.

================== =============================================== ===========================
Reset              Effect when asserted alone                      Minimum low time
================== =============================================== ===========================
``core_rst_n``     Clears the core domain. ``frame_valid``,        3 edges of ``core_clk``
                   ``frame_start`` and ``frame_data`` go to zero.
                   An open packet is dropped. Links keep writing
                   and align again after the wait.
``linkN_rst_n``    Stops link N's writes as the pin falls and      3 edges of ``linkN_clk``
                   returns its write pointer to entry 0, and       and 3 edges of ``core_clk``
                   clears the core side of its buffer at the
                   third ``core_clk`` edge after the fall. Link
                   N's samples read as zero until it aligns
                   again. Other links and the frames run on.
================== =============================================== ===========================

After ``core_rst_n`` rises, ``frame_valid`` rises with beat 0 of the frame of
crossing 0, at edge S\ :sub:`0` + 274. Links align at the first crossing
that their wait allows, so the first frames can carry zeros for them.

A link reset of an aligned link goes as follows in functional mode. Let E
be the first ``core_clk`` edge after ``linkN_rst_n`` falls, both taken at
the first flop of the link reset's core copy. Since the core clock reaches
that flop later than the pin does, a fall at the ports up to about 2.1 ns
after a ``core_clk`` edge at slow, or 0.9 ns at fast, is sampled at that
edge (release 1.4's layout, run 25).

* The word that is in the buffer's read register when the pin falls, and
  the words that leave the buffer at E and E + 1, are taken as usual, with
  their samples and nibbles. The words at E and E + 1 were written before
  the fall, since the entries keep their words and the read register loads
  only an entry that the synchronized pointer showed written two edges
  earlier, so they are taken whole wherever the fall lands in the cycle.
  Their frames carry the link's error bit.
* The word that leaves the buffer at E + 2 reads as zero, since the buffer
  stops loading at E + 2 and its core side is cleared just after it, and so
  does every later word.
* The aligned bit clears at E + 2, and the error bit sets at E + 3. When the
  fall comes within the setup window of E, all of this can come one edge
  later, and the word that leaves at E + 2 is then taken whole as well.

For example, link 0 is aligned and a packet A is open after its eighth
nibble. The first nibble of a packet B, with its start bit, rides the word
that leaves at E or E + 1. B's start rejects A, and B is then cut by the
loss of link 0's alignment, so the rejected count steps twice and no
register changes.

In release 1.3 the fall also clears the link's entries, so there the word
that leaves at E reads as zero, or partly as zero when the fall comes within
a few nanoseconds of E. Its core side is cleared at E + 1, the aligned bit
clears at E + 1 and the error bit sets at E + 1 or E + 2.

With ``test_mode`` at 1, and in releases 1.0 to 1.2, the core side is cleared
as the pin falls instead. The aligned bit then clears at once, the error bit
sets at E, and the word in the read register reads as zero, with its
nibble. A fall between two edges then reaches the configuration decoder's
loads on its own path to each, so with ``test_mode`` at 1 a link reset must
fall away from the ``core_clk`` edges, as a release must.

Modes
-----

In functional mode ``test_mode`` and ``scan_en`` are 0 and every clock runs
at 7.5 ns. In shift mode both are 1 and every clock runs at 40 ns. Clock
gates are open while ``scan_en`` is 1, and the reset synchronizers pass
their reset input straight through while ``test_mode`` is 1. Scan chains 0
to 3 hold the flip-flops of ``link0_clk`` to ``link3_clk``, and chains 4 to
11 those of ``core_clk``. Each chain shifts on the rising edge of its clock
from ``scan_in[i]`` to ``scan_out[i]``.

With ``test_mode`` at 1 and ``scan_en`` at 0 the block works as described
above, except that each domain leaves reset at the rise of its own reset
pin, two edges earlier than in functional mode. Each rule that counts from
the rise of a reset then counts two edges less:

* S\ :sub:`0` is the first edge, at or after the first ``core_clk`` edge
  following the rise of ``core_rst_n``, at which ``crossing_strobe`` is
  sampled high.
* An unaligned link tries to align at every crossing whose edge
  S\ :sub:`N` comes at least 6 core cycles after the later rise of
  ``core_rst_n`` and ``linkN_rst_n``, and at least 8 after its last failed
  check.
* Link N's write pointer advances from the second ``linkN_clk`` edge after
  the rise of ``linkN_rst_n``, which writes the word presented at the first.
  In releases 1.0 to 1.3 it advances from the first, which writes a word
  presented before the rise. That word is never taken for word 0, because
  alignment needs three writes.

For example, let ``linkN_clk`` stand still across the release of
``linkN_rst_n`` and start again with the first of the four edges that fall
between S\ :sub:`N` - 2 and S\ :sub:`N` + 2, long enough after the release
for the wait. With ``test_mode`` at 1 the first edge arms the write side and
the three after it write, so the advance is 3 and the link aligns at
crossing N. In functional mode the synchronizer takes the first two edges
and the third arms, the advance is 1, and the link aligns at crossing
N+1.

``test_mode`` may change only while ``core_rst_n`` and every ``linkN_rst_n``
are low, and it then holds until they are all low again. With ``test_mode``
at 1 a reset pin must rise away from the edges of every clock that the reset
clears. The minimum low times apply in both modes.
