# The judge's end_arm flop moved one site east in the start layout, as a
# rebuild of 2.1 with a changed shared file might place it
# expect: ECO start .* is not the layout of
s/^\(    - u_judge\.end_arm\$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( \)3063360 /\13063840 /
