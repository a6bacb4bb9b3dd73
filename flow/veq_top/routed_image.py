import os
import pya

layout = pya.Layout()
layout.read(os.environ["VEQ_LAYOUT"])
top = layout.top_cell()
dbu = layout.dbu
die = top.dbbox()

# LAYERS SHOWN
# M3 to M6 only. The M7 straps and the M8 and M9 mesh cover the whole die, and the rails, cells and
# boundary layers cover every row.
shown = {30, 40, 50, 60}
for index in layout.layer_indexes():
    if layout.get_info(index).layer not in shown:
        layout.clear_layer(index)

# BLOCKS
# Partitions by their cell, the north row west to east and then the south row, and the sensor with its ring.
blocks = []
for instance in top.each_inst():
    name = instance.cell.name
    if name in ("veq_bank", "veq_ring"):
        blocks.append((name, instance.dbbox()))
banks = sorted([box for name, box in blocks if name == "veq_bank"], key=lambda box: (-box.bottom, box.left))
if len(banks) != 4 or not any(name == "veq_ring" for name, _ in blocks):
    raise SystemExit("expected four veq_bank and one veq_ring instances in the top cell")
ring = next(box for name, box in blocks if name == "veq_ring")
# The sensor's cell is empty in the GDS, so its box comes from its origin and the size in its LEF.
with open("views/droop_sensor.lef") as lef:
    size = next(line.split() for line in lef if line.strip().startswith("SIZE"))
origin = next(instance.dcplx_trans.disp for instance in top.each_inst() if instance.cell.name == "droop_sensor")
sensor = pya.DBox(origin.x, origin.y, origin.x + float(size[1]), origin.y + float(size[3]))
keepout = sensor.enlarged(5.0, 5.0)
spine = pya.DBox(die.left, max(banks[3].top, ring.top), die.right, min(box.bottom for box in banks[:3]))

halo = layout.layer(999, 0)
labels = layout.layer(1000, 0)
frames = layout.layer(1001, 0)
generator = pya.TextGenerator.default_generator()


def text(string, x, y, size):
    region = generator.text(string, dbu, size)
    box = region.bbox()
    shift = pya.Trans(int(x / dbu - box.center().x), int(y / dbu - box.center().y))
    top.shapes(labels).insert(region.transformed(shift))
    top.shapes(halo).insert(pya.Region(region.bbox()).transformed(shift).sized(int(1.5 / dbu)))


def frame(box, width):
    outer = pya.Region(box.to_itype(dbu))
    inner = outer.sized(-int(width / dbu))
    top.shapes(frames).insert(outer - inner)


for index, box in enumerate(banks):
    frame(box, 1.0)
    text(f"u_bank{index}", box.center().x, box.center().y, 12.0)
frame(ring, 1.0)
text("u_ring", ring.center().x, ring.center().y, 12.0)
frame(keepout, 0.6)
text("u_sensor", sensor.center().x, keepout.top + 8.0, 7.0)
text("keep-out", sensor.center().x, keepout.bottom - 8.0, 7.0)
text("spine", (die.left + banks[0].left) / 2.0 + 40.0, spine.center().y, 10.0)
text("ing_ rsp_", die.left + 32.0, spine.center().y + 16.0, 7.0)
text("clk rst_n scan", die.left + 32.0, spine.bottom - 14.0, 7.0)
text("axi_ sync_", ring.right - 24.0, ring.top + 10.0, 7.0)

# PICTURE
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.add_missing_layers()
view.max_hier()
for node in view.each_layer():
    if node.source_layer in (1000, 1001):
        node.fill_color = 0x000000
        node.frame_color = 0x000000
        node.dither_pattern = 0
    if node.source_layer == 999:
        node.fill_color = 0xffffff
        node.frame_color = 0xffffff
        node.dither_pattern = 0
view.zoom_box(die.enlarged(4.0, 4.0))
width = int(os.environ.get("VEQ_WIDTH", "900"))
view.save_image(os.environ["VEQ_PNG"], width, int(width * (die.height() + 8.0) / (die.width() + 8.0)))
