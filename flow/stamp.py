"""Run a flow stage only when the content of its inputs has changed.

python3 flow/stamp.py STAMP --inputs FILE... [--text WORD...] [--outputs FILE...] -- COMMAND...
"""

import argparse
import hashlib
import os
import subprocess
import sys


def digest(inputs, text):
    sha = hashlib.sha256()
    for path in inputs:
        sha.update(path.encode() + b"\0")
        if not os.path.isfile(path):
            raise SystemExit(f"stamp: input {path} does not exist")
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                sha.update(chunk)
    for word in text:
        sha.update(b"\0" + word.encode())
    return sha.hexdigest()


def main():
    if "--" not in sys.argv:
        raise SystemExit("stamp: no command after --")
    split = sys.argv.index("--")
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--text", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    wanted = digest(args.inputs, args.text)
    current = open(args.stamp).read().strip() if os.path.isfile(args.stamp) else ""
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if wanted == current and not missing:
        print(f"stamp: {os.path.basename(args.stamp)} is up to date")
        return 0

    # The old stamp goes first, so a stage that fails or is stopped runs again next time.
    if os.path.isfile(args.stamp):
        os.remove(args.stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"stamp: {' '.join(missing)} not written")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as out:
        out.write(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
