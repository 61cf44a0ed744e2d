#!/usr/bin/env python3
# =============================================================================
# copy_design.py  Point a patched copy's design files at the copy
# =============================================================================
import json
import pathlib
import sys

copy = pathlib.Path(sys.argv[1])
prefix = copy.as_posix().rstrip("/")


def relocate(paths):
    return [f"{prefix}/{path}" for path in paths]


for path in [copy / "design.json", *sorted((copy / "designs").glob("*.json"))]:
    design = json.loads(path.read_text())
    design["files"] = relocate(design["files"])
    design["inc"] = relocate(design.get("inc") or [])
    if design.get("model"):
        design["model"] = f"{prefix}/{design['model']}"
    bench = design.get("bench")
    if bench:
        bench["files"] = relocate(bench["files"])
        bench["inc"] = relocate(bench.get("inc") or [])

        # Sign-off runs the bench from the project's root, so the top bench
        # is told where the copy's cases are.
        if bench.get("data"):
            bench["data"] = relocate(bench["data"])
            if bench["top"] == "monal_fst_tb":
                bench["plusargs"] = [f"{args} +cases={prefix}/tests/cases" for args in bench["plusargs"]]
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"copy_design: {path}")
