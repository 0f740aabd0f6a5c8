"""Copy the hand-off views of both levels into one folder and write its manifest."""

import argparse
import hashlib
import json
import os
import shutil
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--signoff", action="append", default=[],
                        help="LEVEL=REPORT: sign-off report whose input checksums the views must match")
    parser.add_argument("views", nargs="+", help="LEVEL:KIND:PATH, or LEVEL:KIND:PATH=NAME to rename the copy")
    args = parser.parse_args()

    # every view must exist before anything is copied
    entries = []
    missing = []
    for item in args.views:
        level, kind, path = item.split(":", 2)
        path, _, name = path.partition("=")
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(path)
        entries.append((level, kind, path, name or os.path.basename(path)))
    if missing:
        for path in missing:
            print(f"FAIL missing view {path}")
        return 1

    names = [(level, name) for level, _, _, name in entries]
    if len(set(names)) != len(names):
        print("FAIL two views share one name")
        return 1

    # The sign-off report records a checksum of each layout and view it read,
    # so a view that differs from the signed-off one is caught here.
    signed = {}
    for item in args.signoff:
        level, report = item.split("=", 1)
        if not os.path.isfile(report):
            print(f"FAIL missing sign-off report {report}")
            return 1
        with open(report) as handle:
            content = json.load(handle)
        inputs = content.get("inputs", {})
        if not inputs or "verdict" not in content:
            print(f"FAIL no verdict or input checksums in {report}")
            return 1
        signed[level] = (content["verdict"], inputs)
        print(f"sign-off of {level}: {content['verdict']} ({report})")

    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    rows = []
    failures = []
    for level, kind, path, name in entries:
        target = os.path.join(args.out, level, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(path, target)
        checksum = sha256(target)
        matched = []
        for report_level, (verdict, inputs) in signed.items():
            for recorded, value in inputs.items():
                if os.path.normpath(path).endswith(os.path.normpath(recorded)):
                    if value == checksum:
                        matched.append(f"{report_level} {verdict}")
                    else:
                        failures.append(f"{path} differs from the file that {report_level} sign-off read")
                        matched.append(f"{report_level} differs")
        status = "read by sign-off of " + ", ".join(matched) if matched else "not in sign-off inputs"
        rows.append([os.path.join(level, name), level, kind,
                     str(os.path.getsize(target)), checksum, path, args.run, args.commit, status])

    header = ["file", "level", "kind", "bytes", "sha256", "source", "run", "commit", "sign-off"]
    with open(os.path.join(args.out, "manifest.tsv"), "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    for row in rows:
        print(f"{row[0]:44} {int(row[3]):>10}  {row[4][:16]}  {row[8]}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    print(f"PASS {len(rows)} views in {args.out}, run {args.run}, commit {args.commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
