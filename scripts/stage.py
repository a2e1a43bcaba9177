#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed."""

import hashlib
import os
import subprocess
import sys


def expand(paths):
    files = []
    for path in paths:
        files.append(path)
        if path.endswith(".f"):
            with open(path) as handle:
                for line in handle:
                    line = line.strip()
                    if line and not line.startswith("#"):
                        files.append(line)
    return files


def main():
    if "--" not in sys.argv:
        sys.exit("usage: stage.py NAME OUTPUT [INPUT ...] -- COMMAND ...")
    split = sys.argv.index("--")
    name, output, *inputs = sys.argv[1:split]
    command = sys.argv[split + 1:]

    digest = hashlib.sha256(" ".join(command).encode())
    for path in expand(inputs):
        if not os.path.isfile(path):
            sys.exit(f"stage {name}: missing input {path}")
        digest.update(path.encode())
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp_dir = os.path.join(os.environ.get("BUILD", "build"), "stamps")
    os.makedirs(stamp_dir, exist_ok=True)
    stamp = os.path.join(stamp_dir, name)

    current = digest.hexdigest()
    if os.path.exists(output) and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == current:
                print(f"stage {name}: inputs unchanged, keeping {output}")
                return

    print(f"stage {name}: running {' '.join(command)}", flush=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(f"stage {name}: failed with exit code {result.returncode}")
    if not os.path.exists(output):
        sys.exit(f"stage {name}: {output} was not written")
    with open(stamp, "w") as handle:
        handle.write(current + "\n")


if __name__ == "__main__":
    main()
