#!/usr/bin/env python3
# Open the notch on M8

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Take the notch from Pad, which the abstract closes over the notch alone
notch = re.search(r"^    LAYER Pad ;\n     RECT  (\S+) (\S+) (\S+) (\S+) ;$", text, re.M)
if not notch:
    sys.exit(f"notch_open: no notch rectangle on Pad in {source}")
left, bottom, right, top = notch.groups()

# Cut the M8 obstruction back to the L
whole = f"    LAYER M8 ;\n     RECT  0 0 {right} {top} ;\n"
if whole not in text:
    sys.exit(f"notch_open: no whole-rectangle M8 obstruction in {source}")
cut = f"    LAYER M8 ;\n     RECT  0 0 {left} {top} ;\n     RECT  {left} 0 {right} {bottom} ;\n"
open(target, "w").write(text.replace(whole, cut, 1))
print(f"notch_open: M8 open over the notch from ({left}, {bottom})")
