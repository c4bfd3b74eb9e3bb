"""H3 hash matrices of the three sketch rows."""

import random

KEY_BITS = 32
HASH_BITS = 11
ROWS = 3
SEED = 20261222


def rank(vectors):
    basis = []
    for vector in vectors:
        for pivot in basis:
            vector = min(vector, vector ^ pivot)
        if vector:
            basis.append(vector)
    return len(basis)


def make_matrices(seed=SEED):
    generator = random.Random(seed)
    matrices = []
    for row in range(ROWS):
        while True:
            masks = [generator.getrandbits(KEY_BITS) for bit in range(HASH_BITS)]
            if rank(masks) == HASH_BITS:
                break
        matrices.append(masks)
    return matrices


MATRICES = make_matrices()


def h3(row, key):
    value = 0
    for bit, mask in enumerate(MATRICES[row]):
        value |= (bin(key & mask).count("1") & 1) << bit
    return value


def split(value):
    return value & 7, (value >> 3) & 63, (value >> 9) & 3


if __name__ == "__main__":
    for row, masks in enumerate(MATRICES):
        for bit, mask in enumerate(masks):
            print(f"row {row} bit {bit:2d} mask 32'h{mask:08x}")
