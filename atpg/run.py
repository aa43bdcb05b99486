#!/usr/bin/env python3
# ======================================================================
# run.py  Front end, kernel and report of one pattern set
# ======================================================================

import argparse
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent


def step(command, log=None):
    print("atpg: " + " ".join(command[:4]) + " ...", flush=True)
    if log is None:
        result = subprocess.run(command)
    else:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        print(Path(log).read_text().rstrip().split("\n")[-1], flush=True)
    if result.returncode != 0:
        sys.exit(f"atpg: {command[1] if len(command) > 1 else command[0]} failed with status {result.returncode}")


def main():
    parser = argparse.ArgumentParser(description="ATPG run")
    parser.add_argument("--set", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--kernel", required=True)
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--out", required=True)
    parser.add_argument("--kernel-option", action="append", default=[])
    parser.add_argument("--seed-from", help="partition set whose patterns and proofs the top starts from")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    work = out / "work"
    work.mkdir(parents=True, exist_ok=True)

    start = time.time()
    step([sys.executable, str(HERE / "frontend.py"), "--set", arguments.set, "--top", arguments.top,
          "--netlist", *arguments.netlist, "--liberty", *arguments.liberty, "--out", str(work)],
         work / "frontend.log")
    front = time.time() - start
    options = [item for option in arguments.kernel_option for item in option.split()]
    if arguments.seed_from:
        step([sys.executable, str(HERE / "seeds.py"), "--part", arguments.seed_from,
              "--design", str(work / "design.json"), "--set", arguments.set,
              "--seeds", str(work / "seeds.txt"), "--prior", str(work / "prior.txt"),
              "--copies", str(work / "copies.txt"), "--netlist", *arguments.netlist])
        options += ["--seeds", str(work / "seeds.txt"), "--prior", str(work / "prior.txt"),
                    "--copies", str(work / "copies.txt")]
    step([arguments.kernel, "--model", str(work / "model.txt"), "--out", str(work / "kernel.txt"),
          "--threads", str(arguments.threads), *options], work / "kernel.log")
    step([sys.executable, str(HERE / "report.py"), "--work", str(work), "--out", str(out),
          "--front-seconds", f"{front:.1f}"])
    print(f"atpg: {arguments.set} done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
