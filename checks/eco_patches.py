#!/usr/bin/env python3
import argparse
import filecmp
import re
import shutil
import subprocess
import sys
from pathlib import Path

SOURCE_FOLDERS = ("rtl", "tb", "tests", "model")
GENERATORS = ("gen_cases", "gen_restart_all")


def run(command, **options):
    return subprocess.run(command, text=True, capture_output=True, **options)


def apply(arguments):
    """Every patch applies with no fuzz to the files of the base release, and the tree's own files are that release's."""
    work = Path(arguments.work)
    failed = 0
    changed = run(["git", "diff", "--quiet", arguments.base, "--", *SOURCE_FOLDERS])
    if changed.returncode:
        print(f"FAIL: {', '.join(SOURCE_FOLDERS)} differ from {arguments.base}")
        failed += 1
    for patch in arguments.patches:
        base = work / "base"
        shutil.rmtree(base, ignore_errors=True)
        base.mkdir(parents=True)
        archive = run(f"git archive {arguments.base} {' '.join(SOURCE_FOLDERS)} | tar -x -C {base}", shell=True)
        if archive.returncode:
            sys.exit(f"eco_patches: cannot unpack {arguments.base}: {archive.stderr.strip()}")
        result = run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-r", "-",
                      "-d", str(base), "-i", str(Path(patch).resolve())])
        touched = re.findall(r"^patching file (\S+)", result.stdout, re.M)
        if result.returncode or not touched:
            print(f"FAIL: {patch} on {arguments.base}\n{result.stdout}{result.stderr}".rstrip())
            failed += 1
        else:
            offsets = len(re.findall(r"\(offset -?\d+ lines?\)", result.stdout))
            print(f"PASS: {patch} on {arguments.base}: {len(touched)} files, {offsets} hunks at an offset")
    return failed


def lost_lock_cases(log):
    found = re.findall(r"^cases with a lost lock: (.*)$", Path(log).read_text(), re.M)
    if len(found) != 1:
        sys.exit(f"eco_patches: {log} names no cases with a lost lock")
    return set() if found[0].strip() == "none" else set(found[0].split())


def regenerate(model, patch, tests, folder):
    """A fresh copy of model/ and the case folders, patched and regenerated; returns the logs."""
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "tests").mkdir(parents=True)
    shutil.copytree(model, folder / "model", ignore=shutil.ignore_patterns("__pycache__"))
    for name in ("cases", "extra"):
        shutil.copytree(tests / name, folder / "tests" / name)
    result = run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-r", "-",
                  "-d", str(folder), "-i", str(Path(patch).resolve())])
    if result.returncode:
        sys.exit(f"eco_patches: {patch} does not apply\n{result.stdout}")
    logs = []
    for generator in GENERATORS:
        log = folder / f"{generator}.log"
        with log.open("w") as stream:
            if subprocess.run([sys.executable, f"model/{generator}.py"], cwd=folder, stdout=stream).returncode:
                sys.exit(f"eco_patches: model/{generator}.py failed in {folder}")
        logs.append(log)
    return logs


def differing(left, right):
    """Case folders that are new on the right or whose files differ from the left."""
    names = set()
    for folder in sorted(path for path in right.iterdir() if path.is_dir()):
        other = left / folder.name
        if not other.is_dir():
            names.add(folder.name)
            continue
        compared = filecmp.dircmp(other, folder)
        if compared.left_only or compared.right_only or compared.diff_files or compared.funny_files:
            names.add(folder.name)
            continue
        if any(not filecmp.cmp(other / name, folder / name, shallow=False) for name in compared.same_files):
            names.add(folder.name)
    return names


def cases(arguments):
    """The patched cases are those of a second regeneration, and only cases with a lost lock change."""
    patched = Path(arguments.patched)
    released = Path(arguments.released)
    again = Path(arguments.work) / "again"
    failed = 0
    logs = regenerate(Path(arguments.model), arguments.model_patch, released, again)
    for name in ("cases", "extra"):
        moved = differing(patched / name, again / "tests" / name) | differing(again / "tests" / name, patched / name)
        if moved:
            print(f"FAIL: tests/{name} regenerated twice differs in {' '.join(sorted(moved))}")
            failed += 1
        else:
            print(f"PASS: tests/{name} regenerated twice is the same")

    lost = set()
    for log in logs:
        lost |= lost_lock_cases(log)
    changed = differing(released / "cases", patched / "cases") | differing(released / "extra", patched / "extra")
    gone = {path.name for path in (released / "cases").iterdir() if path.is_dir()} \
        - {path.name for path in (patched / "cases").iterdir() if path.is_dir()}
    print(f"cases with a lost lock in the model trace: {' '.join(sorted(lost)) or 'none'}")
    print(f"cases changed or new against the release: {' '.join(sorted(changed)) or 'none'}")
    if gone:
        print(f"FAIL: cases lost in the regeneration: {' '.join(sorted(gone))}")
        failed += 1
    if changed != lost:
        print(f"FAIL: changed without a lost lock: {' '.join(sorted(changed - lost)) or 'none'}; "
              f"lost lock but unchanged: {' '.join(sorted(lost - changed)) or 'none'}")
        failed += 1
    else:
        print("PASS: the cases that change are exactly those with a lost lock")
    return failed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    applying = commands.add_parser("apply")
    applying.add_argument("--base", required=True, help="tag or commit of the release the patches are made on")
    applying.add_argument("--work", required=True)
    applying.add_argument("patches", nargs="+")
    regenerating = commands.add_parser("cases")
    regenerating.add_argument("--model", required=True, help="the release's model/")
    regenerating.add_argument("--model-patch", required=True)
    regenerating.add_argument("--released", required=True, help="the release's tests/ with cases/ and extra/")
    regenerating.add_argument("--patched", required=True, help="tests/ regenerated from the patched model")
    regenerating.add_argument("--work", required=True)
    arguments = parser.parse_args()
    failed = apply(arguments) if arguments.command == "apply" else cases(arguments)
    print("ECO PATCHES FAIL" if failed else "ECO PATCHES PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
