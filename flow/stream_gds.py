# klayout -zz -r flow/stream_gds.py -rd design=DEF -rd out=GDS -rd lyt=LYT -rd lefs="LEF ..." -rd gds="GDS ..."
import re
import sys
import pya

tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()

macros = set()
for path in lefs.split():
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))

# routed design, with every cell as its LEF view for now
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# cells take their GDS view, the instances stay where the database put them
views = pya.Layout()
for path in gds.split():
    views.read(path)

replaced = 0
outlines = set()
missing = set()
for cell in list(layout.each_cell()):
    if cell.name not in macros:
        continue
    view = views.cell(cell.name)
    if view is None:
        (outlines if cell.name.startswith("fakeram_") else missing).add(cell.name)
        continue
    cell.clear()
    cell.copy_tree(view)
    replaced += 1

# the kit ships no layout for its SRAM macros, so they stay as their LEF views
if missing:
    print("error: no layout for cells: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

layout.write(out)
print("streamed %s: %d cells from their GDS, macros as LEF views: %s" % (out, replaced, " ".join(sorted(outlines))))
