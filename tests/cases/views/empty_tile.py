# Clear the tile cell in a copy of the top's stream

import pya

layout = pya.Layout(True)
layout.read(source)
cell = layout.cell("ssm_tile")
if cell is None:
    raise RuntimeError(f"{source} has no cell ssm_tile")
cell.clear()
layout.write(target)
print(f"case: {target}, ssm_tile cleared")
