# Hand-off manifest

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--run", default="")
parser.add_argument("--suffix", default="", help="speed grade suffix of the sign-off names, such as _g175")
parser.add_argument("levels", nargs="+")
options = parser.parse_args()

# Name the commit
# A tree with uncommitted changes is marked, because its files may differ
# from those of the commit.
commit = git("rev-parse", "HEAD").strip()
changed = [line for line in git("status", "--porcelain").splitlines() if line]
commit_mark = commit + ("-dirty" if changed else "")
print(f"manifest: commit {commit_mark}, {len(changed)} paths with uncommitted changes")

# Name each level's sign-off run
# The report holds no start time, so its own modification time and hash
# stand for the run, beside the verdict and the command's version.
runs = {}
signed_inputs = {}
header = []
for level in options.levels:
    report_path = os.path.join(options.signoff, level + options.suffix, "report.json")
    # Say so plainly where no sign-off has run, as in CI
    if not os.path.isfile(report_path):
        runs[level] = "none"
        header.append(f"#   {level}: no sign-off report at {report_path}, so these files are not signed off")
        print(f"manifest: {level} has no sign-off report at {report_path}, its files are listed as not signed off")
        continue
    with open(report_path) as source:
        report = json.load(source)
    for key in ("name", "version", "verdict", "inputs"):
        if key not in report:
            sys.exit(f"manifest: {report_path} has no {key}")
    written = datetime.datetime.fromtimestamp(os.path.getmtime(report_path), datetime.timezone.utc)
    written = written.strftime("%Y-%m-%dT%H:%M:%SZ")
    label = options.run or "unlabelled"
    runs[level] = f"{label}:{report['name']}:{report['verdict']}:{written}"
    for path, digest in report["inputs"].items():
        signed_inputs.setdefault(digest, f"{report['name']}:{path}")
    header.append(
        f"#   {level}: run {options.run or 'not named (SIGNOFF_RUN unset)'}, report {report_path}"
        f" written {written}, sha256 {sha256(report_path)}, signoff {report['version']},"
        f" verdict {report['verdict']}, release {str(report.get('release')).lower()},"
        f" {len(report.get('not_run', []))} checks not run")
    print(f"manifest: {level} from sign-off run {runs[level]}")

# Hash every file of each level
rows = []
for level in options.levels:
    folder = os.path.join(options.handoff, level)
    if not os.path.isdir(folder):
        sys.exit(f"manifest: no folder {folder}")
    for root, folders, files in os.walk(folder):
        folders.sort()
        for name in sorted(files):
            path = os.path.join(root, name)
            digest = sha256(path)
            relative = os.path.relpath(path, options.handoff)
            rows.append(f"{digest}  {relative}  {commit_mark}  {runs[level]}  {signed_inputs.get(digest, '-')}")

# Write the manifest
manifest = os.path.join(options.handoff, "manifest.txt")
now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")
with open(manifest, "w") as target:
    target.write("# Petrel-CPG hand-off manifest\n")
    target.write(f"# written {now} from commit {commit_mark}")
    target.write(f" ({len(changed)} paths with uncommitted changes)\n" if changed else "\n")
    target.write("# sign-off runs\n")
    target.write("\n".join(header) + "\n")
    target.write("# columns: sha256, file, commit, sign-off run (label:level:verdict:report time),"
                 " sign-off input with the same content\n")
    target.write("\n".join(rows) + "\n")
print(f"manifest: {len(rows)} files in {manifest}")
