# ============================================================================
# cases.py  Case descriptions for the test case generator
# ============================================================================

# Targets are (gate, bin, amplitude, kept). The generator refuses to write a
# case whose model outcome differs from the kept column, or in which a bin
# without a target is kept. Borderline amplitudes sit one step from the
# threshold, and the model prints their margins.

CASES = {
    "detect_basic": {
        "gates": range(12),
        "scale": 0x0200,
        "floor": 0x028000,
        "targets": [
            # partition 0, training reaches across bin 127
            (0, 64, 8000, False),
            (0, 127, 20000, False),
            (4, 0, 6000, True),
            (4, 1, 3000, False),
            (4, 64, 6000, True),
            (4, 126, 1954, True),
            (8, 12, 3012, False),
            (8, 66, 2681, True),
            (8, 127, 0xFFFF, True),

            # partition 1, borderline on both sides
            (5, 20, 2063, True),
            (5, 40, 1931, False),
            (5, 100, 2064, True),
            (5, 110, 2051, False),
            (9, 2, 0xFFFF, True),
            (9, 50, 2145, True),
            (9, 125, 2052, True),

            # partition 2, guard cells and training around bin 0
            (2, 0, 10000, False),
            (6, 1, 3000, True),
            (6, 2, 3000, False),
            (6, 126, 3000, False),
            (6, 127, 3000, True),
            (10, 64, 2081, True),

            # partition 3, ties on training and floor, and a cluster
            (3, 64, 30000, False),
            (7, 44, 2106, False),
            (11, 30, 1972, False),
            (11, 60, 5000, True),
            (11, 61, 5000, True),
            (11, 62, 5000, True),
            (11, 79, 1901, False),
        ],
    },
}


# ============================================================================
# Threshold edges
# ============================================================================

# Edges are (gate, bin, kept). The model sets each edge bin's sum to its
# threshold when kept is False and one above it when kept is True, so any
# error in a sum, a training sum or the compare flips a decision. Round 0
# only trains. In rounds 1 to 4 each partition keeps 32 bins of one parity
# class, so no kept bin has a kept neighbour one address bit away, and over
# the four rounds every bin is kept once in every partition. Every window
# then fills the pool exactly. In round 5 partition 0 keeps all 128 bins and
# the others keep none.

def _parity(b):
    return bin(b).count("1") % 2


def _threshold_edge():
    even = [b for b in range(128) if _parity(b) == 0]
    odd = [b for b in range(128) if _parity(b) == 1]
    kept_sets = [even[0::2], even[1::2], odd[0::2], odd[1::2]]
    targets = []
    edges = []

    for p in range(4):
        for b in range(p, 64, 3):
            targets.append((p, b, 2500, False))

    for r in range(1, 5):
        for p in range(4):
            gate = 4 * r + p
            kept = kept_sets[(r - 1 + p) % 4]
            other = odd if _parity(kept[0]) == 0 else even
            edges += [(gate, b, True) for b in kept]
            edges += [(gate, b, False) for b in other[(r + p) % 4::4]]

    edges += [(20, b, True) for b in range(128)]
    for p in range(1, 4):
        edges += [(20 + p, b, False) for b in range(p, 128, 4)]

    return {
        "gates": range(24),
        "scale": 0x0160,
        "floor": 0x030000,
        "targets": targets,
        "edges": edges,
    }


CASES["threshold_edge"] = _threshold_edge()
