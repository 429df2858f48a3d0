# Nootka-GTC channel, release 2.0: a new layout of 1.2's channel with its power recovered
include = "signoff/nootka_gtc.limits.toml"
name = "nootka_gtc-2.0"
design = "release/2.0/design.json"
patience = 3

[files]
synth = "build/nootka_gtc-2.0/synth/nootka_gtc.v"
def = "build/nootka_gtc-2.0/final/nootka_gtc.def"
gds = "build/nootka_gtc-2.0/final/nootka_gtc.gds"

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
from = ["u_ring.status_hold"]
to = ["u_ring.status_copy"]
reason = "status snapshot held still until the request falls; copied under the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

[power]
mode = "func"
workload = "test=workload"

# 1.2's final layout as make rebuilds it from the committed files, so 2.0's
# sign-off needs 1.2 built first (make signoff-2.0 builds it)
[frozen]
start = "build/nootka_gtc_eco-1.2/final/nootka_gtc.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "2.0 replaces 1.2 in the chip with no change outside the block: the same ports, pins, pin order and outline; everything inside the outline is laid out anew"

# 10% below the 63.4 mW that 1.2's recorded sign-off gives for the workload
[[goal]]
figure = "power_mw"
max = 57.0

# 2.0's hand-off views, written by make views-2.0
[[rebuilt]]
committed = "views/2.0/nootka_gtc.lef"
built = "build/nootka_gtc-2.0/views/nootka_gtc.lef"

[[rebuilt]]
committed = "views/2.0/nootka_gtc.*.lib"
built = "build/nootka_gtc-2.0/views/nootka_gtc.*.lib"
