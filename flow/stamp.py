#!/usr/bin/env python3
# ============================================================================
# stamp.py : runs a flow stage only when its inputs change
# ============================================================================

import argparse
import hashlib
import pathlib
import subprocess
import sys
import time


def digest(command, inputs):
    total = hashlib.sha256()
    total.update("\0".join(command).encode())
    for name in inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        total.update(b"\0" + name.encode() + b"\0")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    stamp = pathlib.Path(args.stamp)
    stage = stamp.name.removesuffix(".stamp")
    wanted = digest(command, args.inputs)
    outputs_present = all(pathlib.Path(name).is_file() for name in args.outputs)
    if stamp.is_file() and stamp.read_text().strip() == wanted and outputs_present:
        print(f"{stage}: inputs unchanged, kept")
        return 0

    # A failed or interrupted run must not leave a valid stamp behind
    stamp.unlink(missing_ok=True)
    log = pathlib.Path(args.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    with log.open("w") as sink:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            sink.write(line)
            sys.stdout.write(line)
        status = process.wait()
    seconds = time.monotonic() - start

    if status != 0:
        print(f"{stage}: failed with status {status} after {seconds:.1f} s, log {log}")
        return status
    missing = [name for name in args.outputs if not pathlib.Path(name).is_file()]
    if missing:
        print(f"{stage}: finished without {' '.join(missing)}")
        return 1
    stamp.write_text(wanted + "\n")
    print(f"{stage}: done in {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
