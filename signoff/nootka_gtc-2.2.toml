# Nootka-GTC channel, release 2.2: metal-only ECO on 2.1's routed layout, made with its spare cells
include = "signoff/nootka_gtc.limits.toml"
name = "nootka_gtc-2.2"
design = "release/2.2/design.json"
patience = 3

[files]
synth = "build/nootka_gtc-2.2/synth/nootka_gtc.v"
def = "build/nootka_gtc-2.2/final/nootka_gtc.def"
gds = "build/nootka_gtc-2.2/final/nootka_gtc.gds"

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

# STATUS bit 5 is held and copied by two spare flops, which keep their spare
# names: status_wait_hold beside the snapshot and status_wait_copy beside the
# copy, loaded on the snapshot's own load and copy conditions
[[crossing]]
scheme = "qualified"
from = ["u_ring.status_hold", "spare_x15y3_flop_clk_0"]
to = ["u_ring.status_copy", "spare_x14y3_flop_ring_1"]
reason = "status snapshot and its wait bit held still until the request falls; copied under the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan, and the two spare flops of the ECO join chains 3 and 7 in metal"

[power]
mode = "func"
workload = "test=workload"

# 2.1's final layout as make rebuilds it from the committed files; the ECO
# first holds it to 2.1's committed listing of its base layers
[frozen]
start = "build/nootka_gtc-2.1/final/nootka_gtc.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
# Metal4 and Metal5 carry the clock trunk and the wires of 2.1 above the
# ECO's layers, which the ECO joins by branches on the lower three metals;
# Via3 and Via4 join them. TopMetal1 and TopMetal2, with their vias, carry
# the power grid, which the ECO does not touch.
layers = ["Metal4", "Via3", "Metal5", "Via4", "TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "metal-only ECO: the cones are made of 2.1's spare cells, so 2.1's base layers, pins and outline stay, and new wires run on Metal1 to Metal3 with Via1 and Via2"

# No cell is added, removed, moved or resized: the cones use spares only
[[goal]]
figure = "cells_added"
max = 0
[[goal]]
figure = "cells_removed"
max = 0
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "nets_rerouted"
max = 52    # 43 in the ECO run (42 whose pins changed, and one clock leaf that keeps its wires and takes a branch), with 20% room

# 2.1's goal: 2.0's 43.3 mW, since spares draw only leakage, plus the 0.7 mW
# by which two layouts of one RTL have differed here
[[goal]]
figure = "power_mw"
max = 44.0

# 2.2's hand-off views, written by make views-2.2
[[rebuilt]]
committed = "views/2.2/nootka_gtc.lef"
built = "build/nootka_gtc-2.2/views/nootka_gtc.lef"

[[rebuilt]]
committed = "views/2.2/nootka_gtc.*.lib"
built = "build/nootka_gtc-2.2/views/nootka_gtc.*.lib"
