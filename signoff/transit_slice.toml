include = "signoff/transit_slice.limits.toml"
design = "designs/transit_slice.json"

# The routed variant that sign-off reads: the release variant's ECO (SLICE_RELEASE_VARIANT);
# signoff run ... -D slice=NAME
[vars]
slice = "release_eco"

[files]
synth = "build/transit_slice/results/asap7/transit_slice/${slice}/1_2_yosys.v"
odb = "build/transit_slice/results/asap7/transit_slice/${slice}/6_final.odb"
gds = "build/transit_slice/results/asap7/transit_slice/${slice}/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/transit_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/transit_slice_shift.sdc"]

# The kit's model has other ports, so the project's own model stands in
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/sim/fakeregfile_128x64.sv"]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Request inputs, with room for the late change and the longest top route
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.7]

# Result outputs
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.6]

# Every other port, and the drivers and loads of all
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

# The lookup reads only SYN and ACK of the TCP flags
[[allow]]
what = "unread_input"
names = ["req_data[120]", "req_data[122]", "req_data[123]", "req_data[125]", "req_data[126]", "req_data[127]"]
reason = "a lookup classifies a new connection by SYN and ACK alone, so FIN and the other flag bits are not read"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan, and the chains are stitched after global placement"
