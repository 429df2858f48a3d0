# Bad input for the views check: the SDC sources a file outside the views
# target: nootka_gtc.shift.sdc
# expect: sourced from outside the views
/^current_design/a source /opt/signoff/sdc.tcl
