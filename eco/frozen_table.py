import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("patch")
parser.add_argument("output")
parser.add_argument("--check", action="store_true")
arguments = parser.parse_args()

removed = []
with open(arguments.patch) as handle:
    for line in handle:
        match = re.match(r"eco_remove \{(.*)\}\s*$", line)
        if match:
            removed.append(match.group(1).replace("\\[", "[").replace("\\]", "]"))
if not removed:
    raise SystemExit(f"{arguments.patch} removes no cell")

lines = [
    "# written by eco/frozen_table.py from the ECO's patch; make eco-frozen-table renews it",
    "[frozen]",
    'start = "build/layout/6_route.def"',
    'keep = ["ports", "pins", "pin_order", "outline", "placement"]',
    "except = [",
]
lines += [f'    "{name}",' for name in sorted(removed)]
lines += [
    "]",
    'reason = "a functional ECO on release 1.0\'s routed database before fill: new cells go into free rows and '
    'no released cell moves; the cells listed are released gates that the patch leaves without loads and removes"',
]
text = "\n".join(lines) + "\n"

if arguments.check:
    with open(arguments.output) as handle:
        if handle.read() != text:
            raise SystemExit(f"{arguments.output} is not the table of {arguments.patch}: run make eco-frozen-table")
    print(f"{arguments.output}: {len(removed)} removed cells, as the patch has them")
else:
    with open(arguments.output, "w") as handle:
        handle.write(text)
