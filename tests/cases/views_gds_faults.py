# expect: FAx1_ASAP7_75t_L is placed
# expect: INVx1_ASAP7_75t_L has no layout
import pya

layout = pya.Layout()
layout.read(globals()["source"])
top = layout.cell("pfu")

# One full adder is taken out, and the inverter loses its drawn layout.
for instance in top.each_inst():
    if instance.cell.name == "FAx1_ASAP7_75t_L":
        instance.delete()
        break
layout.cell("INVx1_ASAP7_75t_L").clear()
layout.write(globals()["target"])
