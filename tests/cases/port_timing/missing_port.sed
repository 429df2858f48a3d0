# Bad input for the port timing comparison: a model without ring_out_valid
# target: nootka_gtc.slow_1p08V_125C.lib
# expect: port ring_out_valid is missing from
/^    pin("ring_out_valid") {$/,/^    }$/d
