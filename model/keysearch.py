# ============================================================================
# keysearch.py : keys with chosen hash fields, by GF(2) algebra
# ============================================================================

from model.nene_model import HASH_MASK, KEY_MASK, KEY_BITS, seed_addend, hash_fields


# The hash is linear over GF(2) in the seeded sum x = key + addend, so every
# key with given hash bits is x - addend for an x on one affine subspace.
# Solving for x is exact and much faster than drawing random keys.

def field_constraints(partition=None, lane=None, bucket0=None, bucket1=None):
    """Return {hash bit: value} for the chosen fields."""
    constraints = {}
    fields = [(partition, 0, 4), (lane, 4, 2), (bucket0, 6, 8), (bucket1, 14, 8)]
    for value, lsb, width in fields:
        if value is None:
            continue
        for offset in range(width):
            constraints[lsb + offset] = (value >> offset) & 1
    return constraints


def solve(constraints):
    """Return (particular solution, null-space basis) of the mask equations."""
    rows = []
    for bit_index, value in constraints.items():
        rows.append([HASH_MASK[bit_index], value])

    pivots = []
    rank = 0
    for column in reversed(range(KEY_BITS)):
        selected = None
        for row_index in range(rank, len(rows)):
            if (rows[row_index][0] >> column) & 1:
                selected = row_index
                break
        if selected is None:
            continue
        rows[rank], rows[selected] = rows[selected], rows[rank]
        for row_index in range(len(rows)):
            if row_index != rank and (rows[row_index][0] >> column) & 1:
                rows[row_index][0] ^= rows[rank][0]
                rows[row_index][1] ^= rows[rank][1]
        pivots.append(column)
        rank += 1

    # An all-zero row with a one on the right means no solution
    for mask, value in rows[rank:]:
        if mask == 0 and value:
            raise ValueError("hash constraints have no solution")

    particular = 0
    for row_index, column in enumerate(pivots):
        if rows[row_index][1]:
            particular |= 1 << column

    basis = []
    for free in range(KEY_BITS):
        if free in pivots:
            continue
        vector = 1 << free
        for row_index, column in enumerate(pivots):
            if (rows[row_index][0] >> free) & 1:
                vector |= 1 << column
        basis.append(vector)
    return particular, basis


def random_key(rng, seed, partition=None, lane=None, bucket0=None, bucket1=None):
    """Draw a uniformly random key whose hash has the chosen fields.

    `lane` is the hash lane field. Fields 0 to 2 name the same lane with
    three or four lanes, while field 3 is folded with three lanes.
    """
    particular, basis = solve(field_constraints(partition, lane, bucket0, bucket1))
    mixed = particular
    for vector in basis:
        if rng.getrandbits(1):
            mixed ^= vector
    key = (mixed - seed_addend(seed)) & KEY_MASK
    check = hash_fields(key, seed)
    wanted = (partition, lane, bucket0, bucket1)
    for got, want in zip(check, wanted):
        if want is not None and got != want:
            raise AssertionError("key search returned a key with the wrong hash")
    return key


def distinct_random_keys(rng, seed, count, exclude=(), **fields):
    keys = []
    seen = set(exclude)
    while len(keys) < count:
        key = random_key(rng, seed, **fields)
        if key not in seen:
            seen.add(key)
            keys.append(key)
    return keys
