#!/usr/bin/env python3
"""Draws a placed or routed database as a PNG: layout_picture.py DB OUT [WIDTH]."""
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

database, output = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# def from the database
folder = tempfile.mkdtemp(dir=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build"))
def_file = os.path.join(folder, "picture.def")
script = os.path.join(folder, "write_def.tcl")
with open(script, "w") as handle:
    handle.write(f"read_db {database}\nwrite_def {def_file}\n")
subprocess.run(["openroad", "-exit", "-no_init", script], check=True, stdout=subprocess.DEVNULL)

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in [
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeregfile_32x46.lef", "fakeregfile_64x64.lef"]]
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
view.save_image(output, width, int(width * box.height() / box.width()))
print(f"{output}: {box.width():.2f} x {box.height():.2f} um")
