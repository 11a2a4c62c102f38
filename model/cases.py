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
