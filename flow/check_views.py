#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path


def size_text(size):
    for unit, scale in (("GB", 1e9), ("MB", 1e6), ("kB", 1e3)):
        if size >= scale:
            return f"{size / scale:.1f} {unit}"
    return f"{size} B"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def ends(path, count=200000):
    """The opening and closing text of a file, enough to name its design without reading a large view whole."""
    with open(path, "rb") as handle:
        opening = handle.read(count)
        handle.seek(max(handle.tell(), path.stat().st_size - count))
        return (opening + handle.read()).decode("latin-1")


def expected(folder, design, corners, constraints):
    """Each view as (kind, file, test of its opening text)."""
    views = [
        ("layout", f"{design}.gds", lambda text: text.startswith("\x00\x06\x00\x02")),
        ("abstract", f"{design}.lef", lambda text: f"MACRO {design}\n" in text and "PIN VDD" in text and f"END {design}" in text),
        ("netlist", f"{design}.v", lambda text: f"module {design}" in text),
        ("netlist with supplies", f"{design}.pg.v", lambda text: f"module {design}" in text and "VDD" in text),
    ]
    for corner in corners:
        views.append((f"timing, {corner}", f"{design}_{corner}.lib", lambda text: "library" in text and "cell" in text))
        views.append((f"parasitics, {corner}", f"{design}_{corner}.spef",
                      lambda text: text.startswith("*SPEF") and f'*DESIGN "{design}"' in text))
    for name in constraints:
        views.append(("constraints", f"{name}.sdc", lambda text: "create_clock" in text or "set_" in text))
    views.append(("hold table", "hold_table.rst", lambda text: "Corner" in text))
    views.append(("manifest", "manifest.txt", lambda text: text.startswith("level ")))
    return [(kind, folder / name, test) for kind, name, test in views]


def check_manifest(path):
    """Every database named in the manifest must still have the digest that the views were built from."""
    faults = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] != "sha256":
            continue
        recorded, source = fields[1], fields[2]
        if not Path(source).is_file():
            faults.append(f"{source} is gone")
        elif digest(source) != recorded:
            faults.append(f"{source} changed after the views were written")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="views of one level, named after it")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--sdc", nargs="*", default=[], help="constraint files expected, without .sdc")
    options = parser.parse_args()

    folder = Path(options.folder)
    design = folder.name
    faults = 0
    print(f"{design}: views in {folder}")
    for kind, path, test in expected(folder, design, options.corners, options.sdc):
        if not path.is_file():
            verdict, size = "FAIL  missing", "-"
        elif path.stat().st_size == 0:
            verdict, size = "FAIL  empty", "0 B"
        elif not test(ends(path)):
            verdict, size = "FAIL  not a view of this level", size_text(path.stat().st_size)
        else:
            verdict, size = "PASS", size_text(path.stat().st_size)
        faults += verdict != "PASS"
        print(f"{verdict:32s} {kind:22s} {path.name:28s} {size:>9s}")

    manifest = folder / "manifest.txt"
    if manifest.is_file() and manifest.stat().st_size:
        for fault in check_manifest(manifest):
            print(f"FAIL  manifest: {fault}")
            faults += 1
        for line in manifest.read_text().splitlines():
            if line.startswith("sha256"):
                _, value, source = line.split()
                print(f"      from {source} (sha256 {value[:12]})")

    print(f"{design} views: {'complete' if not faults else f'{faults} faults'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
