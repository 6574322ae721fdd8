#!/usr/bin/env python3
"""Manifest of the hand-off views."""

import argparse
import hashlib
import os
import subprocess
import sys
import textwrap

NAME = "MANIFEST.rst"


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip() or 'failed'}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--run", required=True, help="build folder that the views came from")
    parser.add_argument("--hash", action="append",
                        help="folder of recorded stage inputs, RUN/hash by default; repeat for a change on a base")
    options = parser.parse_args()
    if not os.path.isdir(options.views):
        fail(f"no views folder {options.views}")

    # Name the commit and the state of the tree
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    state = "clean" if not changed else f"not clean, {len(changed)} paths differ from the commit"

    # Compare the stage inputs recorded with the layout against the tree
    hash_dirs = options.hash or [os.path.join(options.run, "hash")]
    recorded = {}
    for hash_dir in hash_dirs:
        found = 0
        for name in sorted(os.listdir(hash_dir)) if os.path.isdir(hash_dir) else []:
            with open(os.path.join(hash_dir, name)) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) == 2 and len(words[0]) == 64 and not words[1].startswith("build/"):
                        recorded.setdefault(words[1], set()).add(words[0])
                        found += 1
        if not found:
            fail(f"no stage inputs recorded in {hash_dir}")
    stale = sorted(path for path, sums in recorded.items()
                   if not os.path.isfile(path) or sums != {sha256(path)})
    print(f"manifest: {len(recorded)} stage inputs recorded, {len(stale)} differ from the tree", flush=True)

    # Sum every file of the folder
    files = sorted(name for name in os.listdir(options.views)
                   if name != NAME and os.path.isfile(os.path.join(options.views, name)))
    if not files:
        fail(f"no files in {options.views}")
    rows = []
    for name in files:
        path = os.path.join(options.views, name)
        print(f"manifest: {name}", flush=True)
        rows.append((name, f"{os.path.getsize(path):,}", sha256(path)))

    # Write the manifest
    run = os.path.basename(os.path.normpath(options.run))
    header = ("file", "bytes", "sha256")
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)
    lines = ["Woldgate-TAP hand-off views", "===========================", ""]
    lines.append(textwrap.fill(f"The views were written from the layout in build folder ``{run}`` at commit "
                               f"``{commit}``. The working tree was {state}.", 110))
    if changed:
        lines += ["", ".. code-block:: text", ""] + [f"   {line}" for line in changed]
    lines.append("")
    if stale:
        lines.append(textwrap.fill(f"The build folder records {len(recorded)} stage inputs of the layout, and "
                                   f"{len(stale)} of them have changed in the working tree since it was built:", 110))
        lines += [""] + [f"- ``{path}``" for path in stale]
    else:
        lines.append(f"All {len(recorded)} stage inputs that the build folder records match the working tree.")
    lines += ["", rule, "  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join([row[0].ljust(widths[0]), row[1].rjust(widths[1]), row[2]]))
    lines += [rule]
    path = os.path.join(options.views, NAME)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest: wrote {path} for {len(rows)} files, commit {commit[:12]}, tree {state.split(',')[0]}",
          flush=True)


if __name__ == "__main__":
    main()
