#!/usr/bin/env python3
"""Write the design file of an ECO's patched tree, with its paths from the project root.

The tree's own design file (written in the tree by scripts/design_json.py) names
files relative to the tree; sign-off reads them from the project root.
"""
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tree", help="patched tree, relative to the project root")
    parser.add_argument("output")
    args = parser.parse_args()
    tree = pathlib.Path(args.tree)
    design = json.loads((tree / "designs" / "ifec_top.json").read_text())

    def moved(name):
        if not (tree / name).exists():
            sys.exit(f"eco_design: {name} is not in {tree}")
        return str(tree / name)

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    pathlib.Path(args.output).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: wrote {args.output}")


if __name__ == "__main__":
    main()
