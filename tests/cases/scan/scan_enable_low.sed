# The first scan flop in the netlist that is not a spare has its scan enable
# tied low. The chain still traces, so only the shift finds it.
# expect: FAIL .*bits wrong
/^ *sg13g2_sdf[^ ]* [^s]/,/;/{
  /\.SCE(/{
    x
    /^tied$/{
      x
      b
    }
    s/.*/tied/
    x
    s/\.SCE([^)]*)/.SCE(1'b0)/
  }
}
