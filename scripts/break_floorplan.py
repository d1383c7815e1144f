"""Write a copy of a placed database that breaks the floorplan in known ways, for the check's own test."""
import argparse

import odb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    # ring0 turned to R0, so its port 0 faces the south edge
    for inst in block.getInsts():
        if inst.getName().endswith("ring0/macro"):
            inst.setPlacementStatus("PLACED")
            inst.setOrient("R0")
            inst.setPlacementStatus("FIRM")

    # in_valid moved to the east edge
    die = block.getDieArea()
    pin = block.findBTerm("in_valid").getBPins()[0]
    box = pin.getBoxes()[0]
    width = box.xMax() - box.xMin()
    height = box.yMax() - box.yMin()
    layer = box.getTechLayer()
    odb.dbBox.destroy(box)
    odb.dbBox_create(pin, layer, die.xMax() - width, die.yMax() // 2, die.xMax(), die.yMax() // 2 + height)

    # one reserved-track obstruction removed
    obstruction = list(block.getObstructions())[0]
    odb.dbObstruction.destroy(obstruction)

    odb.write_db(db, args.out)


if __name__ == "__main__":
    main()
