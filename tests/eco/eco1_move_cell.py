import argparse

import odb

# Writes a copy of the ECO's database with one released cell moved by a site to the right, for the frozen
# check's bad input: the ECO's exceptions must not cover it.
parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--cell", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
inst = block.findInst(args.cell)
if inst is None:
    raise SystemExit(f"ECO1 MOVE no cell {args.cell} in {args.odb}")
x, y = inst.getLocation()
step = inst.getMaster().getSite().getWidth()
inst.setLocation(x + step, y)
print(f"ECO1 MOVE {args.cell} from ({x}, {y}) to ({x + step}, {y}) in database units")
odb.write_db(db, args.out)
print("ECO1 MOVE written")
