#!/usr/bin/env python3
"""Design file of a change: the project's, with its sources, model and cases taken from the change's copy."""

import json
import sys

copy, source, target = sys.argv[1:4]
design = json.load(open(source))
design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["model"] = f"{copy}/{design['model']}"
bench = design["bench"]
bench["files"] = [f"{copy}/{name}" for name in bench["files"]]
bench["data"] = [f"{copy}/{name}" for name in bench["data"]]
bench["plusargs"] = [f"{args} +cases={copy}/tests/cases/" for args in bench["plusargs"]]
with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
