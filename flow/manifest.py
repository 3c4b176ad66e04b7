import argparse
import hashlib
import os
import re
import sys


def fail(message):
    sys.exit(f"manifest: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(path):
    return os.path.basename(path), os.path.getsize(path), sha256(path)


# One line a file: name, size in bytes, sha256. A line that starts with # is a comment.
def read_manifest(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    entries = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[2]):
            fail(f"{path}:{number}: unread line: {line!r}")
        if fields[0] in entries:
            fail(f"{path}:{number}: {fields[0]} is listed twice")
        entries[fields[0]] = (int(fields[1]), fields[2])
    if not entries:
        fail(f"{path} lists no file")
    return entries


def write(arguments):
    names = [os.path.basename(path) for path in arguments.files]
    if len(set(names)) != len(names):
        fail(f"two files of one name: {' '.join(names)}")
    rows = [describe(path) for path in arguments.files]
    with open(arguments.output, "w") as file:
        file.write(f"# {arguments.note}\n")
        for name, size, digest in rows:
            file.write(f"{name}  {size}  {digest}\n")
    print(f"manifest: {len(rows)} files in {arguments.output}")


# Every file of the manifest must be given, exist and match, and every file given must be listed.
def check(arguments):
    expected = read_manifest(arguments.manifest)
    faults = []
    given = set()
    for path in arguments.files:
        name = os.path.basename(path)
        given.add(name)
        if name not in expected:
            faults.append(f"{name} is not in {arguments.manifest}")
            continue
        if not os.path.isfile(path):
            faults.append(f"{path} is missing")
            continue
        _, size, digest = describe(path)
        expected_size, expected_digest = expected[name]
        if (size, digest) != (expected_size, expected_digest):
            faults.append(f"{name} differs: {size} bytes, {digest}, "
                          f"against {expected_size} bytes, {expected_digest} in the manifest")
        else:
            print(f"manifest: {name} matches, {size} bytes, {digest}")
    for name in sorted(set(expected) - given):
        faults.append(f"{name} is in {arguments.manifest} but was not checked")
    for fault in faults:
        print(f"manifest: {fault}", file=sys.stderr)
    if faults:
        fail(f"the build does not match {arguments.manifest}")
    print(f"manifest: all {len(expected)} files match {arguments.manifest}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("files", nargs="+")
    writer.add_argument("-o", "--output", required=True)
    writer.add_argument("--note", required=True, help="the first line, written as a comment")
    checker = commands.add_parser("check")
    checker.add_argument("manifest")
    checker.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "write":
        write(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
