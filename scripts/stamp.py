#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed."""
import argparse
import hashlib
import os
import subprocess
import sys


def digest(command, inputs, env_names):
    total = hashlib.sha256()
    total.update("\0".join(command).encode())
    for name in env_names:
        total.update(f"\0{name}={os.environ.get(name, '')}".encode())
    for path in inputs:
        total.update(f"\0{path}\0".encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[])
    parser.add_argument("--log", required=True)
    argv = sys.argv[1:]
    if "--" not in argv:
        parser.error("the command follows --")
    split = argv.index("--")
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        parser.error("no command given")

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"stamp: missing inputs for {args.stamp}: {' '.join(missing)}")

    wanted = digest(command, args.inputs, args.env)
    if os.path.isfile(args.stamp) and all(os.path.exists(path) for path in args.outputs):
        with open(args.stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"stamp: {args.stamp} is up to date")
                return

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    print(f"stamp: running {' '.join(command)} > {args.log}", flush=True)
    with open(args.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(args.log) as log:
            sys.stderr.write("".join(log.readlines()[-40:]))
        sys.exit(f"stamp: {command[0]} failed with exit code {result.returncode}, see {args.log}")
    absent = [path for path in args.outputs if not os.path.exists(path)]
    if absent:
        sys.exit(f"stamp: {command[0]} left out {' '.join(absent)}, see {args.log}")
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")


if __name__ == "__main__":
    main()
