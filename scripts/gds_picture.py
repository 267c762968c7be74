# Layout picture of a GDS
# Used where OpenROAD's save_image cannot write (GUI-0078 on run rel6's machine).
# Usage: $PYTHON_EXE scripts/gds_picture.py LAYOUT.gds PICTURE.png

import sys

import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: gds_picture.py LAYOUT.gds PICTURE.png")
gds, picture = sys.argv[1:]

# Draw the top cell's wires and the outlines of the cells under it
view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier_levels = 1
view.add_missing_layers()
view.zoom_fit()

# Write about 3 um a pixel for the 3,210 um block
view.save_image(picture, 1070, 715)
print(f"gds_picture: wrote {picture} from {gds}")
