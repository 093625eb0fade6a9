#!/usr/bin/env python3
"""Patched copy of the RTL and reference model for an ECO, with its own design file."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "model", "tb"]

# the design file takes the copy's RTL and model; its bench stays the locked one
MOVED = ["rtl", "model"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True, help="unified diff for patch -p1, from the project's root")
    parser.add_argument("--out", required=True, help="folder of the copy, under the project's root")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(folder, out / folder, ignore=shutil.ignore_patterns("__pycache__"))

    # --dry-run first, so that a patch that does not apply leaves no half-patched copy
    for extra in (["--dry-run"], []):
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(out), "-i",
                                 str(Path(args.patch).resolve())] + extra, capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            sys.stderr.write(result.stderr)
            shutil.rmtree(out)
            sys.exit(f"eco_copy: {args.patch} does not apply exactly to {', '.join(COPIED)}")

    design = json.loads(Path(args.design).read_text())

    def moved(path):
        return f"{out.as_posix()}/{path}" if path.split("/")[0] in MOVED else path

    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    changed = [line[6:] for line in Path(args.patch).read_text().splitlines() if line.startswith("+++ b/")]
    print(f"eco_copy: {out} holds {', '.join(COPIED)} with {', '.join(changed)} patched, and its design file")


if __name__ == "__main__":
    main()
