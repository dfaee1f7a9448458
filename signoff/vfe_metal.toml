include = ["signoff/vfe.limits.toml", "signoff/vfe_power.toml"]
name = "vfe_metal"
design = "build/metal/design.json"

# The metal-only revision: the RTL and bench of the ECO with the check-disable bit patched in, in
# build/metal/src (make metal-src), and the layout that make metal writes from the ECO's final database.
[vars]
layout = "build/vfe_metal/6_final"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfe_shift.sdc"]

# VIEWS
[files]
synth = "build/vfe_metal/1_synth.v"
def = "$layout.def"
gds = "$layout.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset is an asynchronous input that reaches only two-flop synchronisers, one in each domain"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["shift"]
reason = "the tester changes scan_en only between shift and capture with both clocks stopped and holds it through each; the shift constraints give it the crossings' bound to every register"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_level", "u_csr.acknowledge_level"]
reason = "request and acknowledge levels of the four-phase AHB handshake, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address", "u_ahb_slave.request_write", "u_ahb_slave.request_data"]
reason = "AHB request holding registers, stable while the request level crosses and taken by the core once it sees the synchronised request high"

[[crossing]]
scheme = "qualified"
from = ["u_csr.response_data", "u_csr.response_error"]
reason = "response holding registers, stable while the acknowledge level crosses and taken by the slave once it sees the synchronised acknowledge high"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["host_req_header[39]", "host_req_header[38]", "host_req_header[37]", "host_req_header[36]",
    "host_req_header[35]", "host_req_header[34]", "host_req_header[33]", "host_req_header[32]"]
reason = "the header's byte enable fields; host_req_be gives the enabled bytes"

[[allow]]
what = "unread_input"
names = ["host_req_header[10]", "host_req_header[11]", "host_req_header[14]", "host_req_header[15]",
    "host_req_header[16]", "host_req_header[17]", "host_req_header[18]", "host_req_header[19]",
    "host_req_header[23]", "host_req_header[96]", "host_req_header[97]"]
reason = "header fields that the engine neither checks nor copies into a completion (AT, TD, EP, TH, LN, attr[2], T9 and the processing hint)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ, which the slave treats alike"

# FROZEN DESIGN
# The ECO's final database is held: spare cells are connected by metal and via layers alone, so the
# cells, their places and the fill, the clock tree, the ports, pins and outline are those of the ECO.
[frozen]
start = "build/vfe_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

[[goal]]
figure = "metal_cells_changed"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 0

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/vfe_metal/vfe.lef"
built = "build/vfe_metal/views/vfe.lef"

[[rebuilt]]
committed = "views/vfe_metal/vfe_*.lib"
built = "build/vfe_metal/views/vfe_*.lib"

[[rebuilt]]
committed = "views/vfe_metal/vfe_south_pins.txt"
built = "build/vfe_metal/views/vfe_south_pins.txt"
