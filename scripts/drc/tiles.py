import sys
import klayout.db as db

# tiles of the layout with a border, for the kit's extra rules in flat mode
source, folder = sys.argv[1], sys.argv[2]
columns, rows = int(sys.argv[3]), int(sys.argv[4])
border = float(sys.argv[5])

layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# The kit's SRAMs are checked by the kit, so only a band of their metal along the outline is
# kept, where the routes meet their pins. Their front end and the rest are left out.
BAND_UM = 2.0
METALS = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}
band = int(BAND_UM / layout.dbu)
macros = {}
outlines = []
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("RM_IHPSG13_"):
        macros[cell.cell_index()] = cell
        outlines.append(instance.dbbox())
for cell in macros.values():
    outline = cell.bbox()
    ring = db.Region(outline) - db.Region(outline.enlarged(-band, -band))
    kept = {}
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in METALS:
            shapes = db.Region()
            for piece in ring.each():
                shapes += db.Region(cell.begin_shapes_rec_overlapping(index, piece.bbox()))
            kept[index] = shapes & ring
    cell.clear()
    for index, shapes in kept.items():
        cell.shapes(index).insert(shapes)
    print("macro", cell.name, "keeps", sum(shapes.count() for shapes in kept.values()), "shapes in its band")
layout.cleanup()

with open(f"{folder}/macros.txt", "w") as listing:
    for outline in outlines:
        listing.write(f"{outline.left} {outline.bottom} {outline.right} {outline.top} {BAND_UM}\n")

die = top.dbbox()
width = die.width() / columns
height = die.height() / rows
with open(f"{folder}/tiles.txt", "w") as listing:
    for row in range(rows):
        for column in range(columns):
            name = f"tile_{row}_{column}"
            core = db.DBox(die.left + column * width, die.bottom + row * height,
                           die.left + (column + 1) * width, die.bottom + (row + 1) * height)
            clip = layout.clip(top.cell_index(), core.enlarged(border, border) & die)
            layout.cell(clip).name = name
            options = db.SaveLayoutOptions()
            options.select_cell(clip)
            layout.write(f"{folder}/{name}.gds", options)
            listing.write(f"{name} {core.left} {core.bottom} {core.right} {core.top}\n")
            print(name, core)
