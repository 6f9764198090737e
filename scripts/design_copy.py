#!/usr/bin/env python3
"""Write a design file that names patched copies of the sources, for a revision or a derivative."""
import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--copy", required=True, help="folder that holds the copies of rtl/ and tb/")
    parser.add_argument("--bench-define", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--flow-config")
    parser.add_argument("--hardened", action="append", default=[], metavar="NAME=DESIGN")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)

    def copied(path):
        if path.startswith(("rtl/", "tb/")):
            return f"{args.copy}/{path}"
        return path

    design["files"] = [copied(path) for path in design["files"]]
    design["bench"]["files"] = [copied(path) for path in design["bench"]["files"]]
    if args.bench_define:
        defines = dict(design["bench"].get("defines") or {})
        for define in args.bench_define:
            name, value = define.split("=", 1)
            defines[name] = value
        design["bench"]["defines"] = defines
    for entry in args.hardened:
        name, path = entry.split("=", 1)
        macros = [macro for macro in design["macros"] if macro["name"] == name and "hardened" in macro]
        if not macros:
            parser.error(f"{args.design} has no hardened block {name}")
        for macro in macros:
            macro["hardened"] = path
    if args.flow_config:
        design["flow"]["config"] = args.flow_config

    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
