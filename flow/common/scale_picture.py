# Layout picture for the run records

import pya

# Scale to the width asked for and keep 256 colours, so that the file stays small
image = pya.QImage(source)
image = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
image = image.convertToFormat(pya.QImage.Format_Indexed8)
if not image.save(target):
    raise RuntimeError(f"cannot write {target}")
print(f"picture: {target}, {image.width()} x {image.height()} pixels")
