# Nootka-GTC channel, release 1.1: functional ECO on the routed 1.0 layout
include = "signoff/nootka_gtc.limits.toml"
name = "nootka_gtc-eco"
design = "eco/design.json"
patience = 3

[files]
synth = "build/nootka_gtc_eco/synth/nootka_gtc.v"
def = "build/nootka_gtc_eco/final/nootka_gtc.def"
gds = "build/nootka_gtc_eco/final/nootka_gtc.gds"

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
reason = "scan flops are swapped and stitched after the floorplan, and the ECO's new flop joins a chain"

[power]
mode = "func"
workload = "test=workload"

# The 1.0 layout as make rebuilds it from the committed files
[frozen]
start = "build/nootka_gtc/final/nootka_gtc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = [
    # the old cones of end_pending, end_lost and frame_lost, swept once nothing read them
    "_077006_", "_077146_", "_088237_", "_096322_", "_096323_", "_096592_", "_096593_",
    # the new register, on an ungated clk leaf that had seven sinks
    "u_judge.end_wait_record$_DFFE_PP0P_",
    # Fill has no entry: the placement item leaves fill out, and an entry for a
    # removed fill cell fails as matching no change. The 190 fill cells taken out
    # round the new cells, and the 201 put back as ECO_FILL_*, are in the ECO's record.
]
reason = "functional ECO: the judge's frame-end bookkeeping cones are replaced, and one register is added"

# The ECO's own targets, from the patch's synthesized cone and the first ECO run
[[goal]]
figure = "cells_added"
max = 20    # cone of 15 gates and the new flop; up to four repair cells (hold, antenna) on top
[[goal]]
figure = "cells_removed"
max = 7     # the seven gates of the old cones that nothing reads once the new cones drive the registers
[[goal]]
figure = "cells_moved"
max = 0     # every start cell is locked while the new cells are legalized
[[goal]]
figure = "nets_rerouted"
max = 80    # 36 nets whose pins change and 30 neighbours the router touched in the first run, with 20% room

# 1.1's hand-off views, written by make eco-views
[[rebuilt]]
committed = "views/1.1/nootka_gtc.lef"
built = "build/nootka_gtc_eco/views/nootka_gtc.lef"

[[rebuilt]]
committed = "views/1.1/nootka_gtc.*.lib"
built = "build/nootka_gtc_eco/views/nootka_gtc.*.lib"
