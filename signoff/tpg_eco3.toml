# Release 1.2: the Status clear by metal-only ECO with the spare cells, on
# the final database of release 1.1. The update stays in force.
include = "signoff/tpg_eco3.limits.toml"
design = "eco/design_1_2.json"

# The resynthesized patched RTL is the netlist that equivalence compares
# the layout with. make writes the patched sources under build/tpg_eco3/src.
[files]
synth = "build/tpg_eco3/synth.v"
odb = "build/tpg_eco3/final.odb"
gds = "build/tpg_eco3/final.gds"

# Metal1 to Metal5 capacitance times 1.08, as for tpg_eco
[[corner]]
name = "slow_1p08V_125C"
rcx = "build/tpg_eco3/rcx/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "build/tpg_eco3/rcx/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/tpg_eco3/rcx/IHP_rcx_patterns.rules"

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
model = ["build/tpg_eco3/src/tb/slice_sram_model.sv"]

# Every base layer of release 1.1 stays: the same cells in the same places,
# fill included. Only metal and via masks change.
[frozen]
start = "build/tpg_eco2/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only functional ECO with the spare cells of release 1.1: cells, places, fill, ports, pins and outline stay"

# Clock-domain crossings, as in the frozen block
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer_*.write_gray", "u_elastic_buffer_*.write_address"]
reason = "Gray write pointer of each elastic buffer into sync_cell; synthesis merges the pointer's top bit with the binary address, which is the same flop"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer_*.entries"]
to = ["u_elastic_buffer_*.newest_sideband", "u_elastic_buffer_*.older_sideband", "u_elastic_buffer_*.read_word"]
reason = "buffer entries; the candidate selects follow the synchronized write pointer, two cycles after the write, but the read pointer is set from it only at alignment and then steps by one a cycle, so a read comes at least two cycles after its write only while the link clock keeps every edge; a link that holds an edge can bring a read onto its write, which this level does not detect (release 1.3 gates the read on the pointer)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "core reset, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["link*_rst_n"]
to = ["u_link_core_reset_*.stage*", "u_link_reset_*.stage*"]
reason = "link resets, each released through one reset_sync in its link clock and one in core_clk"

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

# Every net whose wiring may change: the patch's own nets and the hookups of
# the registered clear, as the patch stage lists them with their reasons
# (51 new nets, 40 existing nets that now also feed the patch, 44 tie nets
# of the islands whose spare inputs moved, 5 old next-state nets left with
# their driver alone, and the scan chain, core reset and scan enable nets
# that the clear flop joins). The ECO record derives the count.
[[goal]]
figure = "nets_rerouted"
max = 143
