include = ["signoff/slc_quad.limits.toml", "signoff/slc_quad_bumps.toml"]
design = "design.json"
patience = 4

# reg_clk is divided from clk by the chip's clock controller, rising edges aligned
related_clocks = [["clk", "reg_clk"]]

# the top's layout folder; a run on an earlier layout names its copy with -D layout=FOLDER
[vars]
layout = "build/top"

[files]
synth = "build/top/results/asap7/slc_quad/base/1_2_yosys.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# power from the virus traffic alone, between the figures that the run prints
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/slc_quad.sdc", "constraints/slc_quad_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_quad.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/sram/fakeram7_256x32.sv"]

[[macro]]
name = "slc_slice"
lef = "build/slice/views/slc_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/views/slc_slice_slow.lib", typical = "build/slice/views/slc_slice_typical.lib", fast = "build/slice/views/slc_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis"

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.sv"]

[[timing.port]]
name = "jtag_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "req*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "cmd*"
modes = ["shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "throttle_*"
modes = ["shift"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]

[[timing.port]]
name = "reg_rst_n"
modes = ["shift"]
input_ns = [0.0, 0.90]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# resets, each through two-flop synchronizers of its own; test_mode bypasses them in the test modes
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.sync_stage1"]
modes = ["func"]
reason = "the core reset asserts at any time and is released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_register_reset.u_sync.sync_stage1"]
modes = ["func"]
reason = "the register reset asserts at any time and is released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["jtag_trst_n"]
to = ["u_tap_reset.sync_stage1", "u_tap_reset.sync_stage2", "u_bist.u_tap_reset.sync_stage1", "u_bist.u_tap_reset.sync_stage2"]
modes = ["func"]
reason = "the TAP reset clears both stages of its two synchronizers at once, with or without their clocks: the TAP's on jtag_tck, whose second stage clears every TAP flop, and the BIST start's on clk; each is released on the second edge of its own clock"

# TAP and BIST handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_toggle", "u_bist.bist_status"]
reason = "the BIST start is a toggle through the start synchronizer into clk, where the TAP reset closes the start before the cleared toggle gets through; BIST status is held between runs and sampled through the status synchronizer into jtag_tck"

# The functional mode's constraints leave the scan inputs untimed, since scan_en holds every scan
# flop on its functional input there (equiv proves it).
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is held low in this mode, so no scan input is captured"

# straps
[[crossing]]
scheme = "static"
from = ["quad_id"]
reason = "the quad number is a strap tied on the die, so it never changes while the clocks run"

# Miss payload bits that a slice ties to a constant inside (its own constant outputs) have no arc
# in the slice view, so they read as asynchronous.
[[crossing]]
scheme = "static"
from = ["u_slice*.miss_payload[3]", "u_slice*.miss_payload[4]", "u_slice*.miss_payload[77]", "u_slice*.miss_payload[78]", "u_slice*.miss_payload[79]"]
reason = "constant inside each slice, so they never change"

# the bump feed points, written by flow/top/bumps.py from the power grid
[[rebuilt]]
committed = "signoff/slc_quad_bumps.toml"
built = "build/top/bumps.toml"
