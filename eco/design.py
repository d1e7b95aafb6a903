import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("release")
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--runs", nargs="*", default=[])
arguments = parser.parse_args()

with open(arguments.release) as handle:
    design = json.load(handle)


def moved(path):
    return f"{arguments.source}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
for run in arguments.runs:
    if run in bench["plusargs"]:
        raise SystemExit(f"run {run} is already in the release's bench")
    bench["plusargs"].append(run)
design["model"] = moved(design["model"])

with open(arguments.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
