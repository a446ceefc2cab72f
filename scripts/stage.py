#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs or its command changed.

usage: stage.py NAME [--in FILE ...] [--out FILE ...] -- COMMAND ...
"""
import hashlib
import os
import subprocess
import sys


def main(argv):
    if "--" not in argv or len(argv) < 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    split = argv.index("--")
    name, options, command = argv[0], argv[1:split], argv[split + 1:]
    inputs, outputs, mode = [], [], None
    for word in options:
        if word in ("--in", "--out"):
            mode = word
        elif mode == "--in":
            inputs.append(word)
        elif mode == "--out":
            outputs.append(word)
        else:
            print(f"stage {name}: unexpected argument {word}", file=sys.stderr)
            return 2

    digest = hashlib.sha256(" ".join(command).encode())
    for path in sorted(set(inputs)):
        if not os.path.isfile(path):
            print(f"stage {name}: missing input {path}", file=sys.stderr)
            return 2
        digest.update(path.encode())
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    stamp_path = os.path.join("build", "stamps", name + ".sha256")
    current = digest.hexdigest()

    if os.path.isfile(stamp_path) and all(os.path.exists(p) for p in outputs):
        with open(stamp_path) as handle:
            if handle.read().strip() == current:
                print(f"stage {name}: inputs unchanged, kept")
                return 0

    if os.path.exists(stamp_path):
        os.remove(stamp_path)
    result = subprocess.run(" ".join(command), shell=True)
    if result.returncode != 0:
        print(f"stage {name}: failed with exit code {result.returncode}", file=sys.stderr)
        return result.returncode
    missing = [p for p in outputs if not os.path.exists(p)]
    if missing:
        print(f"stage {name}: command left no {' '.join(missing)}", file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(stamp_path), exist_ok=True)
    with open(stamp_path, "w") as handle:
        handle.write(current + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
