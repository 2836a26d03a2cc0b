import pya


# KLayout hands gds, layer and out over as global variables (-rd NAME=VALUE). The first shape of the
# layer in the top cell moves 1 um east.
layout = pya.Layout()
layout.read(gds)
number, datatype = (int(part) for part in layer.split("/"))
index = layout.find_layer(number, datatype)
if index is None:
    raise RuntimeError(f"no layer {layer}")
top = layout.top_cell()
shape = next(iter(top.shapes(index).each()), None)
if shape is None:
    raise RuntimeError(f"the top cell has no shape on {layer}")
shape.transform(pya.Trans(int(round(1.0 / layout.dbu)), 0))
layout.write(out)
print(f"moved a {layer} shape of {top.name} to {shape.bbox()}")
