# Bad input for the views check: a port that the netlist does not have
# target: nootka_gtc.func.sdc
# expect: Warning
s/get_ports {defect_tready}/get_ports {defect_tready_n}/
