#!/usr/bin/env python3
"""Reference model of the integrity-tree scrubber's trees and tags"""

import argparse
import hashlib
import random
import sys

NODE_BYTES = 64
COUNTER_BYTES = 7
COUNTER_MASK = (1 << 56) - 1
TAG_BYTES = 8
KEY_BYTES = 32
MESSAGE_BYTES = KEY_BYTES + 8 + COUNTER_BYTES + 56
RATE_BYTES = 136
RATE_LANES = RATE_BYTES // 8
LANE_MASK = (1 << 64) - 1

PASS = "PASS"
FAIL = "FAIL"
STALE = "STALE"


# Trees

def node_address(base, level, index):
    if not 1 <= level <= 7:
        raise ValueError(f"level {level} out of range 1..7")
    if not 0 <= index < 8 ** level:
        raise ValueError(f"index {index} out of range for level {level}")
    return base + NODE_BYTES * ((8 ** level - 8) // 7 + index)


def pack_counters(counters):
    if len(counters) != 8:
        raise ValueError("a node holds exactly 8 counters")
    data = bytearray()
    for counter in counters:
        if not 0 <= counter <= COUNTER_MASK:
            raise ValueError(f"counter {counter:#x} is wider than 56 bits")
        data += counter.to_bytes(COUNTER_BYTES, "little")
    return bytes(data)


def unpack_counters(image):
    return [int.from_bytes(image[7 * j:7 * j + 7], "little") for j in range(8)]


def node_image(counters, tag):
    if len(tag) != TAG_BYTES:
        raise ValueError("a tag is 8 bytes")
    return pack_counters(counters) + bytes(tag)


def key_bytes_from_words(words):
    if len(words) != 8:
        raise ValueError("the key is 8 words of 32 bits")
    return b"".join(word.to_bytes(4, "little") for word in words)


def tag_message(key, address, parent_counter, body):
    if len(key) != KEY_BYTES:
        raise ValueError("the key is 32 bytes")
    if len(body) < 56:
        raise ValueError("the tag covers node bytes 0..55")
    message = (bytes(key)
               + (address & LANE_MASK).to_bytes(8, "little")
               + (parent_counter & COUNTER_MASK).to_bytes(COUNTER_BYTES, "little")
               + bytes(body[:56]))
    assert len(message) == MESSAGE_BYTES
    return message


def compute_tag(key, address, parent_counter, body):
    message = tag_message(key, address, parent_counter, body)
    return hashlib.sha3_256(message).digest()[:TAG_BYTES]


def seal_node(key, address, parent_counter, counters):
    body = pack_counters(counters)
    return node_image(counters, compute_tag(key, address, parent_counter, body))


def build_tree(key, base, depth, root_counters, seed):
    """Return {(level, index): image} for every node of a region."""
    if not 1 <= depth <= 7:
        raise ValueError(f"depth {depth} out of range 1..7")
    generator = random.Random(seed)
    images = {}
    parents = {(0, 0): list(root_counters)}
    for level in range(1, depth + 1):
        children = {}
        for index in range(8 ** level):
            parent_counters = parents[(level - 1, index >> 3)]
            parent_counter = parent_counters[index & 7]
            counters = [generator.getrandbits(56) for _ in range(8)]
            address = node_address(base, level, index)
            images[(level, index)] = seal_node(key, address, parent_counter, counters)
            children[(level, index)] = counters
        parents = children
    return images


def parent_counter_of(images, root_counters, level, index):
    if level == 1:
        return root_counters[index]
    return unpack_counters(images[(level - 1, index >> 3)])[index & 7]


def expected_verdict(key, address, parent_counter, image, suspect):
    tag = compute_tag(key, address, parent_counter, image)
    if tag == bytes(image[56:64]):
        return PASS
    return STALE if suspect else FAIL


# Keccak-f[1600]

def _round_constants():
    constants = []
    state = 1
    for _ in range(24):
        constant = 0
        for j in range(7):
            if state & 1:
                constant |= 1 << ((1 << j) - 1)
            state = ((state << 1) ^ (0x171 if state & 0x80 else 0)) & 0xFF
        constants.append(constant)
    return constants


def _rotation_offsets():
    offsets = [0] * 25
    x, y = 1, 0
    for t in range(24):
        offsets[x + 5 * y] = ((t + 1) * (t + 2) // 2) % 64
        x, y = y, (2 * x + 3 * y) % 5
    return offsets


ROUND_CONSTANTS = _round_constants()
ROTATION_OFFSETS = _rotation_offsets()


def _rotate(value, amount):
    amount %= 64
    if amount == 0:
        return value
    return ((value << amount) | (value >> (64 - amount))) & LANE_MASK


def keccak_round(lanes, round_index):
    """One round on 25 lanes, lane index x + 5y."""
    columns = [lanes[x] ^ lanes[x + 5] ^ lanes[x + 10] ^ lanes[x + 15] ^ lanes[x + 20]
               for x in range(5)]
    theta = [columns[(x - 1) % 5] ^ _rotate(columns[(x + 1) % 5], 1) for x in range(5)]
    mixed = [lanes[i] ^ theta[i % 5] for i in range(25)]

    permuted = [0] * 25
    for x in range(5):
        for y in range(5):
            permuted[y + 5 * ((2 * x + 3 * y) % 5)] = _rotate(mixed[x + 5 * y],
                                                              ROTATION_OFFSETS[x + 5 * y])

    result = [0] * 25
    for y in range(5):
        for x in range(5):
            result[x + 5 * y] = (permuted[x + 5 * y]
                                 ^ (~permuted[(x + 1) % 5 + 5 * y] & LANE_MASK
                                    & permuted[(x + 2) % 5 + 5 * y]))

    result[0] ^= ROUND_CONSTANTS[round_index]
    return result


def keccak_f1600(lanes):
    if len(lanes) != 25:
        raise ValueError("the state is 25 lanes")
    state = list(lanes)
    for round_index in range(24):
        state = keccak_round(state, round_index)
    return state


def block_lanes(message):
    """Return the 17 rate lanes of the one padded SHA3-256 block of a message."""
    if len(message) != MESSAGE_BYTES:
        raise ValueError(f"the message is {MESSAGE_BYTES} bytes")
    block = bytearray(RATE_BYTES)
    block[:MESSAGE_BYTES] = message
    block[MESSAGE_BYTES] ^= 0x06
    block[RATE_BYTES - 1] ^= 0x80
    return [int.from_bytes(block[8 * i:8 * i + 8], "little") for i in range(RATE_LANES)]


def permuted_state(message):
    return keccak_f1600(block_lanes(message) + [0] * (25 - RATE_LANES))


def own_sha3_256_short(message):
    """SHA3-256 of a 103-byte message through the own permutation."""
    state = permuted_state(message)
    return b"".join(lane.to_bytes(8, "little") for lane in state[:4])


def tag_from_state(state):
    return state[0].to_bytes(8, "little")


# Self-test

def self_test(cases=64, seed=1):
    generator = random.Random(seed)
    failures = 0

    # check the permutation against the library digest
    messages = [bytes(MESSAGE_BYTES), bytes([0xFF]) * MESSAGE_BYTES]
    messages += [generator.randbytes(MESSAGE_BYTES) for _ in range(cases)]
    for number, message in enumerate(messages):
        expected = hashlib.sha3_256(message).digest()
        got = own_sha3_256_short(message)
        if got != expected:
            failures += 1
            print(f"FAIL digest {number}: own {got.hex()} library {expected.hex()}")
    print(f"checked the permutation on {len(messages)} messages")

    # check the known digest of the empty message, whose block differs
    empty = bytearray(RATE_BYTES)
    empty[0] ^= 0x06
    empty[RATE_BYTES - 1] ^= 0x80
    lanes = [int.from_bytes(empty[8 * i:8 * i + 8], "little") for i in range(RATE_LANES)]
    state = keccak_f1600(lanes + [0] * 8)
    digest = b"".join(lane.to_bytes(8, "little") for lane in state[:4])
    if digest != hashlib.sha3_256(b"").digest():
        failures += 1
        print(f"FAIL empty message digest {digest.hex()}")

    # check addresses
    if node_address(0x1000, 1, 0) != 0x1000 or node_address(0x1000, 2, 0) != 0x1000 + 64 * 8:
        failures += 1
        print("FAIL node address of the first nodes")
    if node_address(0, 3, 5) != 64 * (72 + 5):
        failures += 1
        print("FAIL node address of level 3")

    # check a small tree and the verdicts
    key = generator.randbytes(KEY_BYTES)
    root = [generator.getrandbits(56) for _ in range(8)]
    images = build_tree(key, 0x40_0000_0000 - 0x10_0000, 2, root, seed)
    if len(images) != 8 + 64:
        failures += 1
        print(f"FAIL tree of depth 2 has {len(images)} nodes")
    for (level, index), image in images.items():
        address = node_address(0x40_0000_0000 - 0x10_0000, level, index)
        parent = parent_counter_of(images, root, level, index)
        if expected_verdict(key, address, parent, image, False) != PASS:
            failures += 1
            print(f"FAIL node ({level}, {index}) does not pass")
        stale_parent = (parent + 1) & COUNTER_MASK
        if expected_verdict(key, address, stale_parent, image, False) != FAIL:
            failures += 1
            print(f"FAIL node ({level}, {index}) passes with a wrong parent counter")
        if expected_verdict(key, address, stale_parent, image, True) != STALE:
            failures += 1
            print(f"FAIL node ({level}, {index}) is not stale when suspect")
    print(f"checked a tree of {len(images)} nodes")

    # check the lane layout against the message bytes
    message = tag_message(key, 0x0123_4567_89AB_CDC0, 0x00AA_BBCC_DDEE_FF11,
                          images[(1, 3)])
    lanes = block_lanes(message)
    if lanes[16] != 1 << 63 or (lanes[12] >> 56) != 0x06 or any(lanes[13:16]):
        failures += 1
        print("FAIL padding lanes")
    if lanes[4] != 0x0123_4567_89AB_CDC0 or (lanes[5] & COUNTER_MASK) != 0x00AA_BBCC_DDEE_FF11:
        failures += 1
        print("FAIL address or parent counter lane")

    if failures:
        print(f"self-test FAILED: {failures} checks")
        return 1
    print("self-test passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scrubber reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
