#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.file_digest(handle, "sha256").hexdigest()


def git(source, *arguments):
    result = subprocess.run(["git", "-C", source, *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)} in {source}: {result.stderr.strip()}")
    return result.stdout


# SOURCE
# The manifest names the full commit of HEAD and every file of the work tree that differs from it,
# untracked files that git does not ignore included, so that the hand-off's source can be checked out
# again exactly.
def source_state(source):
    top = git(source, "rev-parse", "--show-toplevel").strip()
    commit = git(top, "rev-parse", "--verify", "HEAD^{commit}").strip()
    changes = {"M": "modified", "T": "modified", "A": "added", "D": "deleted", "?": "untracked"}
    differs = []
    for entry in git(top, "status", "--porcelain=v1", "-z", "--untracked-files=all", "--no-renames").split("\0"):
        if not entry:
            continue
        code, name = entry[:2], entry[3:]
        # added to the index and deleted again: the same as HEAD
        if code == "AD":
            continue
        change = "deleted" if "D" in code else changes.get(code.strip()[:1], "modified")
        path = os.path.join(top, name)
        differs.append({"file": name, "change": change,
                        "sha256": None if change == "deleted" else sha256(path)})
    return commit, sorted(differs, key=lambda entry: entry["file"])


def signoff_summary(path):
    with open(path) as handle:
        report = json.load(handle)
    return {"report": path, "sha256": sha256(path), "version": report.get("version"),
            "verdict": report.get("verdict"),
            "layouts": {name: digest for name, digest in report.get("inputs", {}).items() if name.startswith("build/")}}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("views", nargs="+", metavar="LEVEL/FILE=SOURCE")
    parser.add_argument("--release", required=True)
    parser.add_argument("--source", default=".", help="the checkout that the hand-off is built from")
    parser.add_argument("--build", required=True)
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=REPORT")
    args = parser.parse_args()

    try:
        commit, differs = source_state(args.source)
    except (OSError, RuntimeError) as error:
        print(f"no hand-off: the source commit cannot be named ({error})")
        return 1
    manifest = {"release": args.release, "commit": commit, "tree": "differs" if differs else "clean",
                "differs": differs, "build": args.build,
                "written": datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds"),
                "signoff": {}, "views": [], "missing": []}
    for pair in args.signoff:
        level, report = pair.split("=", 1)
        if os.path.isfile(report):
            manifest["signoff"][level] = signoff_summary(report)
        else:
            manifest["signoff"][level] = {"report": report, "verdict": "missing"}

    # A view that was never written is listed with its reason rather than left out, and the view
    # check fails on it.
    os.makedirs(args.out, exist_ok=True)
    for pair in args.views:
        name, source = pair.split("=", 1)
        if not os.path.isfile(source):
            manifest["missing"].append({"file": name, "source": source, "reason": f"{source} was not written"})
            print(f"missing {name}: {source} was not written")
            continue
        target = os.path.join(args.out, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        manifest["views"].append({"file": name, "bytes": os.path.getsize(target), "sha256": sha256(target),
                                  "source": source})

    with open(os.path.join(args.out, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    with open(os.path.join(args.out, "SHA256SUMS"), "w") as handle:
        for view in manifest["views"]:
            handle.write(f"{view['sha256']}  {view['file']}\n")

    width = max(len(view["file"]) for view in manifest["views"]) if manifest["views"] else 10
    for view in manifest["views"]:
        print(f"{view['file']:<{width}}  {view['bytes']:>12,d}  {view['sha256'][:16]}")
    for level, summary in manifest["signoff"].items():
        print(f"sign-off of {level}: {summary['verdict']}")
    for entry in differs:
        print(f"differs from {commit[:12]}: {entry['file']} ({entry['change']}, sha256 {(entry['sha256'] or '-')[:16]})")
    tree = f"{len(differs)} files differing, listed with sha256" if differs else "clean"
    print(f"hand-off {args.release} of commit {commit} ({tree}): {len(manifest['views'])} views, "
          f"{len(manifest['missing'])} missing, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
