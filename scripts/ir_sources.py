#!/usr/bin/env python3
# ======================================================================
# ir_sources.py  Bump sources into a sign-off configuration
# ======================================================================
"""Write the [power] sources of a bump plan into a sign-off configuration.

The bump plan (flow/dcu_top/bumps.py, build/dcu_top/bumps.toml) holds one
'sources.NET = [...]' line for each supply. With --in-place the lines of
the configuration are replaced, which is how the committed sources of
signoff/dcu_top.toml are generated. With --out a copy is written
instead, with files.def pointing at another layout, so that the IR check
can judge a placed grid before routing ('make ir-probe'). With --check
nothing is written, and the run fails unless the configuration already
holds the bump plan's sources."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration to start from")
    parser.add_argument("bumps", help="bump plan's sources (bumps.toml)")
    where = parser.add_mutually_exclusive_group(required=True)
    where.add_argument("--in-place", action="store_true", help="rewrite the configuration")
    where.add_argument("--out", help="write a copy here")
    where.add_argument("--check", action="store_true",
                       help="fail unless the configuration holds these sources")
    parser.add_argument("--def", dest="def_file", help="files.def of the copy")
    args = parser.parse_args()

    with open(args.bumps) as handle:
        sources = [line.rstrip("\n") for line in handle if line.startswith("sources.")]
    nets = [line.split("=")[0].strip() for line in sources]
    if len(sources) != 3 or len(set(nets)) != 3:
        print(f"{args.bumps}: expected one sources line for each of three nets, "
              f"found {nets}", file=sys.stderr)
        return 1

    with open(args.config) as handle:
        lines = handle.read().split("\n")

    # The [power] table must hold the same nets' sources already, so that
    # a wrong file or a renamed net is never written over silently.
    old = [k for k, line in enumerate(lines) if line.startswith("sources.")]
    old_nets = sorted(lines[k].split("=")[0].strip() for k in old)
    if old_nets != sorted(nets):
        print(f"{args.config}: sources of {old_nets}, bump plan has {sorted(nets)}",
              file=sys.stderr)
        return 1
    by_net = dict(zip(nets, sources))
    if args.check:
        stale = [net for net in nets if by_net[net] not in (lines[k] for k in old)]
        if stale:
            print(f"IR SOURCES FAIL: {args.config} differs from {args.bumps} on {', '.join(stale)}")
            return 1
        print(f"IR SOURCES PASS: {args.config} holds the sources of {args.bumps}")
        return 0
    for k in old:
        lines[k] = by_net[lines[k].split("=")[0].strip()]

    if args.out:
        if not args.def_file:
            print("--out needs --def", file=sys.stderr)
            return 1
        count = 0
        for k, line in enumerate(lines):
            if re.match(r"^def\s*=", line):
                lines[k] = f'def   = "{args.def_file}"'
                count += 1
        if count != 1:
            print(f"{args.config}: {count} files.def lines, expected one", file=sys.stderr)
            return 1
    with open(args.out or args.config, "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
