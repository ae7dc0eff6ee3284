# Close Pad over the whole rectangle again, as the abstract writer leaves it
/^    LAYER Pad ;$/{
n
s/^     RECT  [0-9.]* [0-9.]* \([0-9.]*\) \([0-9.]*\) ;$/     RECT  0 0 \1 \2 ;/
}
