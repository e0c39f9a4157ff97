#!/usr/bin/env python3
import argparse
import re
import sys


def cell_blocks(text):
    """Yields the start and end of every CELL block of the delay file."""
    for match in re.finditer(r"\(CELL\b", text):
        depth = 0
        for index in range(match.start(), len(text)):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    yield match.start(), index + 1
                    break
        else:
            sys.exit(f"FAIL {match.start()}: CELL block not closed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drop", action="append", required=True, help="a cell type whose blocks are left out")
    parser.add_argument("input")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = open(arguments.input).read()
    kept = []
    position = 0
    dropped = 0
    for start, end in cell_blocks(text):
        block = text[start:end]
        kind = re.search(r'\(CELLTYPE\s+"([^"]*)"\)', block)
        if kind and kind.group(1) in arguments.drop:
            kept.append(text[position:start].rstrip(" \n"))
            dropped += 1
        else:
            kept.append(text[position:end])
        position = end
    kept.append(text[position:])
    if dropped == 0:
        sys.exit(f"FAIL {arguments.input} has no cell of type {' '.join(arguments.drop)}")
    open(arguments.output, "w").write("".join(kept))
    print(f"{dropped} cells of type {' '.join(arguments.drop)} left out of {arguments.output}")


if __name__ == "__main__":
    main()
