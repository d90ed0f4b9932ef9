import argparse
import sys

import odb

# The top's database holds the slice as the plain abstract that release 1.0 was laid out with. Release 1.1's
# database gets the gate and diffusion areas of the slice's antenna view on its slice master, so that the
# change's own antenna check and sign-off's see the wires into the slices. OpenROAD's checker reads only these
# two figures of a pin; the view itself carries the partial areas for the chip.
parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

db = odb.dbDatabase.create()
if odb.read_db(db, arguments.database) is None:
    sys.exit(f"cannot read {arguments.database}")
view = odb.dbDatabase.create()
odb.read_lef(view, arguments.lef)
source = view.findMaster("hash_slice")
target = db.findMaster("hash_slice")
if source is None or target is None:
    sys.exit("hash_slice missing from the view or the database")
tech = db.getTech()


# an entry without a layer stays without one
def same_layer(layer):
    return None if layer is None else tech.findLayer(layer.getName())


pins = 0
for mterm in target.getMTerms():
    if mterm.getSigType() in ("POWER", "GROUND"):
        continue
    if mterm.hasDefaultAntennaModel() or mterm.getDiffArea():
        sys.exit(f"{mterm.getName()} already has antenna figures")
    original = source.findMTerm(mterm.getName())
    if original is None:
        sys.exit(f"{mterm.getName()} is not in {arguments.lef}")
    if original.hasDefaultAntennaModel():
        mterm.createDefaultAntennaModel()
        for area, layer in original.getDefaultAntennaModel().getGateArea():
            mterm.getDefaultAntennaModel().addGateAreaEntry(area, same_layer(layer))
    for area, layer in original.getDiffArea():
        mterm.addDiffAreaEntry(area, same_layer(layer))
    pins += 1

odb.write_db(db, arguments.output)
print(f"antenna figures of {pins} slice pins written into {arguments.output}")
