Power of release 1.2 on the workload
====================================

The sign-off command gives ``tpg_eco3`` 131.68 mW on the workload at the
typical corner. This record takes that figure apart. The database is run
22's final layout of ``tpg_eco3``, release 1.2 at commit 6015f95, and
nothing in the design, the constraints or the flow changed for it. We ran
the command's power check again on that layout, read its output, and wrote
two scripts of our own that print every table below:
``scripts/power_netlist.tcl`` dumps the pins and nets of the final database,
and ``scripts/power_breakdown.py`` joins them with the check's instance
table and activity file. All figures are mW at 1.20 V and 25 C unless a
column says otherwise. Every saving in the last section is an estimate, and
each says how it was made.

How the sign-off makes the figure
---------------------------------

``signoff/tpg_eco3.toml`` has no ``[power]`` table, so the check takes the
bench run named ``workload`` (``+test=workload``, seed 1, 7.5 ns on all
five clocks) and its whole length as the window. It simulates the final
netlist in Verilator with cell models and no cell delays, counts every
net's toggles and its time high, and writes one setting per pin and port,
which it applies with ``set_power_activity``. A setting holds toggles per
second and duty, so a 7.5 ns clock shows 2.664e8 and 0.499. The run lasts
14,667.5 ns, 1,953 core cycles and 412 frames, and core reset is low for
its first 148.75 ns. The first slice window, in which bank 1 of every lane
is idle, and the 274 cycles before the first frame are inside the window
too.

OpenROAD then reads the typical Liberty of the kit's cells and of the SRAM
(the check's copy turns the ``A_DOUT`` arc into a combinational one), the
final database, the typical SPEF that the check extracts with the level's
scaled rules, 15 fF loads and ``sg13g2_buf_4`` drivers on the ports, and the
activity. It defines no clock, so every pin keeps the activity of the run.
Each leaf instance's internal, switching and leakage power goes into
``power/instances.tsv``, and ``power_mw`` is the sum of that table. The
check's own groups are every register (spare flops included), every cell
with a clock on its output, the SRAM macros, and the rest.

==================================== =============================================
Item                                 Value
==================================== =============================================
Run                                  test=workload, seed 1, 1953 core cycles, 412 frames
Window                               whole run, 14667.5 ns
Core reset low                       148.75 ns at the start
Pins with activity                   218759 of 218759
Ports with activity                  456 of 456
Pins without                         none
Settings that match no connected pin 437 (open outputs of spare cells)
Instances                            195119 in the table and in the database
==================================== =============================================

Every connected pin carries an activity that the run measured, and
``unannotated.txt`` is empty. The 437 settings left over name outputs of
spare cells that have no net, so they set nothing. The instance table adds
up to the sign-off figure exactly, and the script holds it to 0.01 mW:

======================= ========================
Figure                  mW
======================= ========================
internal                104.538
switching               27.125
leakage                 0.017
sum of instances.tsv    131.681
power_mw of report.json 131.681
difference              +0.000000 (at most 0.01)
======================= ========================

We repeated the check in our own build folder with::

    signoff run signoff/tpg_eco3.toml --only power -j 4 --out build/signoff/eco3-power

It ran alone, with no other check in the ``--only`` list, since it extracts
the typical SPEF and runs the workload itself. It took 2 min 7 s::

    PASS  power        7 of 7 items passed, 126 s
            note: activity comes from a run without cell delays, so glitch power is left out
    figures: power_mw=131.68
    SIGNOFF PARTIAL tpg_eco3 (not signed off): 1 passed; not run: lock, design, ...

Its ``instances.tsv`` and ``activity.tcl`` are byte for byte run 22's. The
bench of release 1.2.1 leaves the workload run as it was, and the same check
run with it (``--out build/signoff/eco3-power-121``) again wrote both files
byte for byte as run 22 did. The
run needs the patched sources under ``build/tpg_eco3/src``, which our build
folder lacked, so we wrote them with the Makefile's own copy-and-patch steps
by hand. They equal run 22's file for file.

Where the power goes
--------------------

Our groups differ from the check's in two places. Spare flops and the other
spare cells go to the rest with fill, diodes and tie cells, and hold and
repair buffers count as combinational. The check's four figures are
recomputed exactly from the same table.

============= ====== ======== ========= ======= ======= ======
Group         Cells  Internal Switching Leakage Total   Share
============= ====== ======== ========= ======= ======= ======
SRAM macros   8      45.368   0.057     0.002   45.427  34.5%
sequential    10749  40.186   3.039     0.008   43.233  32.8%
clock tree    2497   13.522   12.278    0.001   25.802  19.6%
combinational 46150  5.160    11.737    0.007   16.903  12.8%
rest          135715 0.303    0.013     0.000   0.317   0.2%
total         195119 104.538  27.125    0.017   131.681 100.0%
============= ====== ======== ========= ======= ======= ======

============= ========== ===========
Check's group Recomputed report.json
============= ========== ===========
clock         25.802     25.802
sequential    43.535     43.535
macro         45.427     45.427
combinational 16.917     16.917
============= ========== ===========

A unit is the RTL instance that a cell's name carries. Logic and repair
buffers, whose names carry none, take the unit of the nearest named
register, clock gate, macro or output port that they feed. Clock gates and
every cell of the trees count as the clock tree. The unit
"calibration and tables" is split into its tables and its two-stage
calibration. The 17 cells of unloaded logic are gates of old next-state
cones that release 1.2's patch left placed, whose outputs now reach only
spare inputs or nothing, and buffers whose nets reach only those gates or
diodes.

=================== ====== ===== ============ =========== ======== ========= ======= ====== =====
Unit                Cells  Flops Flops' power Logic power Internal Switching Leakage Total  Share
=================== ====== ===== ============ =========== ======== ========= ======= ====== =====
elastic buffer 0    3793   717   4.069        1.268       4.267    1.069     0.001   5.337  4.1%
elastic buffer 1    3526   663   3.760        1.065       3.935    0.890     0.001   4.825  3.7%
elastic buffer 2    3477   663   3.752        1.184       3.997    0.939     0.001   4.936  3.7%
elastic buffer 3    3548   664   3.759        1.098       3.946    0.911     0.001   4.857  3.7%
link inputs         1384   270   2.145        0.505       2.259    0.391     0.000   2.650  2.0%
calibration tables  12145  3888  0.974        0.316       1.128    0.158     0.004   1.291  1.0%
calibration stages  10090  908   6.371        4.769       7.083    4.055     0.002   11.140 8.5%
slice control       116    33    0.250        0.074       0.230    0.093     0.000   0.323  0.2%
slice ports         3966   513   3.986        0.818       3.668    1.136     0.001   4.804  3.6%
slice memories      8      0     0.000        0.000       45.368   0.057     0.002   45.427 34.5%
tower summers       5671   689   4.304        1.841       4.757    1.386     0.001   6.144  4.7%
zero suppressor     7389   987   6.670        2.264       6.328    2.605     0.002   8.935  6.8%
frame builder       3006   597   2.368        1.628       2.920    1.075     0.001   3.995  3.0%
config decoder      664    139   0.719        0.056       0.718    0.057     0.000   0.775  0.6%
reset synchronizers 34     18    0.106        0.000       0.106    0.000     0.000   0.106  0.1%
clock tree          2497   0     0.000        0.000       13.522   12.278    0.001   25.802 19.6%
spares              610    61    0.303        0.000       0.303    0.013     0.000   0.317  0.2%
fill and antenna    133178 0     0.000        0.000       -0.000   0.000     0.000   0.000  0.0%
unloaded logic      17     0     0.000        0.016       0.004    0.012     0.000   0.016  0.0%
=================== ====== ===== ============ =========== ======== ========= ======= ====== =====

The calibration tables hold 3,888 of the 10,749 functional flops and draw
1.3 mW, because every row sits behind its own gate and the tables are
written only by configuration. The elastic buffers, with 2,707 flops, draw
20 mW, almost all of it in registers that the link clock ticks on every
edge.

Flop clock pins and two effects of the models
---------------------------------------------

The Liberty gives the clock pin of ``sg13g2_sdfrbpq_1`` seven internal power
groups with a condition and one without. OpenSTA weighs each conditional
group by the duty of its condition and then adds the unconditioned group at
full weight, so an idle flop pays the clock-pin energy twice. We saw this in
an OpenROAD session of our own that read the same Liberty, database, SPEF
and port loads, set the activity of one spare flop and printed its power
terms (``sta::set_debug power 2``). The flop came to 5.693 uW as in the
table, of which the ``(!D*RESET_B*!SCE*!Q)`` group and the unconditioned
group gave 2.8 uW each.

To separate the clock pins, the script takes the 278 functional and spare
flops whose clock runs while D, Q and the scan pins never move. Their whole
internal power is clock pin, which gives the energy of one group per clock
edge. Every flop's clock-pin share is then that energy times its clock
toggles times one plus the summed duties of the conditions, each duty the
product of its pins' duties as the tool takes them. No flop comes out with
less internal power than its clock pin alone.

================ ===== ===== =========== ============== ================== ======================
Cell             Flops Still fJ per edge Range          Conditional groups Liberty at 0.1 ns (fJ)
================ ===== ===== =========== ============== ================== ======================
sg13g2_sdfrbpq_1 10776 278   10.67       10.49 to 10.83 7                  10.58
sg13g2_sdfrbpq_2 34    0     10.67       10.49 to 10.83 7                  10.59
================ ===== ===== =========== ============== ================== ======================

========================================== ==============
Item                                       Value
========================================== ==============
Functional flops                           10749
Their power                                43.233
Clock pins, as the tool counts them        31.126 (72.0%)
Clock pins, unconditioned group as default 18.440
Counted twice by the tool                  12.686
========================================== ==============

Read as a default for the states that no condition covers, as Liberty
writers usually mean it, the unconditioned group would give 18.4 mW, so the
figure counts about 12.7 mW of clock-pin energy twice. The ``sdfrbpq_2``
flops have no still member and take the energy of ``sdfrbpq_1``, whose
Liberty table is within 0.1%.

The SRAM model goes the other way. Its clock pin has a state for each mix of
``A_MEN``, ``A_WEN`` and ``A_REN``, and the tool weighs them as if the three
pins were independent. ``slice_port`` asserts in every bench run that
``A_WEN`` and ``A_REN`` are never high together, yet with duties of 0.98,
0.52 and 0.46 the tool gives the state with all three high (72.6 pJ) about a
quarter of the cycles. Weighing only the states that occur, a write at
63.4 pJ and a read at 49.6 pJ, gives the clock pins 55.7 mW against the
tool's 42.9 mW:

=============== ===== ===== ===== ======== =========== ====== ============ ========================= =======================
Macro           A_MEN A_WEN A_REN Accesses DIN toggles Total  pJ per cycle A_CLK, states independent A_CLK, states exclusive
=============== ===== ===== ===== ======== =========== ====== ============ ========================= =======================
lane 0.u_bank_0 0.982 0.524 0.458 0.982    6.4         6.342  47.6         6.047                     7.453
lane 0.u_bank_1 0.851 0.458 0.393 0.851    6.4         4.982  37.4         4.688                     6.467
lane 1.u_bank_0 0.982 0.524 0.458 0.982    7.5         6.388  48.0         6.047                     7.453
lane 1.u_bank_1 0.851 0.458 0.393 0.851    7.5         5.032  37.8         4.688                     6.467
lane 2.u_bank_0 0.982 0.524 0.458 0.982    6.8         6.357  47.7         6.047                     7.453
lane 2.u_bank_1 0.851 0.458 0.393 0.851    6.8         4.997  37.5         4.688                     6.467
lane 3.u_bank_0 0.982 0.524 0.458 0.982    6.5         6.342  47.6         6.047                     7.453
lane 3.u_bank_1 0.851 0.458 0.393 0.851    6.5         4.987  37.4         4.688                     6.467
all                                                    45.427              42.940                    55.678
=============== ===== ===== ===== ======== =========== ====== ============ ========================= =======================

Accesses are writes plus reads per cycle, which the assertions make
exclusive, and DIN toggles are data-pin toggles per cycle over the 64 pins.
The two effects are 12.7 mW each and nearly cancel, so the total stands
within about 0.1 mW under either reading, but the split between flops and
macros does not. The SRAM figures rest on the kit's typical model and are
estimates in any case.

The window moves the figure as well. Bank 1 of each lane is idle in the
first slice window after reset, so it draws 1.36 mW less than bank 0.
Measured from the first frame on, both banks would do the same work, and
from bank 0's figure we estimate about 5.4 mW more for the macros. Glitches
are left out, since the run has no cell delays.

The clock trees
---------------

Levels count the cells from the clock port to a cell, buffers and gates
alike. The core clock has three roots at the port: the SRAMs' early branch,
which reaches the macros at level 7, a branch of 377 flops that also carries
the frame builder's hold gate at level 8, and the register tree with the
other 328 gates at level 17. Levels 18 and 19 on core_clk are the trees
behind those gates. Each link tree starts with its chain of
``sg13g2_buf_2``, which delays the link clock until its pointer flops clock
with the core clock at that link's synchronizer.

===== ============== ===== ======== ========== =========== =================
Level core_clk cells Gates core_clk Link cells Link clocks Clock pins driven
===== ============== ===== ======== ========== =========== =================
1     3              0     0.116    4          0.013       0
2     3              0     0.059    4          0.013       0
3     4              0     0.085    4          0.013       0
4     4              0     0.085    4          0.013       0
5     4              0     0.094    4          0.013       0
6     4              0     0.230    4          0.013       0
7     9              0     0.186    4          0.013       8
8     5              1     0.119    4          0.013       0
9     6              0     0.129    4          0.013       0
10    10             0     0.253    4          0.013       0
11    16             0     0.338    4          0.013       0
12    65             0     0.706    4          0.014       377
13    32             0     0.958    4          0.024       0
14    64             0     2.003    4          0.071       0
15    128            0     4.319    5          0.159       0
16    602            0     7.583    12         0.359       3879
17    328            328   0.681    24         0.760       0
18    670            0     0.104    64         1.917       4002
19    4              0     0.032    375        4.272       2552
all   1961           329   18.081   536        7.721       10818
===== ============== ===== ======== ========== =========== =================

============== ===== ============ ======== ========= ====== ==========================
Cell           Cells Free-running Internal Switching Total  Internal fJ per input edge
============== ===== ============ ======== ========= ====== ==========================
sg13g2_buf_16  406   392          7.711    4.991     12.703 73.3
sg13g2_buf_2   59    59           0.152    0.090     0.242  9.7
sg13g2_buf_4   1699  978          4.950    7.159     12.109 18.6
sg13g2_buf_8   4     4            0.040    0.021     0.061  37.8
sg13g2_slgcp_1 329   329          0.668    0.019     0.687  7.6
============== ===== ============ ======== ========= ====== ==========================

By clock, with the flops' clock pins as the tool counts them:

========= ========== ============ ===== ============ ===== ========== =============
Clock     Tree cells Free-running Gates Behind gates Flops Clock pins Tree and pins
========= ========== ============ ===== ============ ===== ========== =============
core_clk  1961       17.044       0.687 0.351        8219  19.254     37.335
link0_clk 138        2.110        0.000 0.000        673   3.163      5.273
link1_clk 131        1.830        0.000 0.000        619   2.903      4.733
link2_clk 143        1.997        0.000 0.000        619   2.901      4.898
link3_clk 124        1.784        0.000 0.000        619   2.905      4.689
all       2497       24.764       0.687 0.351        10749 31.126     56.927
========= ========== ============ ===== ============ ===== ========== =============

Tree and clock pins together draw 56.9 mW, 43% of the block. Half the tree's
own power is in the 406 ``sg13g2_buf_16``, which spend 73 fJ per edge inside
the cell whatever they drive. The 389 below the root on the free-running
tree drive 31 to 465 fF, 54 fF in the median.

Registers that hold on a free-running clock
-------------------------------------------

A register holds through a gate when its own Q, or Q through an inverter,
comes back to D within three gate levels. The script finds the gate that
takes Q and, for a NAND, NOR, AND, OR, mux or AOI, reads the hold duty from
the duties of its other inputs (the pin levels that pass Q on). "Q changes
per edge" is the Q toggles per clock cycle. Only flops on a free-running
clock count, since the gated ones already stop.

================== ======= ===== ========= ================== =========== ========== ============
Unit               Holding Flops Hold duty Q changes per edge Their power Clock pins Leaf buffers
================== ======= ===== ========= ================== =========== ========== ============
elastic buffer 0   608     717   0.870     0.026              3.212       2.864      1.027
elastic buffer 1   560     663   0.868     0.026              2.963       2.633      0.959
elastic buffer 2   560     663   0.869     0.026              2.963       2.631      0.987
elastic buffer 3   560     664   0.869     0.026              2.963       2.635      0.940
calibration stages 8       908   0.630     0.371              0.087       0.034      0.033
slice control      15      33    0.866     0.066              0.117       0.071      0.026
tower summers      243     689   0.775     0.040              1.292       1.060      0.450
zero suppressor    21      987   0.338     0.079              0.140       0.101      0.037
frame builder      84      597   0.758     0.019              0.486       0.445      0.154
config decoder     83      139   0.923     0.016              0.420       0.385      0.232
all                2742    10749                              14.643      12.859     4.847
================== ======= ===== ========= ================== =========== ========== ============

These 2,742 flops draw 33.9% of the functional flops' power. Their clock
pins with their share of the whole tree come to 21.5 mW, 37.7% of the clock
power (tree and pins). The entry array makes up 2,224 of them, 592 flops on
link 0 and 544 on each other link, whose configuration bits synthesis
removed. Each row is loaded on one link edge in eight, so the hold duty is
0.87, and an entry's Q changes on 2.6% of edges. The tower registers are
loaded one cycle in four while slices are read (0.21 over the whole run),
and the frame builder's restart delay line steps once per crossing.
Synthesis named 2,662 flops as enable flops, and 21 of them show no such
gate within three levels. 4,393 flops sit behind the 329 gates.

Candidate changes
-----------------

Each estimate below starts from the tables above and keeps the tool's
counting, including the doubled clock-pin energy, so that it shows what the
sign-off figure would do. The second column gives the clock-gate savings
with the unconditioned group read as a default. None of these changes was
made, placed, routed or timed, and each would change base layers, so none
fits a metal-only release. None changes a cycle. The write, read and frame
pipelines keep their stages, so the crossing stays at 274 cycles and equal
for every crossing ("Hotelier-TPG interface", section Frames).

==== ======================================================== ====== ================================= ========= ==========
Rank Change                                                   Saving Clock pins at the Liberty default Cells     Area (um2)
==== ======================================================== ====== ================================= ========= ==========
1    clock gate per elastic buffer entry row                  10.507 6.901                             32 gates  -35343
2    sg13g2_buf_8 for the tree's sg13g2_buf_16 below the root 4.518  4.518                             389 cells -8470
3    table gates ahead of the calibration row gates           1.402  1.402                             8 gates   +247
4    AND gates at the SRAM data pins                          1.184  1.184                             512 gates +4645
5    clock gates on the other register groups                 0.977  0.655                             48 gates  -1598
6    clock gates on the tower summers' registers              0.806  0.578                             17 gates  -3014
==== ======================================================== ====== ================================= ========= ==========

**Clock gates per register group.** For each group of holding flops with one
enable (an entry row is its 74 bits), the saving is the clock pins and the
group's share of the leaf buffers times the hold duty, plus the two hold
gates in front of each D that would go, less the D pins' power once D
follows the data on every edge, less the new gate. A ``sg13g2_slgcp_1`` on a
free-running clock draws 0.002 mW closed (the mean of the 320 table row
gates) and 0.018 mW more per unit of enable duty (the 9 gates that open).
The D pins' energy is the Liberty's 0.1 ns value, counted as the tool
counts it. A group is kept only where it saves more than its gate costs.

=============== ========== ============ =============== ====== ========= ======
Gates on        Clock pins Leaf buffers Hold gates gone D pins New gates Saving
=============== ========== ============ =============== ====== ========= ======
entry rows      9.131      3.328        0.212           -2.031 -0.133    10.507
tower registers 0.665      0.282        0.096           -0.141 -0.096    0.806
other registers 0.756      0.361        0.046           -0.040 -0.147    0.977
=============== ========== ============ =============== ====== ========= ======

The largest groups besides the entry rows are the frame builder's restart
line (66 flops, 0.39 mW) and the configuration registers (stamp preset,
gain shifts and readback select, 0.07 to 0.09 mW each). For the entry rows
the gate sits in the link domain, and its enable is the decode of the write
address one flop stage away, which has nearly a whole link cycle to meet
the gate's set-up. The gate cell adds about 0.3 ns at slow and 0.13 ns at
fast to the row clock, so the link tree must be balanced again. Until it
is, the hold paths from the link input register into the entries lose that
delay. The crossing into the core domain is bounded without clock latency,
so the later entry clock costs nothing in the constraints, but the real
margin of the read side's entry mux shrinks by the gate delay. The write
side still writes one entry per link cycle. Area falls by 35,000 um2, since
32 gates of 31 um2 replace a NAND and an OAI in front of each of 2,224
flops. The tower, delay-line and configuration registers take the same kind
of gate in the core domain, with enables from registered counters and
decoders, and their branches need the same balancing.

**Table gates ahead of the row gates.** The 320 row gates of the calibration
tables stay on the free-running tree and draw 0.63 mW, and the buffers that
drive them spend about 0.84 mW on them, by their share of each buffer's
loads. One gate per table and kind, opened by any write to that part of the
table, would stop both while the tables are not written (write duties 0.002
to 0.006 here). That puts two gates in series on each row clock, adding a
gate delay that the tree must absorb, since the clock-tree stage set the
gated branches to the register mean at slow. The table enable is decoded
from the same packet address as the row enable, in the same cycle.

**AND gates at the SRAM data pins.** Both banks of a lane take the one write
register's word, and 1.23 mW goes into DIN toggles of the bank that is
reading. An AND per data pin, opened by that bank's write, saves that less
about 0.05 mW in the gates (6.5 fJ per output edge, the mean of the
design's ``sg13g2_and2_1``). The gates add delay to DIN, which helps its
hold against the early SRAM clock, and DIN's set-up requirement is
negative. But they put 128 cells in each lane channel of about 120 um,
where the write register now drives both banks bit for bit.

**Smaller buffers in the tree.** Each of the 389 ``sg13g2_buf_16`` below the
root on the free-running tree spends 75.4 fJ per edge against 37.9 fJ for
``sg13g2_buf_8``, and presents 17.0 fF against 8.6 fF to its driver, both
from the Liberty at 0.1 ns. With loads of 54 fF in the median that drive is
not needed for the load, but the slower edges add insertion delay and skew,
and the clock-pin slew is at 141.8 ps at typical against the limit of
150 ps. Every gate branch and link delay chain would have to be set again,
and the worst setup slack at slow is +0.027 ns and the worst hold at fast
+0.050 ns, so this one carries the most timing risk per mW.

The five largest are the entry-row gates, the smaller tree buffers, the
table gates, the SRAM data gates and the gates on the other register
groups, about 18.6 mW together under the tool's counting and 14.7 mW with
the clock pins read at the Liberty default.

How the tables were made
------------------------

The generator of every table in this record is ``make power-eco3``. It
repeats the check into ``build/signoff/eco3-power`` and then runs the pair of
scripts on that folder::

    TPG_POWER_DB=build/tpg_eco3/final.odb TPG_POWER_NETLIST=build/power/netlist.tsv \
        openroad -exit scripts/power_netlist.tcl
    python3 scripts/power_breakdown.py build/signoff/eco3-power build/power/netlist.tsv \
        $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

The first took 6 s and found 456 ports, 195,119 instances and 218,759
pins, the same pin count as the check's. The second took 7 s and ended with
``all tables printed``. It stops with an error on a missing file, a missing
column, a line of the activity file that it can't read, an instance in
only one of the table and the database, a group or total more than
0.01 mW off the sign-off's figures, or a flop whose clock pin would exceed
its internal power. We saw it fail on four bad copies of the check's
output:

=========================================== =====================================================================
Bad input                                   Result
=========================================== =====================================================================
``instances.tsv`` cut at 6,000,000 bytes    ``ERROR: ...instances.tsv:131892: 1 fields, the header has 6``
``instances.tsv`` cut at 150,000 lines      ``ERROR: 0 instances of the power table are not in the database,
                                            45120 of the database not in the table``
One macro's power raised by 0.1 mW          ``ERROR: instances.tsv adds up to 131.7807 mW, the sign-off gives
                                            131.6807 mW``
An activity line with one value             ``ERROR: ...activity.tcl:1000: unparsed line``
=========================================== =====================================================================

Each exited with status 2, and so did a run on a folder with no
``instances.tsv``.

What was not checked
--------------------

We ran one workload, seed 1, at the typical corner, with the check's window
and no cell delays, and no other corner, window or test. The estimates were
not built or timed, and the steady-state figure for the macros is scaled
from bank 0. The clock-pin split assumes that the clock pin's groups take
the same energy per edge, which the Liberty holds to within 5% for the
groups that apply in functional mode. The hold search stops at three gate
levels, and the hold duty of an AOI takes its inputs as independent.
Between 41 and 67 entry flops per link have an OAI in front whose duty the
script does not read, and they take their row's. The unit of a logic cell
is that of the nearest register that it feeds. Dynamic and in-macro IR drop
are outside this record.

Eight of the 61 spare flops have their clock pins on leaves behind the
calibration tables' row gates, as the spare placement allows where no
free-running leaf is near, and seven of them saw no clock edge in the run. A
later metal fix that uses one of them needs its clock moved to a
free-running leaf.
