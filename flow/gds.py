# Woldgate-TAP GDS merge
#   klayout -zz -r flow/gds.py -rd def=DEF -rd out=GDS -rd platform=DIR -rd lefs="A.lef B.lef"

import os
import pya

platform = os.path.abspath(platform)
lef_files = [os.path.abspath(name) for name in lefs.split()]

# Read the DEF with the kit's layer map and our LEF views
print(f"gds: reading {globals()['def']}")
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(os.path.abspath(globals()["def"]), options)
top = layout.top_cell()

# Replace every cell view with the kit's drawn cells
drawn = pya.Layout()
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    drawn.read(os.path.join(platform, "gds", name))
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    source = drawn.cell(cell.name)
    if source is None:
        if not cell.name.startswith("fake") and not cell.name.startswith("VIA"):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
print(f"gds: {len(missing)} cells without a drawing: {' '.join(sorted(set(missing))[:20])}")
if missing:
    raise SystemExit(1)

layout.write(os.path.abspath(out))
print(f"gds: wrote {out}")
