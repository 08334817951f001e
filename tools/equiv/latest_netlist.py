#!/usr/bin/env python3
"""Name the last netlist of a level that is current, that is newer than its inputs.

A stage is current when its netlist is no older than the stamp that the flow wrote for it, every file that the
stamp hashes still has that hash, and the earlier stages that it names are current in turn. Of the settings in
a stamp only the top, its parameters and the macros count, since the thread count and the paths of the kit
leave the logic as it is. A stage without a stamp, run by hand, counts if it is newer than the stage below.
"""
import argparse
import hashlib
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("results", help="the level's build folder")
parser.add_argument("--stages", nargs="+", required=True, help="stages, last first")
parser.add_argument("--words", nargs="*", default=[], help="settings that the Makefile gives now")
parser.add_argument("--parameters", nargs="*", default=[], help="parameters of the level's top")
parser.add_argument("--stage", default="", help="take this stage whether it is current or not")
arguments = parser.parse_args()

words = set(arguments.words)
parameters = {"=parameter=" + parameter for parameter in arguments.parameters}
digests = {}


def digest(path):
    if path not in digests:
        sha = hashlib.sha256()
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                sha.update(block)
        digests[path] = sha.hexdigest()
    return digests[path]


def named(words):
    return " ".join(sorted(word[len("=parameter="):] for word in words)) or "none"


def stale(stage, seen=()):
    """Why the stage is not current, or None."""
    stamp = os.path.join(arguments.results, stage + ".stamp")
    if not os.path.isfile(stamp):
        return f"{stage} has no stamp"
    lines = open(stamp).read().splitlines()
    settings = {line for line in lines if line.startswith(("=top=", "=parameter=", "=macro="))}
    built = {word for word in settings if word.startswith("=parameter=")}
    if stage == "synth" and built != parameters:
        return f"{stage} was built with parameters {named(built)}, the Makefile gives {named(parameters)}"
    others = sorted(settings - words)
    if others:
        return f"{stage} was built with {others[0][1:]}, which the Makefile no longer gives"
    for line in lines:
        if line.startswith("="):
            continue
        if line.startswith("missing "):
            return f"{stage} was stamped without {line[8:]}"
        recorded, _, path = line.partition("  ")
        if not os.path.isfile(path):
            return f"{path}, an input of {stage}, is gone"
        if digest(path) != recorded:
            return f"{path} changed after {stage} was built"
        # an earlier stage of the same level
        folder, name = os.path.split(path)
        earlier = os.path.splitext(name)[0]
        in_level = folder and os.path.isdir(folder) and os.path.samefile(folder, arguments.results)
        if in_level and earlier not in seen + (stage,) \
                and os.path.isfile(os.path.join(arguments.results, earlier + ".stamp")):
            reason = stale(earlier, seen + (stage,))
            if reason:
                return reason
    return None


def unstamped(index):
    """Why a stage without a stamp, run by hand, is not current: it has to be newer than the stage below."""
    netlist = os.path.join(arguments.results, arguments.stages[index] + ".v")
    for below in arguments.stages[index + 1:]:
        products = [os.path.join(arguments.results, below + suffix) for suffix in (".odb", ".v")]
        products = [path for path in products if os.path.isfile(path)]
        if not products:
            continue
        if os.path.getmtime(netlist) < max(os.path.getmtime(path) for path in products):
            return f"it has no stamp and is older than {below}"
        reason = stale(below)
        return reason and f"it has no stamp and lies on {below}, which is not current: {reason}"
    return "it has no stamp and no stage below it"


chosen = None
for index, stage in enumerate(arguments.stages):
    netlist = os.path.join(arguments.results, stage + ".v")
    if arguments.stage and stage != arguments.stage:
        continue
    if not os.path.isfile(netlist):
        print(f"  {netlist}: absent", file=sys.stderr)
        continue
    stamp = os.path.join(arguments.results, stage + ".stamp")
    if os.path.isfile(stamp):
        reason = stale(stage)
        if reason is None and os.path.getmtime(netlist) < os.path.getmtime(stamp):
            reason = f"{netlist} is older than its stamp"
    else:
        reason = unstamped(index)
        if reason is None:
            print(f"  {netlist}: has no stamp, taken as current since it is newer than the stage below",
                  file=sys.stderr)
    if reason and not arguments.stage:
        print(f"  {netlist}: not current, {reason}", file=sys.stderr)
        continue
    if reason:
        print(f"  {netlist}: taken as asked, although not current: {reason}", file=sys.stderr)
    chosen = netlist
    break

if chosen is None:
    stages = [arguments.stage] if arguments.stage else arguments.stages
    if not any(os.path.isfile(os.path.join(arguments.results, stage + ".v")) for stage in stages):
        print(f"  no netlist of the level exists yet in {arguments.results}", file=sys.stderr)
    else:
        print(f"  no netlist in {arguments.results} is current; rebuild the level", file=sys.stderr)
    sys.exit(1)
print(chosen)
