include = "signoff/sirente_dtu.limits.toml"
design = "designs/sirente_dtu.json"

[vars]
views = "build/dtu_slice/views"

[files]
synth = "build/sirente_dtu/synth.v"
def = "build/sirente_dtu/final.def"
gds = "build/sirente_dtu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sirente_dtu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sirente_dtu/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sirente_dtu/mbist.sdc"]

# outside shift the scan pins carry no data and keep a tenth of a core cycle
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# in shift the tester drives the core reset with the shift clock, through the test multiplexers
[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.0, 4.0]

# Each rail is fed at bumps 50 um apart on its own M9 straps, the two rails staggered by 25 um.
[power]
sources.VDD = [
    ["M9", 38.08, 25.0], ["M9", 88.08, 25.0], ["M9", 138.08, 25.0], ["M9", 188.08, 25.0], ["M9", 238.08, 25.0], ["M9", 288.08, 25.0], ["M9", 338.08, 25.0], ["M9", 388.08, 25.0], ["M9", 438.08, 25.0], ["M9", 488.08, 25.0],
    ["M9", 38.08, 75.0], ["M9", 88.08, 75.0], ["M9", 138.08, 75.0], ["M9", 188.08, 75.0], ["M9", 238.08, 75.0], ["M9", 288.08, 75.0], ["M9", 338.08, 75.0], ["M9", 388.08, 75.0], ["M9", 438.08, 75.0], ["M9", 488.08, 75.0],
    ["M9", 38.08, 125.0], ["M9", 88.08, 125.0], ["M9", 138.08, 125.0], ["M9", 188.08, 125.0], ["M9", 238.08, 125.0], ["M9", 288.08, 125.0], ["M9", 338.08, 125.0], ["M9", 388.08, 125.0], ["M9", 438.08, 125.0], ["M9", 488.08, 125.0],
    ["M9", 38.08, 175.0], ["M9", 88.08, 175.0], ["M9", 138.08, 175.0], ["M9", 188.08, 175.0], ["M9", 238.08, 175.0], ["M9", 288.08, 175.0], ["M9", 338.08, 175.0], ["M9", 388.08, 175.0], ["M9", 438.08, 175.0], ["M9", 488.08, 175.0],
    ["M9", 38.08, 225.0], ["M9", 88.08, 225.0], ["M9", 138.08, 225.0], ["M9", 188.08, 225.0], ["M9", 238.08, 225.0], ["M9", 288.08, 225.0], ["M9", 338.08, 225.0], ["M9", 388.08, 225.0], ["M9", 438.08, 225.0], ["M9", 488.08, 225.0],
]
sources.VSS = [
    ["M9", 13.08, 50.0], ["M9", 63.08, 50.0], ["M9", 113.08, 50.0], ["M9", 163.08, 50.0], ["M9", 213.08, 50.0], ["M9", 263.08, 50.0], ["M9", 313.08, 50.0], ["M9", 363.08, 50.0], ["M9", 413.08, 50.0], ["M9", 463.08, 50.0], ["M9", 513.08, 50.0],
    ["M9", 13.08, 100.0], ["M9", 63.08, 100.0], ["M9", 113.08, 100.0], ["M9", 163.08, 100.0], ["M9", 213.08, 100.0], ["M9", 263.08, 100.0], ["M9", 313.08, 100.0], ["M9", 363.08, 100.0], ["M9", 413.08, 100.0], ["M9", 463.08, 100.0], ["M9", 513.08, 100.0],
    ["M9", 13.08, 150.0], ["M9", 63.08, 150.0], ["M9", 113.08, 150.0], ["M9", 163.08, 150.0], ["M9", 213.08, 150.0], ["M9", 263.08, 150.0], ["M9", 313.08, 150.0], ["M9", 363.08, 150.0], ["M9", 413.08, 150.0], ["M9", 463.08, 150.0], ["M9", 513.08, 150.0],
    ["M9", 13.08, 200.0], ["M9", 63.08, 200.0], ["M9", 113.08, 200.0], ["M9", 163.08, 200.0], ["M9", 213.08, 200.0], ["M9", 263.08, 200.0], ["M9", 313.08, 200.0], ["M9", 363.08, 200.0], ["M9", 413.08, 200.0], ["M9", 463.08, 200.0], ["M9", 513.08, 200.0],
    ["M9", 13.08, 250.0], ["M9", 63.08, 250.0], ["M9", 113.08, 250.0], ["M9", 163.08, 250.0], ["M9", 213.08, 250.0], ["M9", 263.08, 250.0], ["M9", 313.08, 250.0], ["M9", 363.08, 250.0], ["M9", 413.08, 250.0], ["M9", 463.08, 250.0], ["M9", 513.08, 250.0],
]

[[macro]]
name = "dtu_slice"
lef = "$views/dtu_slice.lef"
gds = "build/dtu_slice/final.gds"
lib = { slow = "$views/dtu_slice_SS.lib", typical = "$views/dtu_slice_TT.lib", fast = "$views/dtu_slice_FF.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/dtu_sram_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after placement, and the inferred clock gates take test_mode on their test enable then"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_port.ack_level"]
reason = "request and acknowledge levels of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_we", "u_reg_port.hold_addr", "u_reg_port.hold_wdata", "u_reg_port.read_hold"]
reason = "request fields are held while the request level is high and read data while the acknowledge level is high; each is taken under its synchronized level"

# resets
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift the test multiplexers replace each synchronized reset by its pin, which the tester drives with the shift clock"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset pins, each through its reset synchronizer"
