# Bad input for the views check: the VDD pin moved off TopMetal1
# target: nootka_gtc.lef
# expect: no VDD pin
/^  PIN VDD/,/^  END VDD/s/LAYER TopMetal1/LAYER Metal5/
