#!/usr/bin/env python3

import json
import pathlib
import re
import shutil
import subprocess
import sys


def drop_assertions(text):
    # Icarus cannot parse concurrent assertions, so each one is cut up to its closing semicolon
    pattern = re.compile(r"(\b\w+\s*:\s*)?\bassert\s+property\s*\(")
    while True:
        match = pattern.search(text)
        if not match:
            return text
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                sys.exit(f"FAIL unbalanced assertion at offset {match.start()}")
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            index += 1
        end = text.index(";", index) + 1
        text = text[:match.start()] + text[end:]


def main():
    arguments = sys.argv[1:]
    keep_assertions = "--keep-assertions" in arguments
    if keep_assertions:
        arguments.remove("--keep-assertions")
    if len(arguments) not in (2, 3):
        sys.exit("usage: rtl_copy.py [--keep-assertions] DESIGN_JSON OUT_DIR [PATCH]")
    design = json.loads(pathlib.Path(arguments[0]).read_text())
    out = pathlib.Path(arguments[1])
    shutil.rmtree(out, ignore_errors=True)
    (out / "rtl").mkdir(parents=True)

    files = []
    for name in design["files"]:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(name, target)
        files.append(target)

    if len(arguments) == 3:
        patch = pathlib.Path(arguments[2]).resolve()
        result = subprocess.run(["patch", "-p1", "-d", str(out), "-i", str(patch)], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode:
            print(result.stderr, end="")
            sys.exit(f"FAIL patch {patch.name} does not apply")

    if not keep_assertions:
        for target in files:
            target.write_text(drop_assertions(target.read_text()))
    (out / "files.txt").write_text("".join(f"{target}\n" for target in files))


if __name__ == "__main__":
    main()
