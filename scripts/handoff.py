#!/usr/bin/env python3
# Macro hand-off

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")


class Failure(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", "--no-optional-locks", *arguments], stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        raise Failure(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def inside(path, folder):
    relative = os.path.relpath(path, folder)
    return None if relative == ".." or relative.startswith(".." + os.sep) else relative


def in_checkout(path, root):
    """Name a path by where it lies in the checkout, so that the manifest is
    the same on every machine. A path that was resolved through a link in
    the checkout, such as build/, is named through that link."""
    relative = inside(os.path.abspath(path), root)
    if relative is not None:
        return relative
    real = os.path.realpath(path)
    for entry in sorted(os.listdir(root)):
        link = os.path.join(root, entry)
        if os.path.islink(link):
            relative = inside(real, os.path.realpath(link))
            if relative is not None:
                return os.path.join(entry, relative)
    raise Failure(f"{path} lies outside the checkout {root}")


def main():
    parser = argparse.ArgumentParser(description="Collect the macro's views, layout and constraints with a manifest.")
    parser.add_argument("--run", required=True, help="name of the sign-off run, for example signoff-COMMIT")
    parser.add_argument("--results", type=Path, required=True, help="folder with the 6_final files that sign-off judged")
    parser.add_argument("--views", type=Path, required=True, help="folder that make views wrote")
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--prefix", default="modinv", help="name of the mode files, modinv_900 for the 900 MHz grade")
    parser.add_argument("--out", type=Path, default=Path("build/handoff"))
    options = parser.parse_args()

    try:
        # Name every file of the hand-off
        files = {"modinv.lef": options.views / "modinv.lef"}
        for corner in CORNERS:
            files |= {name: options.views / name for name in (f"modinv_{corner}.lib", f"modinv_{corner}_early.lib")}
        files |= {"modinv.gds": options.results / "6_final.gds", "modinv.v": options.results / "6_final.v",
                  "modinv.spef": options.results / "6_final.spef"}
        files |= {f"constraints/{options.prefix}_{mode}.sdc": options.constraints / f"{options.prefix}_{mode}.sdc"
                  for mode in MODES}
        files["constraints/modinv_common.sdc"] = options.constraints / "modinv_common.sdc"
        database = options.results / "6_final.odb"
        missing = [str(path) for path in [database, *files.values()] if not path.is_file()]
        if missing:
            raise Failure(f"missing: {', '.join(missing)}")

        # Check that the views come from this database
        print(f"Checksum of {database}", flush=True)
        database_digest = digest(database)
        record = options.views / "source.sha256"
        if not record.is_file():
            raise Failure(f"{record} is missing, so the views do not say which database they come from")
        recorded = record.read_text().split()
        if len(recorded) != 2:
            raise Failure(f"{record} does not hold a checksum and a path")
        if recorded[0] != database_digest:
            raise Failure(f"the views come from {recorded[1]} ({recorded[0][:12]}), not from {database} ({database_digest[:12]})")
        print(f"Views: written from {database_digest[:12]}, the database that sign-off judged")

        # Record the commit
        root = git("rev-parse", "--show-toplevel").strip()
        database_name = in_checkout(database, root)
        views_source = in_checkout(recorded[1], root)
        commit = git("rev-parse", "HEAD").strip()
        lines = git("status", "--porcelain").splitlines()
        changed = [line[3:] for line in lines if not line.startswith("??")]
        untracked = [line[3:] for line in lines if line.startswith("??")]
        parts = [f"{len(changed)} modified: {', '.join(changed)}"] if changed else []
        parts += [f"{len(untracked)} untracked: {', '.join(untracked)}"] if untracked else []
        state = "; ".join(parts) or "clean"
        print(f"Commit: {commit}, {state}")

        # Copy the files
        if options.out.exists():
            shutil.rmtree(options.out)
        (options.out / "constraints").mkdir(parents=True)
        rows = []
        for name, path in files.items():
            target = options.out / name
            shutil.copyfile(path, target)
            rows.append((name, target.stat().st_size, digest(target)))
            print(f"Copied {path} to {target}", flush=True)

        # Write the manifest
        outside = sorted({sourced for name, path in files.items() if name.startswith("constraints/")
                          for sourced in re.findall(r"^\s*source\s+([^\s\[]\S*)", path.read_text(), re.M)})
        lines = [f"run          {options.run}",
                 f"commit       {commit}",
                 f"tree         {state}",
                 f"database     {database_digest}  {database_name}",
                 f"views        written from {recorded[0]}  {views_source}",
                 "liberty      read_liberty -max modinv_CORNER.lib and read_liberty -min modinv_CORNER_early.lib",
                 f"constraints  each mode's SDC sources modinv_common.sdc beside it{' and ' + ', '.join(outside) if outside else ''}",
                 "",
                 f"{'bytes':>10}  {'sha256':64}  file"]
        lines += [f"{size:>10}  {sha}  {name}" for name, size, sha in rows]
        (options.out / "manifest.txt").write_text("\n".join(lines) + "\n")
    except (Failure, OSError) as failure:
        print(f"FAIL: {failure}")
        return 1

    print(f"PASS: {len(rows)} files and manifest.txt in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
