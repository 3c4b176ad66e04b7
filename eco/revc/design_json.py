#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys


def read_list(path):
    files = []
    defines = set()
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line.startswith("+define+"):
            defines.add(line[len("+define+"):].split("=")[0])
        elif line:
            files.append(line)
    return files, defines


def main():
    parser = argparse.ArgumentParser(description="Write the design description of a patched copy.")
    parser.add_argument("design", type=pathlib.Path, help="the project's design.json")
    parser.add_argument("copy", help="the copy's folder, from the project's root")
    parser.add_argument("--built", type=pathlib.Path,
                        help="where the copy stands while it is built, if not yet in its folder")
    parser.add_argument("--list", type=pathlib.Path,
                        help="the RTL file list that must name the design's files and defines")
    parser.add_argument("--run", action="append", default=[], help="a plusargs entry to add to the bench's runs")
    parser.add_argument("-o", "--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    built = arguments.built or pathlib.Path(arguments.copy)
    missing = []

    # FILE LIST
    if arguments.list:
        files, defines = read_list(arguments.list)
        if files != design["files"]:
            print(f"design_json: {arguments.list} does not name the files of {arguments.design}", file=sys.stderr)
            return 1
        if defines != set(design.get("defines") or {}):
            print(f"design_json: the defines of {arguments.list} ({', '.join(sorted(defines)) or 'none'}) "
                  f"are not those of {arguments.design}", file=sys.stderr)
            return 1

    def moved(path):
        if not (built / path).exists():
            missing.append(path)
        return f"{arguments.copy}/{path}"

    # SOURCES, BENCH AND MODEL
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    design["model"] = moved(design["model"])
    for run in arguments.run:
        if run in bench["plusargs"]:
            print(f"design_json: {run} is already a run", file=sys.stderr)
            return 1
        bench["plusargs"].append(run)

    if missing:
        for path in missing:
            print(f"design_json: {path} is not in the copy", file=sys.stderr)
        return 1
    arguments.out.write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
