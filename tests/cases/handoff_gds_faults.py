# planted faults for the hand-off GDS check, made on the layout in memory after it is read:
# one pending-bank macro deleted, one pin label moved by 1 um, an M2 box and a standard cell placed
# in the keep-out, and a box outside the block outline
expected_failures = ['cells', 'pins', 'keepout', 'outline']

macro = next(instance for instance in top.each_inst() if instance.cell.name == 'fakeregfile_128x64')
macro.delete()

label = layout.find_layer(*layers['M5.LABEL'])
text = next(shape for shape in top.shapes(label).each() if shape.is_text())
text.dtext = db.DText(text.text_string, db.DTrans(db.DVector(text.dtext.x + 1.0, text.dtext.y)))

top.shapes(layout.find_layer(*layers['M2'])).insert(db.DBox(5.0, 5.0, 6.0, 5.072))
tap = layout.cell('TAPCELL_ASAP7_75t_R')
top.insert(db.DCellInstArray(tap.cell_index(), db.DTrans(db.DVector(10.0, 10.08))))

top.shapes(layout.find_layer(*layers['M9'])).insert(db.DBox(267.0, 133.0, 269.0, 135.0))
