# Put the first pin shape on M10, a layer that the technology lacks
0,/^      LAYER M5 ;$/s//      LAYER M10 ;/
