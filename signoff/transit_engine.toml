include = "signoff/transit_engine.limits.toml"
design = "designs/transit_engine.json"
patience = 4

# The routed variant that sign-off reads: base_eco_drc_eco, from make engine-finish, engine-eco,
# engine-eco-route without repair and engine-eco again (ENGINE_RELEASE_VARIANT);
# signoff run ... -D engine=NAME
[vars]
engine = "base_eco_drc_eco"

[files]
synth = "build/transit_engine/results/asap7/transit_engine/${engine}/1_2_yosys.v"
odb = "build/transit_engine/results/asap7/transit_engine/${engine}/6_final.odb"
gds = "build/transit_engine/results/asap7/transit_engine/${engine}/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/transit_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/transit_engine_shift.sdc"]

# The hardened slice, by the views of its routed database and the layout its own configuration names
[[macro]]
name = "transit_slice"
lef = "build/views/transit_slice.lef"
gds = "build/transit_slice/results/asap7/transit_slice/release_eco/6_final.gds"
lib = { slow = "build/views/transit_slice_SS.lib", typical = "build/views/transit_slice_TT.lib", fast = "build/views/transit_slice_FF.lib" }

# The kit's model has other ports, so the project's own model stands in
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/sim/fakeregfile_128x64.sv"]

# Reserved close-lane bits
[[allow]]
what = "unread_input"
names = ["close_data[6]", "close_data[14]", "close_data[22]", "close_data[30]"]
reason = "bit 6 of each close lane is reserved and ignored (interface, Close lanes)"

# Scan ports in the functional mode, where the chain ends are timed as ordinary ports beside the
# slices' own 0.5 ns budgets on their scan pins
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan, and the top's own chains are stitched after global placement"

# Core reset
# Only the functional mode is searched for crossings; in scan shift the synchronizer flops take
# their scan inputs, so neither reset pin reaches a register there.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin, synchronized by two flops in the core clock domain and then used as a synchronous reset"

# APB reset
[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "an outside pin, synchronized by two flops in the APB clock domain and then used as a synchronous reset"

# APB handshake strobes
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_frontend.apb_request", "u_register_file.response_ack", "u_core_reset.core_ready"]
reason = "four-phase request and acknowledge between the APB front end and the register file, and the core-ready level"

# APB handshake data
[[crossing]]
scheme = "qualified"
from = ["u_apb_frontend.held_write", "u_apb_frontend.held_address", "u_apb_frontend.held_wdata",
        "u_register_file.response_data", "u_register_file.response_error"]
reason = "held by the sending side from before its strobe rises until the synchronized acknowledge, and taken only after the synchronized strobe"
