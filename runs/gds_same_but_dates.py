"""Compares two GDSII streams record by record, with the date fields of the
library and structure headers (BGNLIB, BGNSTR) left out, since the writer puts
the time of writing there. Prints the first difference and exits 1, or prints
how many records and date fields it read and exits 0.
Usage: python3 runs/gds_same_but_dates.py A.gds B.gds
"""
import sys

DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def records(path):
    with open(path, "rb") as stream:
        while True:
            head = stream.read(4)
            if not head:
                return
            if len(head) < 4:
                raise ValueError(f"{path}: truncated record header")
            length = int.from_bytes(head[:2], "big")
            if length < 4:
                raise ValueError(f"{path}: record of length {length}")
            body = stream.read(length - 4)
            if len(body) < length - 4:
                raise ValueError(f"{path}: truncated record")
            yield int.from_bytes(head[2:], "big"), body


def main(first, second):
    count = dates = 0
    pairs = zip(records(first), records(second))
    for count, ((kind_a, body_a), (kind_b, body_b)) in enumerate(pairs, 1):
        if kind_a != kind_b:
            print(f"record {count}: kind {kind_a:#06x} against {kind_b:#06x}")
            return 1
        if kind_a in DATED:
            dates += 1
            continue
        if body_a != body_b:
            print(f"record {count}: kind {kind_a:#06x} differs")
            return 1
    rest_a = sum(1 for _ in records(first)) - count
    rest_b = sum(1 for _ in records(second)) - count
    if rest_a or rest_b:
        print(f"record counts differ after {count} records")
        return 1
    print(f"same: {count} records, {dates} dated headers left out")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
