#!/usr/bin/env python3
"""Write the design description of the patched copy of the sources."""

import argparse
import filecmp
import json
import sys
from pathlib import Path


def patched_files(copy_root, repo_root):
    changed = set()
    for path in copy_root.rglob("*"):
        if not path.is_file():
            continue
        relative = path.relative_to(copy_root)
        original = repo_root / relative
        if not original.is_file() or not filecmp.cmp(path, original, shallow=False):
            changed.add(relative.as_posix())
    return changed


def names_patched(entry, changed):
    entry = entry.rstrip("/")
    return entry in changed or any(name.startswith(entry + "/") for name in changed)


def rewrite(value, changed, prefix, replaced):
    if isinstance(value, dict):
        return {key: rewrite(item, changed, prefix, replaced) for key, item in value.items()}
    if isinstance(value, list):
        return [rewrite(item, changed, prefix, replaced) for item in value]
    if isinstance(value, str) and value and names_patched(value, changed):
        replaced.append(value)
        return f"{prefix}/{value}"
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description at the repository root")
    parser.add_argument("--copy", required=True, help="patched copy of the sources, relative to the root")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    repo_root = Path(args.design).resolve().parent
    copy_root = repo_root / args.copy
    changed = patched_files(copy_root, repo_root)
    if not changed:
        sys.exit(f"no file under {args.copy} differs from the repository, so no patch was applied")

    with open(args.design) as stream:
        design = json.load(stream)
    replaced = []
    design = rewrite(design, changed, args.copy.rstrip("/"), replaced)
    for name in sorted(changed):
        print(f"patched {name}")
    for name in replaced:
        print(f"design entry {name} -> {args.copy.rstrip('/')}/{name}")
    with open(args.output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
