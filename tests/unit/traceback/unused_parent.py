#!/usr/bin/env python3
"""Copy a traceback vector file with the parent of slot 0 set to an unused code in every word."""

import argparse


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("list_size", type=int)
    args = parser.parse_args()
    size = args.list_size
    width = (size - 1).bit_length()
    if size >= 1 << width:
        parser.error(f"LIST_SIZE {size} has no unused path code")
    parent_lsb = 4 * size
    field = ((1 << width) - 1) << parent_lsb

    changed = 0
    with open(args.source) as source, open(args.copy, "w") as copy:
        words_left = 0
        expect_line = False
        for line in source:
            values = line.split()
            if expect_line:
                expect_line = False
            elif words_left > 0:
                word = int(values[0], 16)
                line = f"{(word & ~field) | (size << parent_lsb):x}\n"
                changed += 1
                words_left -= 1
                expect_line = words_left == 0
            else:
                words_left = int(values[1], 16)
                expect_line = words_left == 0
            copy.write(line)
    if changed == 0:
        raise SystemExit("no traceback word changed")
    print(f"{args.copy}: parent of slot 0 set to {size} in {changed} words")


if __name__ == "__main__":
    main()
