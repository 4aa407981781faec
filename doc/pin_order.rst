Hotelier-TPG pin order
======================

The pins follow the data flow. The four links come in from the deserializers
on the west side, the frames leave for the trigger serializers on the east
side, and the timing controls, resets and scan come in on the south side. The
north side has no pins. On each side the pins are spread at an even pitch over
the span that faces their logic. The flow's pin placement step places every
pin in exactly the order given here, finding the ports by name.

======= ========================= ======= ===========
Side    Order                     Pins    Layer
======= ========================= ======= ===========
West    north to south            296     Metal3
South   west to east              30      Metal2
East    north to south            130     Metal3
North                             0
Total                             456
======= ========================= ======= ===========

Pins on the west and east sides are reached by horizontal wires, so they sit
on Metal3, the kit's horizontal layer that the IHP platform uses for pins on
those sides. South pins sit on Metal2, the vertical layer.

West side
---------

The west side carries four link groups in link order, link 0 at the north end
and link 3 at the south end. Each group has 74 pins, so the side has
4 x 74 = 296. Within a group the pins run north to south as follows.

=========================================== ===== ==========================================
Pins of link L                              Count Content
=========================================== ===== ==========================================
``linkL_clk``                               1     Link clock
``linkL_rst_n``                             1     Link reset
``linkL_data[71]`` .. ``linkL_data[68]``    4     Configuration nibble, bit 3 first
``linkL_data[67]``                          1     Configuration valid
``linkL_data[66]``                          1     Configuration start
``linkL_data[65]``                          1     Link aligned
``linkL_data[64]``                          1     Crossing marker
``linkL_data[63]`` .. ``linkL_data[48]``    16    Sample of channel 4j+3, gain bits first
``linkL_data[47]`` .. ``linkL_data[32]``    16    Sample of channel 4j+2
``linkL_data[31]`` .. ``linkL_data[16]``    16    Sample of channel 4j+1
``linkL_data[15]`` .. ``linkL_data[0]``     16    Sample of channel 4j
=========================================== ===== ==========================================

This is the bit order that we define for the deserializers. Each deserializer
presents its clock, its reset and then its 72 output bits along its east edge
from north to south, sideband first and bit 71 first, so that its output bit i
faces our pin ``linkL_data[i]`` and the wires between the two blocks run
straight, with no crossing.

Each group is spread at an even pitch of nine Metal3 tracks (3.78 um) and
centred on its own lane's channel, so link L's pins sit beside lane L and its
link strip. A group spans about 276 um of its lane's 360 um.

South side
----------

From west to east:

==================================== ===== ===========================================
Pins                                 Count Content
==================================== ===== ===========================================
``core_rst_n``                       1     Core reset
``core_clk``                         1     Core clock
``crossing_strobe``                  1     Crossing strobe
``counter_reset``                    1     Stamp restart
``test_mode``                        1     Test mode
``scan_en``                          1     Scan shift enable
``scan_in[0]`` .. ``scan_in[11]``    12    Scan chain inputs, chain 0 first
``scan_out[0]`` .. ``scan_out[11]``  12    Scan chain outputs, chain 0 first
==================================== ===== ===========================================

The 30 pins are spread at an even pitch of ten Metal2 tracks (4.8 um) and end
20 um west of the macro column, below slice control, which sits at the west
end of the lanes with the clock root and the reset synchronizers. They span
about 140 um.

East side
---------

From north to south:

============================================= ===== =========================
Pins                                          Count Content
============================================= ===== =========================
``frame_valid``                               1     Frame beat valid
``frame_start``                               1     Beat 0 of a frame
``frame_data[127]`` .. ``frame_data[0]``      128   Frame beat, bit 127 first
============================================= ===== =========================

The 130 pins are spread at an even pitch of nine Metal3 tracks (3.78 um) and
centred on the east edge, which faces the tower summers, the zero suppressor
and the frame builder. They span about 490 um.
