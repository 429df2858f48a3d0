# Bad input for the views check: an obstruction on the chip's TopMetal2
# target: nootka_gtc.lef
# expect: TopMetal2
/^  OBS/a\    LAYER TopMetal2 ;\n     RECT  0 0 4439.52 1130.22 ;
