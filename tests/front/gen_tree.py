#!/usr/bin/env python3
"""Write a sealed tree and its key and root as hex files for the load-path smoke tests"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import its_model  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--base", type=lambda text: int(text, 0), default=0x12_3456_0000)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    key_words = [generator.getrandbits(32) for _ in range(8)]
    key = its_model.key_bytes_from_words(key_words)
    root = [generator.getrandbits(56) for _ in range(8)]
    print(f"build a tree of depth {arguments.depth} at {arguments.base:#x}")
    images = its_model.build_tree(key, arguments.base, arguments.depth, root, arguments.seed)

    # node n of the region lies at base + 64 n, beat b at line 4n + b
    node_total = sum(8 ** level for level in range(1, arguments.depth + 1))
    lines = [None] * (4 * node_total)
    for (level, index), image in images.items():
        number = (its_model.node_address(arguments.base, level, index) - arguments.base) // 64
        for beat in range(4):
            value = int.from_bytes(image[16 * beat:16 * beat + 16], "little")
            lines[4 * number + beat] = f"{value:032x}"
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "tree.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # key words, root words, base and depth, one 64-bit value a line
    root_value = sum(counter << (56 * j) for j, counter in enumerate(root))
    setup = list(key_words)
    setup += [(root_value >> (32 * word)) & 0xFFFF_FFFF for word in range(14)]
    setup += [arguments.base, arguments.depth]
    with open(os.path.join(arguments.out, "setup.hex"), "w") as handle:
        handle.write("\n".join(f"{value:016x}" for value in setup) + "\n")
    print(f"wrote {node_total} nodes to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
