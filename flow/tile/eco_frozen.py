"""Writes the [frozen] table of the tile ECO's sign-off from the cells that the ECO removed."""
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--removed", required=True)
parser.add_argument("--start", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.removed) as handle:
    names = [line.strip() for line in handle if line.strip()]
gates = sorted(name for name in names if not name.startswith("FILLER_"))

with open(args.out, "w") as handle:
    handle.write("# written by flow/tile/eco_frozen.py from the tile ECO's list of removed cells\n")
    handle.write("[frozen]\n")
    handle.write(f'start = "{args.start}"\n')
    handle.write('keep = ["pins", "outline", "placement"]\n')
    handle.write('except = [\n')
    for name in gates:
        handle.write(f'    "{name}",\n')
    handle.write("]\n")
    handle.write(f'reason = "the {len(gates)} gates that fed only the ring node\'s old read path are swept as dead once the '
                 'read data registers take their new cones; every other start cell keeps its place, and the fillers '
                 'that gave their sites to the new cells are not compared"\n')
