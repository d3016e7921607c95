#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mutant_proofs.py
# Equivalence proofs of planted mutants against the RTL
# -----------------------------------------------------------------------------

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

COLUMNS = ["name", "patch", "level", "parameters", "clocks", "held", "reset", "models", "expect", "budget"]
EXPECTS = {"equal", "differ"}


# =============================================================================
# Proof list
# =============================================================================

def words(field):
    return [] if field == "-" else field.split(",")


def read_list(path):
    proofs = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            proof = dict(zip(COLUMNS, fields))
            if proof["expect"] not in EXPECTS:
                raise ValueError(f"{path}:{number}: expect must be equal or differ")
            proof["budget"] = int(proof["budget"])
            proofs.append(proof)
    names = [proof["name"] for proof in proofs]
    if len(set(names)) != len(names):
        raise ValueError(f"{path}: a name is listed twice")
    return proofs


# =============================================================================
# Sources
# =============================================================================

def design_files():
    with open("design.json") as design:
        return [path for path in json.load(design)["files"] if path.startswith("rtl/")]


def copy_sources(target):
    """A copy of rtl/ and macros/ under target, which the patch then edits."""
    if os.path.isdir(target):
        shutil.rmtree(target)
    shutil.copytree("rtl", os.path.join(target, "rtl"))
    shutil.copytree("macros", os.path.join(target, "macros"))


def apply_patch(patch, target):
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", target, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")


def file_list(root, proof):
    files = [os.path.join(root, path) for path in design_files()]
    files += [os.path.join(root, "macros", model) for model in words(proof["models"])]
    return " ".join(files)


# =============================================================================
# One proof
# =============================================================================

def run_proof(proof, args):
    work = os.path.join(args.out, proof["name"])
    original = os.path.join(work, "original")
    mutant = os.path.join(work, "mutant")
    proof_dir = os.path.join(work, "proof")
    copy_sources(original)
    copy_sources(mutant)
    apply_patch(os.path.join(args.patches, proof["patch"] + ".patch"), mutant)
    os.makedirs(proof_dir, exist_ok=True)

    environment = dict(os.environ)
    environment.update({
        "PROOF_DIR": proof_dir,
        "PROOF_TOP": proof["level"],
        "PROOF_PARAMETERS": " ".join(words(proof["parameters"])),
        "PROOF_ORIGINAL_FILES": file_list(original, proof),
        "PROOF_MUTANT_FILES": file_list(mutant, proof),
        "PROOF_CLOCKS": " ".join(words(proof["clocks"])),
        "PROOF_HOLD": " ".join(words(proof["held"])),
        "PROOF_RESET": " ".join(words(proof["reset"])),
        "PROOF_MODELS": " ".join(os.path.splitext(model)[0] for model in words(proof["models"])),
        "PROOF_BUDGET": str(proof["budget"]),
        "THREADS": str(args.threads),
    })
    start = time.time()
    log_path = os.path.join(work, "proof.log")
    with open(log_path, "w") as log:
        subprocess.run(args.prover.split(), env=environment, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start

    outcome = ["error"]
    with open(log_path) as log:
        for line in log:
            if line.startswith("outcome "):
                outcome = line.split()[1:]
    return outcome, seconds


def describe(proof, outcome, seconds):
    held = ", ".join(words(proof["held"])) or "none"
    kind = outcome[0]
    if kind == "equal":
        text = "proved equal"
    elif kind == "differ":
        text = f"not equal at {outcome[2]}, counterexample of {outcome[1]} cycles with the reset"
    elif kind == "undecided":
        text = f"undecided within {proof['budget']} s"
    else:
        text = "error, see proof.log"
    return f"{proof['name']:<36} {proof['level']:<16} held {held:<14} {text} ({seconds:.0f} s)"


def judged(proof, outcome):
    """An error fails, and so does an outcome opposite to the one expected."""
    kind = outcome[0]
    if kind == "error":
        return False
    if kind == "undecided":
        return True
    return (kind == "equal") == (proof["expect"] == "equal")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="proof list")
    parser.add_argument("--patches", required=True, help="folder of the patches")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--prover", required=True, help="command that runs one proof")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--only", nargs="*", default=[], help="names to run")
    args = parser.parse_args()
    args.out = os.path.realpath(args.out)
    os.makedirs(args.out, exist_ok=True)

    proofs = read_list(args.list)
    if args.only:
        unknown = set(args.only) - {proof["name"] for proof in proofs}
        if unknown:
            sys.exit(f"not in {args.list}: {' '.join(sorted(unknown))}")
        proofs = [proof for proof in proofs if proof["name"] in args.only]

    lines = []
    failed = []
    undecided = []
    for proof in proofs:
        try:
            outcome, seconds = run_proof(proof, args)
        except RuntimeError as error:
            outcome, seconds = ["error"], 0.0
            print(error)
        line = describe(proof, outcome, seconds)
        if outcome[0] == "undecided":
            undecided.append(proof["name"])
        if not judged(proof, outcome):
            failed.append(proof["name"])
            line += f"  [expected {proof['expect']}]"
        print(line, flush=True)
        lines.append(line)

    results = os.path.join(args.out, "results.txt")
    with open(results, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    if failed:
        sys.exit(f"mutant proofs failed: {' '.join(failed)}, see {results}")

    # An undecided proof is no proof, so the target does not pass on one
    if undecided:
        sys.exit(f"mutant proofs open: {len(undecided)} of {len(proofs)} undecided "
                 f"({' '.join(undecided)}), see {results}")
    print(f"mutant proofs: {len(proofs)} run, every outcome as expected, results in {results}")


if __name__ == "__main__":
    main()
