#!/usr/bin/env python3
"""Layout picture of a placed or routed database, for the README and the run records.

Usage: layout_picture.py DATABASE.odb PICTURE.png [EXTRA.lef ...]
"""
import os
import subprocess
import sys
import tempfile

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef", "fakeram7_256x32.lef"]

# Only cells, macros and pins: the supply straps would hide everything else
HIDDEN = ("M1", "M2", "M3", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "VIA")

KLAYOUT_SCRIPT = """
import pya
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = {lefs!r}
options.lefdef_config.macro_resolution_mode = 1
view = pya.LayoutView()
view.load_layout({def_file!r}, options, True)
view.max_hier()
view.zoom_fit()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source.startswith({hidden!r}):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
view.save_image({png!r}, {width}, {height})
"""


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    odb, png, extra = sys.argv[1], sys.argv[2], sys.argv[3:]
    for path in [odb] + extra:
        if not os.path.exists(path):
            sys.exit(f"missing: {path}")
    with tempfile.TemporaryDirectory() as work:
        def_file = os.path.join(work, "layout.def")
        tcl = os.path.join(work, "write_def.tcl")
        with open(tcl, "w") as out:
            out.write(f"read_db {odb}\nwrite_def {def_file}\nexit\n")
        subprocess.run(["openroad", "-no_init", "-exit", tcl], check=True, stdout=subprocess.DEVNULL)
        lefs = [os.path.join(PLATFORM, name) for name in KIT_LEFS] + [os.path.abspath(path) for path in extra]
        script = os.path.join(work, "picture.py")
        with open(script, "w") as out:
            out.write(KLAYOUT_SCRIPT.format(lefs=lefs, def_file=def_file, hidden=HIDDEN,
                                            png=os.path.abspath(png), width=900, height=int(900 * 0.63)))
        subprocess.run(["klayout", "-zz", "-r", script], check=True)
    if not os.path.getsize(png):
        sys.exit(f"no picture written: {png}")


if __name__ == "__main__":
    main()
