# Rename nets that share their name with an instance, which Verilog does not allow.
# Run 34's database has these from flow/port_clock.tcl before commit 033b68f; the rename
# touches no geometry.
import argparse
import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()

renamed = 0
for net in list(block.getNets()):
    name = net.getName()
    if block.findInst(name) is None:
        continue
    new_name = name + "_clock"
    if block.findNet(new_name) is not None:
        raise SystemExit("cannot rename %s: %s exists" % (name, new_name))
    net.rename(new_name)
    renamed += 1

print("renamed %d nets" % renamed)
odb.write_db(db, args.out)
