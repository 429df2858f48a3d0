# Nootka-GTC channel, flat
include = "signoff/nootka_gtc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/nootka_gtc/synth/nootka_gtc.v"
def = "build/nootka_gtc/final/nootka_gtc.def"
gds = "build/nootka_gtc/final/nootka_gtc.gds"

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

# hand-off views committed for the chip team, written by make views
[[rebuilt]]
committed = "views/nootka_gtc.lef"
built = "build/nootka_gtc/views/nootka_gtc.lef"

[[rebuilt]]
committed = "views/nootka_gtc.*.lib"
built = "build/nootka_gtc/views/nootka_gtc.*.lib"
