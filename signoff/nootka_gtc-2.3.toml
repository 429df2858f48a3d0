# Nootka-GTC channel, release 2.3: a new layout of its own RTL with 2.1's spare cells
include = "signoff/nootka_gtc.limits.toml"
name = "nootka_gtc-2.3"
design = "release/2.3/design.json"
patience = 3

[files]
synth = "build/nootka_gtc-2.3/synth/nootka_gtc.v"
def = "build/nootka_gtc-2.3/final/nootka_gtc.def"
gds = "build/nootka_gtc-2.3/final/nootka_gtc.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/nootka_gtc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nootka_gtc.shift.sdc"]

# asynchronous inputs and the ring-to-core crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "resets are asserted asynchronously and released through their own synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.commit_request", "u_ring.commit_ack", "u_ring.status_request", "u_ring.status_ack"]
reason = "four-phase commit and status handshakes between ring_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow"]
to = ["u_ring.commit_capture"]
reason = "shadow set held still while the commit request is high; captured under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_hold", "u_ring.status_wait_hold"]
to = ["u_ring.status_copy", "u_ring.status_wait_copy"]
reason = "status snapshot and its wait bit held still until the request falls; copied under the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

[power]
mode = "func"
workload = "test=workload"

# 2.0's final layout as make rebuilds it from the committed files, so 2.3's
# sign-off needs 2.0 built first (make signoff-2.3 builds it). The layout
# itself reads the pins from a committed table of this DEF.
[frozen]
start = "build/nootka_gtc-2.0/final/nootka_gtc.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "2.3 replaces 2.1 in the chip with no change outside the block: the same ports, pins, pin order and outline as 2.0 and 2.1; inside the outline its own netlist is laid out anew with spare cells"

# 2.1's goal: 2.0's 43.3 mW, since spares draw only leakage, plus the 0.7 mW
# by which two layouts of one RTL have differed here. 2.3 adds four flops
# and a few gates to 2.1's logic.
[[goal]]
figure = "power_mw"
max = 44.0

# 2.3's hand-off views and the listing of its base layers, written by make views-2.3
[[rebuilt]]
committed = "views/2.3/nootka_gtc.lef"
built = "build/nootka_gtc-2.3/views/nootka_gtc.lef"

[[rebuilt]]
committed = "views/2.3/nootka_gtc.*.lib"
built = "build/nootka_gtc-2.3/views/nootka_gtc.*.lib"

[[rebuilt]]
committed = "views/2.3/nootka_gtc.base_layers.txt"
built = "build/nootka_gtc-2.3/views/nootka_gtc.base_layers.txt"
