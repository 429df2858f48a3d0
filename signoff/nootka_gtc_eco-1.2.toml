# Nootka-GTC channel, release 1.2: functional ECO on the routed 1.1 layout
include = "signoff/nootka_gtc.limits.toml"
name = "nootka_gtc-eco-1.2"
design = "eco/1.2/design.json"
patience = 3

[files]
synth = "build/nootka_gtc_eco-1.2/synth/nootka_gtc.v"
def = "build/nootka_gtc_eco-1.2/final/nootka_gtc.def"
gds = "build/nootka_gtc_eco-1.2/final/nootka_gtc.gds"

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
reason = "scan flops are swapped and stitched after the floorplan, and the 1.1 ECO's new flop joins a chain"

[power]
mode = "func"
workload = "test=workload"

# The 1.1 layout as make rebuilds it from the committed files
[frozen]
start = "build/nootka_gtc_eco/final/nootka_gtc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = [
    # the old cones of lost_pending, end_pending, end_wait_record, end_lost and
    # frame_lost, swept once nothing read them (eco_cell_* came with 1.1)
    "_063566_", "_063567_", "_063568_", "_063569_", "_076834_", "_086749_",
    "_086750_", "_086751_", "_086752_", "_086753_", "_086754_", "_086755_",
    "_086756_", "_086757_", "_086758_", "_096280_", "_096281_", "_096444_",
    "_096445_", "_096446_", "_096447_", "_096448_", "_096449_", "_096450_",
    "_096451_", "_096452_", "_096453_", "_096455_", "_096456_", "eco_cell_1",
    "eco_cell_10", "eco_cell_11", "eco_cell_12", "eco_cell_13", "eco_cell_14",
    "eco_cell_2", "eco_cell_4", "eco_cell_5", "eco_cell_6", "eco_cell_7",
    "eco_cell_8", "eco_cell_9",
    # Fill has no entry: the placement item leaves fill out, and an entry for a
    # removed fill cell fails as matching no change. The fill taken out round
    # the new cells, and put back as ECO12_FILL_*, is in the ECO's record.
]
reason = "functional ECO: the judge's lost-record count and frame-end bookkeeping cones are replaced"

# The ECO's own targets, from the patch's synthesized cone and the first ECO run
[[goal]]
figure = "cells_added"
max = 65    # cone of 57 gates in the first run, none inserted by repair; up to eight repair cells (hold, slew, antenna) on top
[[goal]]
figure = "cells_removed"
max = 42    # the gates of the old cones that nothing reads once the new cones drive the registers
[[goal]]
figure = "cells_moved"
max = 0     # every start cell is locked while the new cells are legalized
[[goal]]
figure = "nets_rerouted"
max = 190   # 157 in the first run (98 nets whose pins change, and neighbours the router touched), with 20% room

# 1.2's hand-off views, written by make eco-views-1.2
[[rebuilt]]
committed = "views/1.2/nootka_gtc.lef"
built = "build/nootka_gtc_eco-1.2/views/nootka_gtc.lef"

[[rebuilt]]
committed = "views/1.2/nootka_gtc.*.lib"
built = "build/nootka_gtc_eco-1.2/views/nootka_gtc.*.lib"
