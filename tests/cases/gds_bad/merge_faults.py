import pya


# A merged GDS with four faults: the engines come from their LEF (shapes, no cells), a bank is left
# out and the tables' cell is missing, and a filler cell is left empty. KLayout hands out over (-rd out=FILE).
layout = pya.Layout()
layout.dbu = 0.001
metal = layout.layer(68, 20)

top = layout.create_cell("segment_finder")
engine = layout.create_cell("fit_engine")
engine.shapes(metal).insert(pya.Box(0, 0, 80000, 40000))
bank = layout.create_cell("sky130_sram_1kbyte_1rw1r_32x256_8")
bit = layout.create_cell("sram_bit")
bit.shapes(metal).insert(pya.Box(0, 0, 1000, 1000))
bank.insert(pya.CellInstArray(bit.cell_index(), pya.Trans()))
empty = layout.create_cell("sky130_fd_sc_hd__fill_1")

for index in range(4):
    top.insert(pya.CellInstArray(engine.cell_index(), pya.Trans(10000 + 90000 * index, 5000)))
for index in range(3):
    top.insert(pya.CellInstArray(bank.cell_index(), pya.Trans(10000 + 90000 * index, 60000)))
top.insert(pya.CellInstArray(empty.cell_index(), pya.Trans(1000, 1000)))

layout.write(out)
