# Bad input for the views check: a model without its generator line
# target: nootka_gtc.typ_1p20V_25C.lib
# expect: does not name its generator
1d
