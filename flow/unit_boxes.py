# Instance boxes by unit for the placement picture: openroad -python flow/unit_boxes.py ODB CSV
import sys
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

with open(sys.argv[2], "w") as out:
    die = block.getDieArea()
    out.write(f"die,,{die.xMin() / scale},{die.yMin() / scale},{die.xMax() / scale},{die.yMax() / scale}\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "BLOCK":
            unit = "macro"
        elif master.isFiller() or master.getName().startswith(("sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__decap")):
            continue
        else:
            name = inst.getName()
            unit = name.split("/")[0] if "/" in name else "top"
        box = inst.getBBox()
        out.write(f"{unit},{inst.getName()},{box.xMin() / scale},{box.yMin() / scale},{box.xMax() / scale},{box.yMax() / scale}\n")
