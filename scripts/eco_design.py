#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design description of a patched source copy
# ============================================================================
import argparse
import json
from pathlib import Path


def under(prefix: str, path: str) -> str:
    return str(Path(prefix) / path)


def main() -> None:
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description inside the copy")
    parser.add_argument("--prefix", required=True, help="the copy, relative to the checkout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    design["files"] = [under(args.prefix, name) for name in design["files"]]
    design["inc"] = [under(args.prefix, name) for name in design["inc"]]
    design["model"] = under(args.prefix, design["model"])

    # The bench reads its vectors from the copy, which has its own
    bench = design["bench"]
    bench["files"] = [under(args.prefix, name) for name in bench["files"]]
    bench["data"] = [under(args.prefix, name) for name in bench["data"]]
    case_dir = under(args.prefix, "tests/cases")
    bench["plusargs"] = [f"{entry} +case_dir={case_dir}" for entry in bench["plusargs"]]

    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
