include = "signoff/rem.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rem_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rem_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins that enter through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["host_req", "u_reg_cdc.ack"]
reason = "four-phase request and acknowledge of the register port, each through a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["host_we", "host_addr", "host_wdata", "host_rdata"]
reason = "address, data and read data are held stable while the request or acknowledge that qualifies them is up"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words; the byte offset within a word is ignored"
