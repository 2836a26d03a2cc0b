import pya


# KLayout hands out over as a global variable (-rd NAME=VALUE). Two small layouts: the second moves a
# met1 shape, which a metal-only change may do, and a met4 shape, which it may not.
def write(path, shift):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("masks_case")
    met1 = layout.layer(68, 20)
    met4 = layout.layer(71, 20)
    top.shapes(met1).insert(pya.Box(0 + shift, 0, 10000 + shift, 1000))
    top.shapes(met4).insert(pya.Box(0, 5000 + shift, 1000, 15000 + shift))
    layout.write(path)


write(f"{out}/old.gds", 0)
write(f"{out}/new.gds", 500)
