# Cut the M8 obstruction back to the L, so that the notch is open on M8
/^    LAYER M8 ;$/{
n
s/^     RECT  0 0 396.144 161.46 ;$/     RECT  0 0 237.708 161.46 ;\n     RECT  237.708 0 396.144 96.93 ;/
}
