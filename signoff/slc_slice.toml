include = "signoff/slc_slice.limits.toml"
design = "designs/slc_slice.json"

[vars]
layout = "build/slice"

[files]
synth = "build/slice/results/asap7/slice/base/1_2_yosys.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# power from the virus traffic alone, between the figures that the run prints
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/slc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_slice.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis"

# slice budgets: the top's port budget plus its strip delay, or the top's share
# of a path that ends on a top register
[[timing.port]]
name = "req_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "cmd_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.46]

[[timing.port]]
name = "miss_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# the top's counter SRAM, for the bench that tests the slice where it stands
[[macro]]
name = "fakeram7_256x32"
model = ["model/sram/fakeram7_256x32.sv"]

# static strap
[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "tied at the top to the quad number strap and the slice's own number, so it never changes while the clock runs"

# payload fields that carry no information from this slice
[[allow]]
what = "constant_output"
names = ["miss_payload[3]", "miss_payload[4]", "miss_payload[77]", "miss_payload[78]", "miss_payload[79]"]
reason = "the tracker entry of an 8-entry tracker leaves ID bits 4:3 at zero, and the opcode is 0 or 1 (interface specification, memory payload)"

[[allow]]
what = "unread_input"
names = ["req_payload[5]", "req_payload[6]", "req_payload[7]", "req_payload[8]", "req_payload[9]", "req_payload[10]", "req_payload[11]"]
reason = "a FILL is matched by its entry (ID bits 4:0) and reset generation (ID bits 31:12) only, since the memory side returns it to the slice that owns the line; the slice bits of the ID are not read, and the ID of other requests is not used (interface specification, request and memory payloads)"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's reset arrives synchronized from the top, where test mode bypasses the synchronizer, so the slice has nothing to bypass; the port is listed as a weakness to be removed at the next interface change"
