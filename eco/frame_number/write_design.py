import json
import pathlib
import sys

FOLDERS = ("rtl/", "tb/", "model/")


def fail(reason):
    sys.exit(f"frame-number: {reason}")


def moved(path, source):
    if not path.startswith(FOLDERS):
        fail(f"{path} of the design description lies outside {', '.join(FOLDERS)}")
    target = f"{source}/{path}"
    if not pathlib.Path(target).exists():
        fail(f"{target} is missing after the patches")
    return target


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: write_design.py DESIGN_JSON SOURCE_DIR OUT_JSON")
    design_path, source, out = sys.argv[1:]
    design = json.loads(pathlib.Path(design_path).read_text())

    design["files"] = [moved(path, source) for path in design["files"]]
    design["inc"] = [moved(path, source) for path in design["inc"] or []]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, source) for path in bench[key] or []]
    design["model"] = moved(design["model"], source)

    # A module file that a patch adds would be left out of synthesis and of every check without a word
    listed = {pathlib.Path(path).resolve() for path in design["files"]}
    unlisted = sorted(str(path) for path in pathlib.Path(source, "rtl").glob("*.sv") if path.resolve() not in listed)
    if unlisted:
        fail(f"{', '.join(unlisted)} not in the file list of {design_path}")

    pathlib.Path(out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"frame-number: wrote {out}")


if __name__ == "__main__":
    main()
