#!/usr/bin/env python3
"""Hand-written mutants of the clock-gating enables, each run alone through
the sign-off bench in a copy of the sources."""

import argparse
import json
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


MUTANT_STATES = {"passed": "survived", "failed": "caught", "error": "ERROR"}
BASE_STATES = {"passed": "passes", "failed": "FAILS", "error": "ERROR"}


class CaseError(Exception):
    pass


def unescape(text):
    return text.replace("\\t", "\t").replace("\\n", "\n")


def read_cases(paths, root):
    mutants = []
    errors = []
    for path in paths:
        for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
            if not line.strip() or line.startswith("#"):
                continue
            where = f"{path}:{number}"
            fields = line.split("\t")
            if len(fields) != 4:
                errors.append(f"{where}: {len(fields)} columns, four are needed")
                continue
            rtl, original, replacement, description = fields
            original = unescape(original)
            replacement = unescape(replacement)
            source = root / rtl
            if not source.is_file():
                errors.append(f"{where}: {rtl} does not exist")
                continue
            count = source.read_text().count(original)
            if count != 1:
                errors.append(f"{where}: the original text occurs {count} times in {rtl}, it must occur once")
                continue
            if original == replacement:
                errors.append(f"{where}: the replacement equals the original")
                continue
            mutants.append({"where": where, "rtl": rtl, "original": original,
                            "replacement": replacement, "description": description})
    return mutants, errors


def read_pending(path, mutants):
    """Known survivors: case file, description and reason, tab-separated"""
    listed = {}
    errors = []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        where = f"{path}:{number}"
        if len(fields) != 3 or not fields[2].strip():
            errors.append(f"{where}: a row needs the case file, the description and a reason")
            continue
        matches = [index for index, mutant in enumerate(mutants, start=1)
                   if mutant["where"].rsplit(":", 1)[0] == fields[0] and mutant["description"] == fields[1]]
        if len(matches) != 1:
            errors.append(f"{where}: the row matches {len(matches)} mutants, it must match one")
            continue
        listed[matches[0]] = fields[2]
    return listed, errors


def prepare(root, folder, copied, mutant):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for name in copied:
        source = root / name
        if source.is_dir():
            shutil.copytree(source, folder / name, symlinks=True)
        else:
            shutil.copy2(source, folder / name)
    if mutant is not None:
        target = folder / mutant["rtl"]
        text = target.read_text()
        if text.count(mutant["original"]) != 1:
            raise CaseError(f"{mutant['where']}: the copy of {mutant['rtl']} does not hold the original once")
        target.write_text(text.replace(mutant["original"], mutant["replacement"]))


def run_bench(folder, config, signoff_jobs):
    out = "build/signoff/mutant"
    command = ["signoff", "run", config, "--only", "design,bench", "-j", str(signoff_jobs), "--out", out]
    with open(folder / "signoff.log", "w") as log:
        status = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT).returncode
    report_path = folder / out / "report.json"
    if not report_path.is_file():
        return "error", f"no report (exit {status})"
    checks = json.loads(report_path.read_text()).get("checks", {})
    design = checks.get("design", {}).get("status")
    bench = checks.get("bench", {}).get("status")
    if design != "pass":
        return "error", f"design check {design}, the mutant does not build (exit {status})"
    failed_runs = [item["name"] for item in checks.get("bench", {}).get("items", [])
                   if item.get("status") != "pass"]
    if bench == "pass" and status == 0:
        return "passed", "every bench run passed"
    if bench == "fail" and status == 1:
        return "failed", "failing runs: " + ", ".join(failed_runs)
    return "error", f"bench check {bench}, exit {status}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", nargs="*", default=[], help="tab-separated mutant files")
    parser.add_argument("--work", required=True, help="folder for the copies, one per mutant")
    parser.add_argument("--config", required=True, help="sign-off configuration whose bench is run")
    parser.add_argument("--copy", nargs="+", required=True, help="files and folders that the bench needs")
    parser.add_argument("--jobs", type=int, default=1, help="mutants run side by side")
    parser.add_argument("--signoff-jobs", type=int, default=4)
    parser.add_argument("--pending", help="known survivors, each with its reason")
    args = parser.parse_args()

    root = Path.cwd()
    work = Path(args.work).resolve()
    if not args.cases:
        print("enable mutants: no mutant file given")
        return 1
    mutants, errors = read_cases(args.cases, root)
    if errors:
        for error in errors:
            print(f"enable mutants: {error}")
        return 1
    if not mutants:
        print("enable mutants: the files hold no mutant")
        return 1
    listed = {}
    if args.pending:
        listed, errors = read_pending(args.pending, mutants)
        if errors:
            for error in errors:
                print(f"enable mutants: {error}")
            return 1

    # Run 0 is the unchanged copy, which must pass, so that a broken copy
    # or bench is not counted as a caught mutant
    jobs = [(0, None)] + list(enumerate(mutants, start=1))

    def run(job):
        number, mutant = job
        folder = work / str(number)
        try:
            prepare(root, folder, args.copy, mutant)
        except (CaseError, OSError) as error:
            return number, "error", str(error)
        verdict, detail = run_bench(folder, args.config, args.signoff_jobs)
        return number, verdict, detail

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = sorted(pool.map(run, jobs))

    bad = 0
    for number, verdict, detail in results:
        if number == 0:
            label = "unchanged sources"
            good = verdict == "passed"
        else:
            mutant = mutants[number - 1]
            label = f"{mutant['where']} {mutant['description']}"
            good = verdict == "failed" or (verdict == "passed" and number in listed)
        names = MUTANT_STATES if number else BASE_STATES
        state = names[verdict]
        if number in listed:
            if verdict == "passed":
                state = "listed"
                label += f" [listed survivor: {listed[number]}]"
            elif verdict == "failed":
                good = False
                label += " [listed as a survivor, but caught: take its row out]"
        print(f"{number:3d}  {state:9s} {label}  ({detail}; {work / str(number) / 'signoff.log'})")
        if not good:
            bad += 1

    caught = sum(1 for number, verdict, _ in results if number and verdict == "failed")
    print(f"enable mutants: {caught} of {len(mutants)} caught, {len(listed)} listed as known survivors")
    if bad:
        survivors = [number for number, verdict, _ in results
                     if number and verdict == "passed" and number not in listed]
        if survivors:
            print("enable mutants: mutant " + ", ".join(str(number) for number in survivors) + " survived")
        if results[0][1] != "passed":
            print("enable mutants: the unchanged sources do not pass the bench")
        if any(verdict == "error" for _, verdict, _ in results):
            print("enable mutants: some runs could not be judged")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
