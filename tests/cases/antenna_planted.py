"""usage: klayout -zz -r tests/cases/antenna_planted.py -rd case=plate|late_diode -rd out=OUT

Writes one gate (0.065 um2 of GatPoly over Activ) whose poly is contacted to a 100 um2 Metal1 plate, a ratio of about
1,540 against the kit's 200 for a gate without a diode, as top cell 'planted'. In the case late_diode a 1 um2 diode
joins the net through Metal2 only: the kit's deck then takes the gate as protected (ratio 20,000), while the stricter
copy still counts the Metal1 plate against 200, so checks/antenna_strict.py must fail on both cases."""
import klayout.db as db

if case not in ("plate", "late_diode"):
    raise SystemExit(f"antenna_planted: unknown case '{case}'")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("planted")


def draw(layer, datatype, left, bottom, right, top_edge):
    index = layout.layer(layer, datatype)
    top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))


# gate, poly landing and contact
draw(1, 0, 0.0, 0.0, 1.0, 0.5)
draw(5, 0, 0.435, -0.3, 0.565, 1.3)
draw(5, 0, 0.25, 0.9, 0.75, 1.4)
draw(6, 0, 0.42, 1.07, 0.58, 1.23)
draw(8, 0, 0.2, 1.0, 10.2, 11.0)

# diode reached only through Metal2
if case == "late_diode":
    draw(19, 0, 9.5, 10.2, 9.69, 10.39)
    draw(10, 0, 9.4, 10.1, 30.0, 10.5)
    draw(19, 0, 29.5, 10.2, 29.69, 10.39)
    draw(8, 0, 29.3, 9.0, 30.2, 10.6)
    draw(6, 0, 29.6, 9.4, 29.76, 9.56)
    draw(1, 0, 29.3, 9.0, 30.3, 10.0)

layout.write(out)
print(f"antenna_planted: {out} holds the {case} case")
