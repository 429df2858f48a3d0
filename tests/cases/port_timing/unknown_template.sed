# Bad input for the port timing comparison: a table on a template the model lacks
# target: nootka_gtc.typ_1p20V_25C.lib
# expect: unknown template template_999
0,/_constraint(template_[0-9]*)/s//_constraint(template_999)/
