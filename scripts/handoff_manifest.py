#!/usr/bin/env python3
# Hand-off views and manifest

import argparse
import csv
import hashlib
import os
import shutil
import subprocess
import sys
import tomllib
from datetime import datetime, timezone
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PARTITION = "lane_quad"
TOP = "mirror_drive"
TOP_FOLDERS = ("mirror_drive", "mirror_drive_eco")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
BUDGETS = f"{PARTITION}/{PARTITION}_port_budgets.csv"


def progress(text):
    print(f"handoff: {text}", flush=True)


def fail(text):
    print(f"FAIL handoff: {text}", flush=True)
    sys.exit(1)


# List every view as its name in the hand-off and its source
def expected_views(build):
    partition = build / PARTITION
    views = [
        (f"{PARTITION}/{PARTITION}.gds", partition / "6_fill.gds"),
        (f"{PARTITION}/{PARTITION}.lef", partition / f"{PARTITION}.lef"),
        (f"{PARTITION}/{PARTITION}.v", partition / "6_fill.v"),
    ]
    views += [(f"{PARTITION}/{PARTITION}_{corner}.lib", partition / f"{PARTITION}_{corner}.lib") for corner in CORNERS]
    views += [(f"{PARTITION}/{PARTITION}_{corner}.spef", partition / f"6_final_{corner}.spef") for corner in CORNERS]
    # Parasitics with the metal fill as grounded metal, beside the sign-off extraction's
    views += [(f"{PARTITION}/{PARTITION}_{corner}.grounded_fill.spef", partition / f"6_fill_{corner}.spef")
              for corner in CORNERS]
    views += [(f"{PARTITION}/{PARTITION}_{mode}_{corner}.sdc", partition / f"{PARTITION}_{mode}_{corner}.sdc")
              for mode in MODES for corner in CORNERS]
    # Both tops keep the design's file names, each in a folder of its own
    for folder in TOP_FOLDERS:
        top = build / folder
        views += [
            (f"{folder}/{TOP}.gds", top / "6_fill.gds"),
            (f"{folder}/{TOP}.lef", top / f"{TOP}.lef"),
            (f"{folder}/{TOP}.v", top / "6_fill.v"),
        ]
        views += [(f"{folder}/{TOP}_{corner}.lib", top / f"{TOP}_{corner}.lib") for corner in CORNERS]
        views += [(f"{folder}/{TOP}_{corner}.spef", top / f"6_final_{corner}.spef") for corner in CORNERS]
        views += [(f"{folder}/{TOP}_{corner}.grounded_fill.spef", top / f"6_fill_{corner}.spef") for corner in CORNERS]
        views += [(f"{folder}/{TOP}_{mode}_{corner}.sdc", top / f"{TOP}_{mode}_{corner}.sdc")
                  for mode in MODES for corner in CORNERS]
    return views


# Write the partition's port budgets as sign-off checks them
def write_budgets(configuration, target):
    with open(configuration, "rb") as handle:
        ports = tomllib.load(handle).get("timing", {}).get("port", [])
    rows = []
    for entry in ports:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if "input_ns" in entry:
            direction, window = "input", entry["input_ns"]
        elif "output_ns" in entry:
            direction, window = "output", entry["output_ns"]
        else:
            direction, window = "clock", ["", ""]
        for mode in entry.get("modes", MODES):
            rows.append([mode, direction, " ".join(names), window[0], window[1], entry.get("driver", ""),
                         entry.get("load_ff", "")])
    if not any(row[1] == "input" for row in rows) or not any(row[1] == "output" for row in rows):
        fail(f"{configuration} gives no input or no output budget")
    with open(target, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mode", "direction", "ports", "min_ns", "max_ns", "driving_cell", "load_ff"])
        writer.writerows(rows)
    progress(f"{len(rows)} budget rows from {configuration}")


# Give a path relative to the checkout, or to $PDK_ROOT for the kit's files
def shown(path):
    path = Path(path)
    if not path.is_absolute():
        return str(path)
    bases = [((ROOT / "build").resolve(), "build/"), (ROOT, "")]
    if os.environ.get("PDK_ROOT"):
        bases.append((Path(os.environ["PDK_ROOT"]).resolve(), "$PDK_ROOT/"))
    for base, prefix in bases:
        if path.resolve().is_relative_to(base):
            return prefix + str(path.resolve().relative_to(base))
    return str(path)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Run a version command, whose failure stops the hand-off
def version(command):
    try:
        result = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=60)
    except subprocess.TimeoutExpired:
        fail(f"'{command}' timed out")
    lines = [line.strip() for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    if result.returncode != 0 or not lines:
        fail(f"'{command}' gave no version (exit {result.returncode})")
    return lines[0]


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True)
    parser.add_argument("--budgets", default=f"signoff/{PARTITION}.toml")
    arguments = parser.parse_args()
    build = Path(arguments.build)
    out = Path(arguments.out)

    # Check every source before anything is copied
    views = expected_views(build)
    problems = []
    for name, source in views:
        if not source.is_file():
            problems.append(f"missing {name} ({source})")
        elif source.stat().st_size == 0:
            problems.append(f"empty {name} ({source})")
    for problem in problems:
        progress(problem)
    if problems:
        fail(f"{len(problems)} of {len(views)} views missing or empty")
    progress(f"all {len(views)} views present")

    # Record the checkout and the tools
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    tools = {
        "yosys": version(f"{os.environ.get('YOSYS', 'yosys')} -V"),
        "openroad": version(f"{os.environ.get('OPENROAD', 'openroad')} -version"),
        "sta": version(f"{os.environ.get('STA', 'sta')} -version"),
        "klayout": version(f"{os.environ.get('KLAYOUT', 'klayout')} -v"),
        "signoff": version(f"{os.environ.get('SIGNOFF', 'signoff')} --version"),
    }
    kit = os.environ.get("PDK_ROOT", "")
    if not kit:
        fail("PDK_ROOT is not set")

    # Copy into a fresh folder, which replaces the last hand-off only when complete
    staging = out.with_name(out.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    for name, source in views:
        target = staging / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        progress(f"copied {source} to {name}")
    write_budgets(arguments.budgets, staging / BUDGETS)
    views.append((BUDGETS, Path(arguments.budgets)))

    # Hash the copies and check them against their sources
    rows = []
    for name, source in views:
        target = staging / name
        size = target.stat().st_size
        if size == 0:
            fail(f"{name} is empty after copying")
        if name != BUDGETS and size != source.stat().st_size:
            fail(f"{name} has {size} bytes, its source {source.stat().st_size}")
        rows.append((sha256(target), size, name, source))

    # Write the manifest and a checksum list for sha256sum -c
    state = f"dirty: {', '.join(changed)}" if changed else "clean"
    date = datetime.now(timezone.utc).isoformat(timespec="seconds")
    with open(staging / "MANIFEST.txt", "w") as handle:
        handle.write(f"Hand-off of {TOP} (the release 1.1 top in {TOP_FOLDERS[0]}/, the release top, an ECO on it, in {TOP_FOLDERS[1]}/) and {PARTITION}\n\n")
        handle.write(f"date      {date}\n")
        handle.write(f"commit    {commit} ({state})\n")
        handle.write(f"kit       {shown(Path(kit, 'ihp-sg13g2'))}\n")
        for tool, text in tools.items():
            handle.write(f"{tool:<9} {text}\n")
        handle.write("\n")
        handle.write(f"{'sha256':<64}  {'bytes':>10}  {'file':<38}  source\n")
        for digest, size, name, source in rows:
            handle.write(f"{digest}  {size:>10}  {name:<38}  {shown(source)}\n")
    with open(staging / "SHA256SUMS", "w") as handle:
        for digest, size, name, source in rows:
            handle.write(f"{digest}  {name}\n")

    shutil.rmtree(out, ignore_errors=True)
    staging.rename(out)
    total = sum(size for _, size, _, _ in rows)
    print(f"PASS handoff: {len(rows)} files, {total / 1e6:.1f} MB in {out}, commit {commit[:7]} ({state})", flush=True)


if __name__ == "__main__":
    main()
