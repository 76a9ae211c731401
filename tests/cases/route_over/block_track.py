#!/usr/bin/env python3
"""usage: block_track.py SETUP.tcl ABSTRACT.lef OUT.lef TRACK

Copies the abstract with one more rectangle in its obstruction on the reserved layer: a wire of
the layer's width on reserved track TRACK (counted from 0 at the west edge), over the block's full
height.
"""

import importlib.machinery
import os
import re
import sys

scripts = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts")
tracks = importlib.machinery.SourceFileLoader("check_m7_tracks", os.path.join(scripts, "check_m7_tracks")).load_module()


def main(setup_path, source, target, index):
    settings = tracks.read_setup(setup_path)
    layer = settings["reserved_layer"][0]
    x = float(settings["reserved_offset"][0]) + int(index) * float(settings["reserved_pitch"][0])
    rules = tracks.read_lef([path for path in settings["lef_files"] if "tech" in os.path.basename(path)], layer)
    with open(source) as file:
        text = file.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    obstruction = re.search(rf"^(\s*)LAYER {layer}\b[^;]*;\n", text[text.index("\n  OBS"):], re.M)
    if not size or not obstruction:
        raise SystemExit(f"block_track: no SIZE or no {layer} obstruction in {source}")
    width, height = float(size.group(1)), float(size.group(2))
    if x + rules["width"] / 2 > width:
        raise SystemExit(f"block_track: track {index} lies outside the block")
    half = rules["width"] / 2
    at = text.index("\n  OBS") + obstruction.end()
    rect = f"{obstruction.group(1)} RECT  {x - half:.3f} 0.000 {x + half:.3f} {height:.3f} ;\n"
    with open(target, "w") as file:
        file.write(text[:at] + rect + text[at:])
    print(f"block_track: {layer} obstruction on reserved track {index} at x = {x:.3f} um in {target}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        print(__doc__.strip())
        sys.exit(2)
    main(*sys.argv[1:])
