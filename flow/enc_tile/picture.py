import klayout.db as db
import klayout.lay as lay

# kinds in drawing order, with their colours
colours = {
    "outline": 0xffffff, "physical": 0x505050, "control": 0xb0b0b0, "history": 0xffffff,
    "group0": 0xe6194b, "group1": 0x3cb44b, "group2": 0x4363d8, "group3": 0xf58231,
    "group4": 0x911eb4, "group5": 0x42d4f4, "clock": 0x00ffff, "gate": 0xff80c0, "M5": 0xffe119, "M6": 0xf032e6, "pin": 0x00ff00,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("enc_tile")
numbers = {}
with open(shapes) as stream:
    for line in stream:
        kind, *corners = line.split()
        box = db.Box(*map(int, corners))
        if kind == "die":
            die = box
            kind = "outline"
        if kind not in numbers:
            numbers[kind] = len(numbers)
        top.shapes(layout.layer(numbers[kind], 0)).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()

# Straps are stippled and the outline hollow, so the cells stay visible under them.
for kind, colour in colours.items():
    if kind not in numbers:
        continue
    node = lay.LayerPropertiesNode()
    node.source = f"{numbers[kind]}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = {"outline": 1, "M5": 5, "M6": 5}.get(kind, 0)
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.set_config("cell-box-visible", "false")
margin = 1000
view.zoom_box(db.DBox(die.left - margin, die.bottom - margin, die.right + margin, die.top + margin) * layout.dbu)
height = 1400
width = round(height * (die.width() + 2 * margin) / (die.height() + 2 * margin))
view.save_image(png, width, height)
