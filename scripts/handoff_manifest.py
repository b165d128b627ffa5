#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


class ManifestError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *args):
    done = subprocess.run(["git", "-C", root, *args], capture_output=True, text=True)
    if done.returncode != 0:
        raise ManifestError(f"git {' '.join(args)} failed: {done.stderr.strip()}")
    return done.stdout


def git_state(root):
    commit = git(root, "rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git(root, "status", "--porcelain").splitlines() if line.strip()]
    return {"commit": commit, "dirty": bool(changed), "changed_files": changed}


def view_entry(level, kind, path, source, copied_kinds):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ManifestError(f"missing or empty view {path}")
    entry = {"level": level, "kind": kind, "file": path, "bytes": os.path.getsize(path), "sha256": sha256(path)}
    if source != "-":
        if not os.path.isfile(source):
            raise ManifestError(f"missing source {source} of {path}")
        entry["source"] = source
        entry["source_sha256"] = sha256(source)
    if kind in copied_kinds and entry.get("source_sha256") != entry["sha256"]:
        raise ManifestError(f"{path} is not a copy of {source}")
    return entry


def read_json(path):
    try:
        with open(path) as data:
            return json.load(data)
    except (OSError, ValueError) as error:
        raise ManifestError(f"cannot read {path}: {error}") from error


def run_times(folders):
    times = {}
    for folder in folders:
        for name in sorted(os.listdir(folder)):
            if name.endswith(".time"):
                with open(os.path.join(folder, name)) as data:
                    fields = data.read().split()
                if len(fields) != 2:
                    raise ManifestError(f"cannot read the run time in {folder}/{name}")
                times[name[:-5]] = {"seconds": float(fields[0]), "peak_mb": round(int(fields[1]) / 1024)}
    if not times:
        raise ManifestError(f"no run times in {', '.join(folders)}")
    return times


def size_text(count):
    for unit in ("B", "kB", "MB", "GB"):
        if count < 1000 or unit == "GB":
            return f"{count:.0f} {unit}" if unit == "B" else f"{count:.1f} {unit}"
        count /= 1000


def text_manifest(manifest):
    git_line = manifest["git"]["commit"]
    if manifest["git"]["dirty"]:
        git_line += f" with {len(manifest['git']['changed_files'])} changed files (dirty)"
    lines = [
        f"Hand-off views of {manifest['design']}",
        "",
        f"Commit:  {git_line}",
        f"Stage:   {manifest['stage']} databases",
        f"Written: {manifest['written_utc']}",
        "",
        f"{'Level':<10} {'View':<14} {'Size':>9}  {'SHA-256':<64}  File",
    ]
    for view in manifest["views"]:
        lines.append(f"{view['level']:<10} {view['kind']:<14} {size_text(view['bytes']):>9}  {view['sha256']}  "
                     f"{os.path.basename(view['file'])}")
    total = sum(view["bytes"] for view in manifest["views"])
    lines += [f"{'':<10} {'total':<14} {size_text(total):>9}", ""]
    if manifest["git"]["dirty"]:
        lines += ["Changed files:"] + [f"  {name}" for name in manifest["git"]["changed_files"]] + [""]
    lines.append("Sources")
    for source, digest in sorted({(view["source"], view["source_sha256"]) for view in manifest["views"]
                                  if "source" in view}):
        lines.append(f"  {digest}  {source}")
    lines += ["", "Read-back"]
    for name, figures in manifest["readback"].items():
        shown = ", ".join(f"{key} {value}" for key, value in figures.items()
                          if not key.startswith("arc ") and key not in ("check", "level", "corner"))
        lines.append(f"  {name}: {shown}")
    arcs = [(name, key[4:], value) for name, figures in manifest["readback"].items()
            for key, value in figures.items() if key.startswith("arc ")]
    if arcs:
        lines += ["", "Port arcs of the top's model against the budgets (ps, value and limit)"]
        lines += [f"  {name}: {arc}: {value}" for name, arc, value in arcs]
    lines += ["", "Run times"]
    lines += [f"  {name:<28} {times['seconds']:8.1f} s {times['peak_mb']:7d} MB"
              for name, times in manifest["run_times"].items()]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off views.")
    parser.add_argument("--root", required=True, help="the repository's checkout")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--view", nargs=4, action="append", required=True, metavar=("LEVEL", "KIND", "FILE", "SOURCE"),
                        help="one view and the database it was written from, or - for a view of the committed files")
    parser.add_argument("--copied", action="append", default=[], metavar="KIND",
                        help="a kind of view that must be an exact copy of its source")
    parser.add_argument("--readback", action="append", default=[], metavar="JSON")
    parser.add_argument("--times", action="append", required=True, help="a folder of the steps' run times")
    parser.add_argument("--json", required=True)
    parser.add_argument("--text", required=True)
    args = parser.parse_args()

    try:
        files = [view[2] for view in args.view]
        if len(set(files)) != len(files):
            raise ManifestError("a view is listed twice")
        manifest = {
            "design": "Hibonite-ISE",
            "stage": args.stage,
            "git": git_state(args.root),
            "written_utc": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S"),
            "views": [view_entry(*view, args.copied) for view in args.view],
            "readback": {},
            "run_times": run_times(args.times),
        }
        for path in args.readback:
            figures = read_json(path)
            name = os.path.splitext(os.path.basename(path))[0]
            if name == "gds":
                for level, level_figures in figures.items():
                    manifest["readback"][f"gds {level}"] = level_figures
            else:
                manifest["readback"][name] = figures
    except ManifestError as error:
        print(f"handoff manifest: {error}")
        return 1

    with open(args.json, "w") as out:
        json.dump(manifest, out, indent=2)
        out.write("\n")
    with open(args.text, "w") as out:
        out.write(text_manifest(manifest))
    dirty = " (dirty tree)" if manifest["git"]["dirty"] else ""
    print(f"handoff manifest: {len(manifest['views'])} views, "
          f"{size_text(sum(view['bytes'] for view in manifest['views']))}, "
          f"commit {manifest['git']['commit'][:12]}{dirty}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
