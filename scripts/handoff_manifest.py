#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def named(values, what):
    found = {}
    for value in values:
        if "=" not in value:
            raise CheckError(f"{what} '{value}' is not NAME=PATH")
        name, path = value.split("=", 1)
        if name in found:
            raise CheckError(f"{name} is given twice")
        found[name] = path
    return found


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="check the hand-off package against its sign-off run and list it")
    parser.add_argument("--package", required=True)
    parser.add_argument("--release", required=True, help="the release that the package belongs to")
    parser.add_argument("--grade", required=True, choices=["140", "160", "l2"],
                        help="the engine's speed grade in MHz, or l2 for the two-lane derivative at 140 MHz")
    parser.add_argument("--report", required=True, help="the engine's report.json")
    parser.add_argument("--config", required=True, help="the engine's sign-off configuration")
    parser.add_argument("--parasitics", required=True, help="folder of sign-off's extraction")
    parser.add_argument("--copy", action="append", default=[], help="NAME=SOURCE, copied unchanged")
    parser.add_argument("--signoff-copy", action="append", default=[], help="NAME=SOURCE, copied from sign-off's run")
    parser.add_argument("--written", action="append", default=[], help="NAME=SOURCE, written from SOURCE")
    parser.add_argument("--gds", required=True, help="name of the stream in the package")
    arguments = parser.parse_args()

    package = Path(arguments.package)
    copies = named(arguments.copy, "copy")
    signoff_copies = named(arguments.signoff_copy, "sign-off copy")
    written = named(arguments.written, "written file")
    declared = {**copies, **signoff_copies, **written}
    if len(declared) != len(copies) + len(signoff_copies) + len(written):
        raise CheckError("a file is declared under two kinds")

    # A failed check leaves no manifest behind.
    target = package / "manifest.json"
    partial = package / "manifest.json.part"
    target.unlink(missing_ok=True)
    partial.unlink(missing_ok=True)

    # every file present and declared
    present = {path.name for path in package.iterdir()} if package.is_dir() else set()
    missing = sorted(set(declared) - present)
    extra = sorted(present - set(declared))
    if missing:
        raise CheckError(f"missing from {package}: {' '.join(missing)}")
    if extra:
        raise CheckError(f"not part of the package, in {package}: {' '.join(extra)}")
    empty = sorted(name for name in declared if (package / name).stat().st_size == 0)
    if empty:
        raise CheckError(f"empty in {package}: {' '.join(empty)}")

    files = []
    for name in sorted(declared):
        digest = sha256(package / name)
        if name in copies or name in signoff_copies:
            source = copies.get(name) or signoff_copies[name]
            if not Path(source).is_file() or sha256(source) != digest:
                raise CheckError(f"{name} differs from {source}")
            origin = f"copy of {source}"
            if name in signoff_copies:
                origin += ", the sign-off run's own output"
        else:
            origin = f"written from {written[name]}"
        files.append({"name": name, "sha256": digest, "bytes": (package / name).stat().st_size, "origin": origin})

    # the sign-off run that the package comes from
    report_path = Path(arguments.report)
    if not report_path.is_file():
        raise CheckError(f"no sign-off report {report_path}")
    report = json.loads(report_path.read_text())
    config = tomllib.loads(Path(arguments.config).read_text())
    if report.get("verdict") != "PASS" or report.get("not_run"):
        raise CheckError(f"{report_path}: verdict {report.get('verdict')}, not run {report.get('not_run')}; "
                         "only a passed whole run can be handed off")
    inputs = report.get("inputs", {})
    for kind in ("def", "gds"):
        path = config.get("files", {}).get(kind)
        if not path or path not in inputs:
            raise CheckError(f"{report_path} records no {kind} input")
        if not Path(path).is_file() or sha256(path) != inputs[path]:
            raise CheckError(f"{path} has changed since the sign-off run of {report_path}")
    gds_entry = next((entry for entry in files if entry["name"] == arguments.gds), None)
    if gds_entry is None or gds_entry["sha256"] != inputs[config["files"]["gds"]]:
        raise CheckError(f"{arguments.gds} is not the stream that sign-off checked")

    # sign-off's extraction corners, each in the package
    extracted = sorted(path.name for path in Path(arguments.parasitics).glob("*.spef"))
    copied = sorted(Path(source).name for source in signoff_copies.values() if source.endswith(".spef"))
    if not extracted or extracted != copied:
        raise CheckError(f"sign-off extracted {' '.join(extracted) or 'nothing'} in {arguments.parasitics}, "
                         f"the package holds {' '.join(copied) or 'nothing'}")

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    stamp = datetime.datetime.fromtimestamp(report_path.stat().st_mtime, datetime.timezone.utc)
    manifest = {
        "design": report.get("top"),
        "release": arguments.release,
        "grade_mhz": 140 if arguments.grade == "l2" else int(arguments.grade),
        "commit": commit + ("-dirty" if changes else ""),
        "changed_files": [line[3:] for line in changes],
        "signoff": {
            "report": str(report_path),
            "sha256": sha256(report_path),
            "verdict": report["verdict"],
            "time": stamp.isoformat(timespec="seconds"),
            "time_from": "modification time of the report",
            "version": report.get("version"),
        },
        "files": files,
    }
    if arguments.grade == "l2":
        manifest = {**dict(list(manifest.items())[:3]), "product": "two-lane derivative", "lanes": 2,
                    **dict(list(manifest.items())[3:])}
    partial.write_text(json.dumps(manifest, indent=2) + "\n")
    partial.replace(target)

    product = "the two-lane derivative at 140 MHz" if arguments.grade == "l2" else f"{arguments.grade} MHz grade"
    print(f"{target}: release {arguments.release}, {product}, {len(files)} files, commit {manifest['commit']}, "
          f"sign-off {report['verdict']} of {report.get('name')} at {manifest['signoff']['time']}")
    for entry in files:
        print(f"  {entry['sha256'][:16]}  {entry['bytes']:>10}  {entry['name']}  ({entry['origin']})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"hand-off: FAIL: {error}")
        sys.exit(1)
