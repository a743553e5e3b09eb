import pya

# picture of a level's GDS: klayout -b -r flow/gds_picture.py -rd gds=FILE -rd out=PNG -rd layers=LYP [-rd width=PX]
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)  # noqa: F821 (set by -rd)
if layers:  # noqa: F821
    view.load_layer_props(layers)  # noqa: F821
view.max_hier()
view.zoom_fit()

pixels = int(globals().get("width", "1600"))
box = view.active_cellview().cell.dbbox()
height = max(1, int(pixels * box.height() / box.width()))
view.save_image(out, pixels, height)  # noqa: F821
print(f"[INFO] {out}: {pixels} x {height} pixels of {box.width():.1f} x {box.height():.1f} um")
