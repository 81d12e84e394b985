#!/usr/bin/env python3
# usage: handoff_collect.py --levels "ila_engine ila_top" --engine DIR --top DIR --signoff DIR --out DIR [--constraints DIR]
# copies each level's views into OUT/LEVEL/ and writes OUT/manifest.json and OUT/sha256.txt
import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def modified(path):
    if not os.path.isfile(path):
        return None
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.isoformat(timespec="seconds")


def same_but_date(first, second):
    # two spef files that differ only in their *DATE line
    with open(first, "rb") as a, open(second, "rb") as b:
        for line_a, line_b in zip(a, b):
            if line_a != line_b and not (line_a.startswith(b"*DATE") and line_b.startswith(b"*DATE")):
                return False
        return a.read(1) == b"" and b.read(1) == b""


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def views_of(level, source_dir, run_dir, constraints):
    # name in the hand-off, file, what made it, and the logs of that run
    target = "engine" if level == "ila_engine" else "top"
    views = [
        (f"{level}.gds", f"{source_dir}/6_final.gds", f"make {target}-finish", [f"{source_dir}/6_final.log", f"{source_dir}/6_gds.log"]),
        (f"{level}.lef", f"{source_dir}/{level}.lef", f"make {target}-views", [f"{source_dir}/views_lef.log"]),
    ]
    for corner in CORNERS:
        views.append((f"{level}_{corner}.lib", f"{source_dir}/{level}_{corner}.lib", f"make {target}-views",
                      [f"{source_dir}/views_{corner}.log"]))
    # netlist and parasitics are those that the sign-off run wrote from the database, and judged; one
    # extraction serves every corner, since the kit has one set of rules
    run = f"signoff run signoff/{level}.toml"
    views.append((f"{level}.v", f"{run_dir}/layout/final.v", run, [f"{run_dir}/layout/export.log"]))
    for corner in CORNERS:
        views.append((f"{level}_{corner}.spef", f"{run_dir}/parasitics/{corner.upper()}.spef", run, [f"{run_dir}/parasitics/SS.log"]))
    for mode in MODES:
        views.append((f"{level}.{mode}.sdc", f"{constraints}/{level}.{mode}.sdc", "committed", []))
    return views


def place(path, build, signoff, constraints):
    # where a file that the sign-off run read lies now, or None for a build file that the hand-off cannot place
    parts = path.split("/")
    if parts[0] == "build" and len(parts) > 2 and parts[1] in build:
        return os.path.join(build[parts[1]], *parts[2:])
    if parts[0] == "build" and len(parts) > 2 and parts[1] == "signoff":
        return os.path.join(signoff, *parts[2:])
    if parts[0] == "build":
        return None
    if parts[0] == "constraints":
        return os.path.join(constraints, *parts[1:])
    return path


def signoff_run(level, run_dir, build, options, errors):
    report_path = os.path.join(run_dir, "report.json")
    run = {"folder": run_dir, "report": report_path, "report_modified": modified(report_path)}
    try:
        with open(report_path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        errors.append(f"{level}: no readable sign-off report ({error})")
        return run
    run.update(name=report.get("name"), verdict=report.get("verdict"), version=report.get("version"),
               release=report.get("release"), not_run=report.get("not_run"))
    if report.get("name") != level:
        errors.append(f"{level}: {report_path} is the run of {report.get('name')}")
    if report.get("not_run"):
        errors.append(f"{level}: the sign-off run in {run_dir} left out {', '.join(report['not_run'])}")

    # the built files it read must be those handed off; sources that changed since are listed
    judged, changed = [], []
    for path, recorded in sorted(report.get("inputs", {}).items()):
        local = place(path, build, options.signoff, options.constraints)
        if local is None:
            errors.append(f"{level}: the sign-off run read {path}, which the hand-off cannot place")
            continue
        present = sha256(local) if os.path.isfile(local) else None
        entry = {"input": path, "file": local, "recorded": recorded, "present": present}
        if path.startswith(("build/", "constraints/")):
            judged.append(entry)
            if present != recorded:
                errors.append(f"{level}: the sign-off run in {run_dir} read another {path} than {local}")
        elif present != recorded:
            changed.append(entry)
    run["judged_files"] = judged
    run["sources_changed_since_run"] = changed

    # the database and GDS of the level, and at the top the engine's views, must be among them
    needed = [os.path.join(build[level], "6_final.odb"), os.path.join(build[level], "6_final.gds")]
    if level == "ila_top":
        engine = build["ila_engine"]
        needed += [os.path.join(engine, name) for name in ("6_final.gds", "ila_engine.lef", "ila_engine_ss.lib", "ila_engine_tt.lib", "ila_engine_ff.lib")]
    read = {os.path.normpath(entry["file"]) for entry in judged}
    for path in needed:
        if os.path.normpath(path) not in read:
            errors.append(f"{level}: the sign-off run in {run_dir} did not read {path}")
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", default="ila_engine ila_top")
    parser.add_argument("--engine", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--constraints", default="constraints")
    options = parser.parse_args()
    levels = options.levels.split()
    build = {"ila_engine": options.engine, "ila_top": options.top}
    errors = []

    changes = [line for line in git("status", "--porcelain").splitlines() if line]
    manifest = {
        "commit": git("rev-parse", "HEAD").strip(),
        "tree_clean": not changes,
        "tree_changes": changes,
        "collected": datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds"),
        "levels": {},
    }
    for level in ("ila_engine", "ila_top"):
        if level not in levels:
            errors.append(f"{level}: not collected (HANDOFF_LEVELS is {options.levels})")

    for level in levels:
        if level not in build:
            errors.append(f"{level}: no such level")
            continue
        source_dir = build[level]
        run_dir = os.path.join(options.signoff, level)
        run = signoff_run(level, run_dir, build, options, errors)
        files = []
        manifest["levels"][level] = {"build": source_dir, "signoff_run": run, "files": files}

        level_out = os.path.join(options.out, level)
        os.makedirs(level_out, exist_ok=True)
        for name, source, made_by, logs in views_of(level, source_dir, run_dir, options.constraints):
            if not os.path.isfile(source):
                errors.append(f"{level}: missing {source} ({made_by})")
                continue
            missing = [log for log in logs if not os.path.isfile(log)]
            if missing:
                errors.append(f"{level}: missing log {', '.join(missing)} of {source}")
            shutil.copyfile(source, os.path.join(level_out, name))
            entry = {"file": f"{level}/{name}", "source": source, "sha256": sha256(source), "bytes": os.path.getsize(source),
                     "modified": modified(source), "made_by": made_by,
                     "logs": [{"log": log, "modified": modified(log)} for log in logs]}
            if name.endswith(".spef"):
                flow_spef = f"{source_dir}/6_final.spef"
                entry["same_as_flow_spef_but_date"] = os.path.isfile(flow_spef) and same_but_date(source, flow_spef)
            files.append(entry)

    manifest["errors"] = errors
    with open(os.path.join(options.out, "manifest.json"), "w") as file:
        json.dump(manifest, file, indent=1)
        file.write("\n")
    with open(os.path.join(options.out, "sha256.txt"), "w") as file:
        for level in manifest["levels"].values():
            for entry in level["files"]:
                file.write(f"{entry['sha256']}  {entry['file']}\n")

    for error in errors:
        print(f"handoff: FAIL {error}")
    for level, record in manifest["levels"].items():
        run = record["signoff_run"]
        print(f"handoff: {level} {len(record['files'])} files, sign-off run {run['folder']} {run.get('verdict')}, "
              f"{len(run.get('sources_changed_since_run', []))} of its sources changed since")
    print(f"handoff: commit {manifest['commit']}{'' if manifest['tree_clean'] else ' with uncommitted changes'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
