#!/usr/bin/env python3
"""Release 1.2's front-end fill in the ECO's top GDS."""

import os
import sys

import klayout.db as pya

# Activ and GatPoly fill of the top cell
BASE_FILL = ((1, 22), (5, 22))


def main():
    release_path, filled_path, output_path = (os.environ[name] for name in ("RELEASE_GDS", "FILLED_GDS", "LAYOUT_GDS"))
    release = pya.Layout()
    release.read(release_path)
    layout = pya.Layout()
    layout.read(filled_path)
    if release.dbu != layout.dbu:
        sys.exit("keep_base_fill: the layouts' database units differ")
    release_top = release.cell("lsm_top")
    top = layout.cell("lsm_top")
    if release_top is None or top is None:
        sys.exit("keep_base_fill: a layout has no top cell lsm_top")

    # Swap the top cell's own fill on each front-end layer for the release's
    for layer, datatype in BASE_FILL:
        ours = top.shapes(layout.layer(layer, datatype))
        theirs = release_top.shapes(release.layer(layer, datatype))
        if theirs.is_empty():
            sys.exit(f"keep_base_fill: the release's top has no fill on {layer}/{datatype}")
        before = ours.size()
        ours.clear()
        region = pya.Region(theirs)
        ours.insert(region)
        print(f"keep_base_fill: {layer}/{datatype} {before} shapes of the new fill replaced by the release's {ours.size()}")

    options = pya.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(output_path, options)
    print(f"keep_base_fill: wrote {output_path}")


if __name__ == "__main__":
    main()
