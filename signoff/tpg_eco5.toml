# Release 1.4: the buffer entries kept through a link reset behind a
# one-hot write select, by functional ECO on the final database of release
# 1.3, with release 1.2's locked limits. The update stays in force.
include = "signoff/tpg_eco3.limits.toml"
design = "eco/design_1_4.json"

# The resynthesized patched RTL is the netlist that equivalence compares
# the layout with. make writes the patched sources under build/tpg_eco5/src.
[files]
synth = "build/tpg_eco5/synth.v"
odb = "build/tpg_eco5/final.odb"
gds = "build/tpg_eco5/final.gds"

# Metal1 to Metal5 capacitance times 1.08, as for tpg_eco
[[corner]]
name = "slow_1p08V_125C"
rcx = "build/tpg_eco5/rcx/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "build/tpg_eco5/rcx/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/tpg_eco5/rcx/IHP_rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's functional model with the bench's slice ownership monitor at
# its pins, since the bench may not bind into the design
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/tpg_eco5/src/tb/slice_sram_model.sv"]

# The layout of release 1.3 is kept where the patch does not reach. Logic
# and placement differ by design: new cones and flops, and swept gates.
[frozen]
start = "build/tpg_eco4/final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "a functional ECO on the released database of release 1.3: the ports, their pins and order, and the outline stay"

# Clock-domain crossings, as in the frozen block
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer_*.write_gray", "u_elastic_buffer_*.write_address"]
reason = "Gray write pointer of each elastic buffer into sync_cell; synthesis merges the pointer's top bit with the binary address, which is the same flop"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer_*.entries"]
to = ["u_elastic_buffer_*.newest_sideband", "u_elastic_buffer_*.older_sideband", "u_elastic_buffer_*.read_word"]
reason = "buffer entries, which have no reset; the candidate selects follow the synchronized write pointer, and the read register loads an entry only while that pointer, sampled two edges before, shows it written and at most four entries back, and zeros otherwise, so every entry is read at least two cycles after its write; a link reset stops the writes through the one-hot write select and leaves the entries as they are, so no entry changes without the pointer announcing it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "core reset, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["link*_rst_n"]
to = ["u_link_core_reset_*.stage1"]
reason = "core copy of each link reset, both edges synchronized into core_clk by link_reset_sync, so the core side of the buffer is cleared at a core_clk edge"

[[crossing]]
scheme = "reset"
from = ["link*_rst_n"]
to = ["u_link_reset_*.stage*"]
reason = "link resets in their own link clock, asserted asynchronously and released through reset_sync"

[[allow]]
what = "unread_input"
names = ["link1_data[66]", "link1_data[67]", "link1_data[68]", "link1_data[69]", "link1_data[70]", "link1_data[71]",
         "link2_data[66]", "link2_data[67]", "link2_data[68]", "link2_data[69]", "link2_data[70]", "link2_data[71]",
         "link3_data[66]", "link3_data[67]", "link3_data[68]", "link3_data[69]", "link3_data[70]", "link3_data[71]"]
reason = "configuration packets ride link 0 only, so the configuration bits of links 1 to 3 are not read"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Changes stay within 1% of release 1.3's standard cells (626 of 62,612)
[[goal]]
figure = "cells_added"
max = 626

[[goal]]
figure = "cells_removed"
max = 626

[[goal]]
figure = "cells_resized"
max = 626

[[goal]]
figure = "cells_moved"
max = 626
