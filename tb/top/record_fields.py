#!/usr/bin/env python3
"""Record fields of the expected blocks"""

import argparse
import os
import sys

STATUS_NAMES = ["tracked", "round trip", "eigenvalue", "outside", "left patch", "singular", "timed out", "free"]


class RecordError(Exception):
    pass


def read_blocks(path):
    """Return the blocks of one expect file as (frame, flags, records)."""
    if not os.path.exists(path):
        raise RecordError(f"{path} missing")
    with open(path) as handle:
        tokens = [int(word, 16) for word in handle.read().split()]

    # gather the embedded lines of each frame, and whether a reset or clock stop cut it
    frames, lines, current, in_line, embedded = [], [], None, False, False
    for token in tokens:
        if token == 0x1000:
            lines = []
            frames.append(lines)
        elif token == 0x5000:
            if in_line and embedded:
                lines.append(current)
            lines.append(None)
            in_line = False
        elif token in (0x2000, 0x2001):
            in_line, embedded, current = True, token == 0x2001, []
        elif token == 0x3000:
            if in_line and embedded:
                lines.append(current)
            in_line = False
        elif token == 0x4000:
            in_line = False
        elif in_line and token < 0x1000:
            current.append(token)
        elif token >= 0x1000:
            raise RecordError(f"{path}: unknown token {token:x}")

    blocks = []
    for lines in frames:
        cut = None in lines
        lines = [line for line in lines if line is not None]
        if not lines or cut and len(lines[0]) < 6:
            continue
        header = lines[0]
        if len(header) < 6 or header[0] != 0xA5C:
            raise RecordError(f"{path}: block header {header[:6]} without the sync word")
        words = [word for line in lines[1:] for word in line]
        count = min(header[4], len(words) // 8) if cut else header[4]
        if len(words) < 8 * count:
            raise RecordError(f"{path}: block of frame {header[2]} has {len(words)} record words for {count} records")
        records = []
        for k in range(count):
            value = 0
            for n in range(8):
                value |= words[8 * k + n] << (12 * n)
            records.append(value)
        blocks.append((header[2], header[3], records))
    return blocks


def fields(record):
    return {
        "slot": record & 0x1FF,
        "status": (record >> 9) & 7,
        "count": (record >> 75) & 0xF,
        "code": (record >> 79) & 0xFFFF,
        "top": (record >> 95) & 1,
    }


def check_format(camera, blocks):
    """Rules of the record format that hold in every case."""
    errors = []
    for frame, _, records in blocks:
        for record in records:
            f = fields(record)
            where = f"camera {camera} block {frame} slot {f['slot']}"
            exponent, mantissa = f["code"] >> 11, f["code"] & 0x7FF
            if f["top"]:
                errors.append(f"{where}: bit 95 set")
            if f["status"] >= 6 and (f["count"] or f["code"]):
                errors.append(f"{where}: status {f['status']} with count {f['count']} code {f['code']:04x}")
            if exponent > 29 or (exponent and not mantissa >> 10):
                errors.append(f"{where}: code {f['code']:04x} is not a normalized residual code")
            if f["count"] > 8 or (f["count"] == 0 and f["code"]):
                errors.append(f"{where}: code {f['code']:04x} with iteration count {f['count']}")
    return errors


def summary(camera, blocks):
    for frame, flags, records in blocks:
        if not records:
            print(f"record_fields: camera {camera} block {frame}: flags {flags:x}, no records")
            continue
        parts = []
        for status in range(8):
            chosen = [fields(r) for r in records if (r >> 9) & 7 == status]
            if not chosen:
                continue
            carried = [f for f in chosen if f["count"]]
            text = f"{len(chosen)} {STATUS_NAMES[status]}"
            if carried:
                exponents = [f["code"] >> 11 for f in carried]
                counts = [f["count"] for f in carried]
                text += (f" ({len(carried)} with fields, count {min(counts)}-{max(counts)},"
                         f" exponent {min(exponents)}-{max(exponents)})")
            parts.append(text)
        print(f"record_fields: camera {camera} block {frame}: " + ", ".join(parts))


def matching(blocks, block):
    chosen = [b for b in blocks if block == "*" or b[0] == int(block)]
    if not chosen:
        raise RecordError(f"no block of frame {block}")
    return [fields(r) for b in chosen for r in b[2]]


def check_requirements(path, cameras):
    """Each line of the case's records.txt names records that the scenario must produce."""
    errors = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            where = f"{os.path.basename(path)}:{number}"
            try:
                kind, camera, block = words[0], "AB".index(words[1]), words[2]
                records = matching(cameras[camera], block)
                if kind in ("status", "carry", "bare") and len(words) == 5:
                    status, minimum = int(words[3]), int(words[4])
                    wanted = {"status": lambda f: True, "carry": lambda f: f["count"] != 0,
                              "bare": lambda f: f["count"] == 0 and f["code"] == 0}[kind]
                    found = [f for f in records if f["status"] == status and wanted(f)]
                    text = {"status": "", "carry": "with fields ", "bare": "with zero fields "}[kind]
                    result = f"{len(found)} records of status {status} {text}(at least {minimum})"
                    ok = len(found) >= minimum
                elif kind == "zero" and len(words) == 3:
                    found = [f for f in records if f["count"] or f["code"]]
                    result = f"{len(records)} records, {len(found)} with fields (none allowed)"
                    ok = records and not found
                elif kind == "exponent" and len(words) == 4:
                    top = max([f["code"] >> 11 for f in records if f["count"]], default=-1)
                    result = f"highest exponent {top} (at least {words[3]})"
                    ok = top >= int(words[3])
                else:
                    raise RecordError("unknown requirement")
            except (ValueError, IndexError, RecordError) as error:
                errors.append(f"{where}: '{line.strip()}': {error}")
                continue
            print(f"record_fields: {'met' if ok else 'MISSED'} {where} {line.strip()}: {result}")
            if not ok:
                errors.append(f"{where}: {line.strip()}: {result}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vectors", help="vector folder with expect0.txt and expect1.txt")
    parser.add_argument("--require", help="records.txt of the case")
    args = parser.parse_args()
    try:
        cameras = [read_blocks(os.path.join(args.vectors, f"expect{c}.txt")) for c in (0, 1)]
        errors = []
        for camera in (0, 1):
            summary("AB"[camera], cameras[camera])
            errors += check_format("AB"[camera], cameras[camera])
        if args.require:
            errors += check_requirements(args.require, cameras)
    except RecordError as error:
        errors = [str(error)]
    for error in errors:
        print(f"record_fields: FAIL {error}")
    if errors:
        sys.exit(1)
    print("record_fields: PASS")


if __name__ == "__main__":
    main()
