# Hand-off stream with each shape once

import pya

# The merge reads the platform's cells and then each hardened block's stream,
# which holds those cells again, and the reader adds the second copy to the
# first. Drop the repeats, so that every cell holds each shape once.
layout = pya.Layout(True)
layout.read(source)
repeats = 0
cells = 0
for cell in layout.each_cell():
    found = 0
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        seen = set()
        doomed = []
        for shape in shapes.each():
            key = str(shape)
            if key in seen:
                doomed.append(shape)
            else:
                seen.add(key)
        for shape in doomed:
            shapes.erase(shape)
        found += len(doomed)
    if found:
        cells += 1
        repeats += found
layout.write(target)
print(f"stream: {target}, {repeats} repeated shapes dropped from {cells} cells")
