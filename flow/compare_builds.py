#!/usr/bin/env python3
"""Two complete builds of one commit, compared stage by stage (results by checksum, logs by line)."""
import argparse
import hashlib
import pathlib
import re
import sys

STAGES = ["synth", "floorplan", "scan", "pdn", "gplace", "spares", "stitch", "place", "cts", "groute",
          "route", "eco", "eco_size", "eco_fix", "final", "a1/synth", "a1/final"]
RESULTS = (".odb", ".v", ".def", ".gds", ".spef", ".segs")
# lines whose figures are run times, dates, memory or process figures
VOLATILE = re.compile(
    r"elapsed|runtime|run time|cpu time|cpu:|wall|peak memory|memory usage|\bmem(ory)?\b.*[kmg]b|"
    r"time spent|routing time|\b\d+(\.\d+)? min\b|logfile hash|date|\b\d{1,2}:\d{2}:\d{2}\b|seconds|\bsec\b|thread|pid",
    re.IGNORECASE)


def digest(path):
    """Checksum of a result, with the write date of SPEF and GDS files left out."""
    sha = hashlib.sha256()
    if path.suffix == ".spef":
        with open(path, "rb") as handle:
            for line in handle:
                if not line.startswith(b"*DATE"):
                    sha.update(line)
    elif path.suffix == ".gds":
        data = bytearray(path.read_bytes())
        offset = 0
        while offset + 4 <= len(data):
            length = int.from_bytes(data[offset:offset + 2], "big")
            if length < 4:
                raise ValueError(f"{path}: bad record at byte {offset}")
            # BGNLIB and BGNSTR hold the dates of last change and access
            if data[offset + 2] in (0x01, 0x05):
                data[offset + 4:offset + length] = bytes(length - 4)
            offset += length
        sha.update(data)
    else:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    return sha.hexdigest()


def log_lines(path, root):
    lines = []
    for line in path.read_text(errors="replace").splitlines():
        line = line.replace(str(root), "build")
        line = re.sub(r"/\S*?/(flow|rtl|constraints|scripts|eco|build)/", r"\1/", line)
        if VOLATILE.search(line):
            continue
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", type=pathlib.Path)
    parser.add_argument("second", type=pathlib.Path)
    args = parser.parse_args()
    for root in (args.first, args.second):
        if not root.is_dir():
            print(f"FAIL: no build folder {root}")
            return 1

    parted = None
    missing = 0
    print(f"{'stage':10} {'results':>8} {'same':>5} {'logs':>5} {'same':>5}  first difference")
    for stage in STAGES:
        first, second = args.first / stage, args.second / stage
        if not first.is_dir() or not second.is_dir():
            print(f"{stage:10} missing in {'the first' if not first.is_dir() else 'the second'} build")
            missing += 1
            continue
        names = sorted(p.name for p in first.iterdir() if p.is_file())
        other = sorted(p.name for p in second.iterdir() if p.is_file())
        note = ""
        if set(names) != set(other):
            note = f"files differ: {sorted(set(names) ^ set(other))}"
        results = [n for n in names if n.endswith(RESULTS) and n in other]
        same_results = 0
        for name in results:
            if digest(first / name) == digest(second / name):
                same_results += 1
            elif not note:
                note = f"{name} checksum differs"
        logs = [n for n in names if n.endswith((".log", ".txt", ".rpt")) and n in other]
        same_logs = 0
        for name in logs:
            a = log_lines(first / name, args.first)
            b = log_lines(second / name, args.second)
            if a == b:
                same_logs += 1
                continue
            for index, (x, y) in enumerate(zip(a, b)):
                if x != y:
                    break
            else:
                index = min(len(a), len(b))
            if "line" not in note:
                left = a[index] if index < len(a) else "(end)"
                right = b[index] if index < len(b) else "(end)"
                note += f"{'; ' if note else ''}{name} line {index + 1}: {left[:90]!r} / {right[:90]!r}"
        print(f"{stage:10} {len(results):8d} {same_results:5d} {len(logs):5d} {same_logs:5d}  {note}")
        if note and parted is None:
            parted = stage

    if missing:
        print(f"FAIL: {missing} stages missing")
        return 1
    if parted:
        print(f"FAIL: the builds part at stage {parted}")
        return 1
    print("builds identical at every stage")
    return 0


if __name__ == "__main__":
    sys.exit(main())
