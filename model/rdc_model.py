#!/usr/bin/env python3
# ============================================================================
# rdc_model.py  Bit-exact reference model of Njombe-RDC
# ============================================================================

import bisect
import functools
import itertools
import os
import sys

# ============================================================================
# Constants
# ============================================================================

BINS               = 128
CHANNELS           = 64
BEATS_PER_BIN      = 16
BEATS_PER_GATE     = BINS * BEATS_PER_BIN
PARTITIONS         = 4
BITMAP_GATES       = 8
WINDOW_GATES       = BITMAP_GATES // 2

SUM_BITS           = 22
TRAIN_BITS         = 27
SCALE_BITS         = 16
SCALE_FRACTION     = 12
FLOOR_BITS         = 22
GUARD              = 1
TRAIN_REACH        = 13
SCALE_RESET        = 0x02AB
FLOOR_RESET        = 4096

SLOTS              = 128
WORDS_PER_CELL     = 16
BANKS_PER_SET      = 8
BANK_ROWS          = 256
LANES              = 4

# Timing in ns, gather latencies in output cycles
BEAT_NS            = 2
GATE_BEATS         = 1 + BEATS_PER_GATE
REQUEST_NS         = 2
FULL_READ_REQUESTS = SLOTS * 2 * LANES
GATHER_LATENCY     = 5
GATHER_BUDGET      = 6

# Allowance from the last beat of a window at the pins until its records
# have been sent, with the last cells of all four partitions arriving together
DELIVERY_NS        = 100
SPREAD_MAX_NS      = 1900

MASK32             = 0xFFFFFFFF
MASK128            = (1 << 128) - 1

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# ============================================================================
# Stimulus
# ============================================================================

def sat16(value):
    return max(-32768, min(32767, value))


@functools.lru_cache(maxsize=1 << 16)
def noise(gate, bin_, channel):
    h0 = (gate * 2654435761 + bin_ * 40503 + channel * 97 + 12345) & MASK32
    h1 = h0 ^ (h0 >> 15)
    h2 = (h1 * 2246822519) & MASK32
    h = h2 ^ (h2 >> 13)
    return (h & 0x7FF) - 1024, ((h >> 11) & 0x7FF) - 1024


def sample(gate, bin_, channel, targets):
    """A target is (amplitude, fine): fine spreads that many units over I."""
    i, q = noise(gate, bin_, channel)
    target = targets.get((gate, bin_))
    if target is not None:
        amplitude, fine = target
        i = sat16(i + amplitude + (fine + channel) // CHANNELS)
        q = sat16(q - (amplitude >> 1))
    return i, q


def beat_word(gate, bin_, beat, targets):
    word = 0
    for lane in range(4):
        i, q = sample(gate, bin_, 4 * beat + lane, targets)
        word |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * lane)
    return word


def bin_samples(gate, bin_, targets):
    return [sample(gate, bin_, c, targets) for c in range(CHANNELS)]


# ============================================================================
# Detection
# ============================================================================

def magnitude(i, q):
    a = min(abs(i), 32767)
    b = min(abs(q), 32767)
    return max(a, b) + (min(a, b) >> 1)


def bin_sum(samples):
    total = sum(magnitude(i, q) for i, q in samples)
    assert total < (1 << SUM_BITS)
    return total


def gate_sums(gate, targets):
    return [bin_sum(bin_samples(gate, b, targets)) for b in range(BINS)]


def training_bins(bin_):
    near = range(GUARD + 1, TRAIN_REACH + 1)
    return sorted({(bin_ - d) % BINS for d in near} | {(bin_ + d) % BINS for d in near})


def training_sum(previous, bin_):
    total = sum(previous[b] for b in training_bins(bin_))
    assert total < (1 << TRAIN_BITS)
    return total


def threshold(previous, bin_, scale, floor):
    return max(floor, (scale * training_sum(previous, bin_)) >> SCALE_FRACTION)


def keep_bitmap(sums, previous, scale, floor):
    if previous is None:
        return 0
    bitmap = 0
    for b in range(BINS):
        if sums[b] > threshold(previous, b, scale, floor):
            bitmap |= 1 << b
    return bitmap


# ============================================================================
# Threshold edges
# ============================================================================

EDGE_AMPLITUDE_MIN = 1025
EDGE_FINE_MAX      = 4 * CHANNELS


def target_sum(gate, bin_, amplitude, fine):
    return bin_sum(bin_samples(gate, bin_, {(gate, bin_): (amplitude, fine)}))


def edge_target(gate, bin_, goal):
    """Amplitude and fine offset that give the bin sum goal exactly.

    Above EDGE_AMPLITUDE_MIN every I is positive, so one more unit of fine
    raises the sum by 0 or 1 and every sum in the range can be reached.
    """
    low, high = EDGE_AMPLITUDE_MIN, 32767 - 1024 - EDGE_FINE_MAX
    if target_sum(gate, bin_, low, 0) > goal:
        raise ValueError(f"gate {gate} bin {bin_}: sum {goal} below the smallest edge target")
    while high - low > 1:
        middle = (low + high) // 2
        if target_sum(gate, bin_, middle, 0) <= goal:
            low = middle
        else:
            high = middle
    fine_low, fine_high = 0, EDGE_FINE_MAX
    while fine_low < fine_high:
        middle = (fine_low + fine_high) // 2
        if target_sum(gate, bin_, low, middle) < goal:
            fine_low = middle + 1
        else:
            fine_high = middle
    if target_sum(gate, bin_, low, fine_low) != goal:
        raise ValueError(f"gate {gate} bin {bin_}: no target gives sum {goal}")
    return low, fine_low


def resolve_edges(gates, targets, edges, scale, floor):
    """Targets for edge bins, whose sum is the threshold (kept False) or one above.

    Gates are taken in order because each edge depends on the sums of the
    partition's previous gate.
    """
    targets = dict(targets)
    previous = {}
    for gate in sorted(gates):
        part = gate % PARTITIONS
        for g, b, kept in edges:
            if g != gate:
                continue
            if part not in previous:
                raise ValueError(f"edge at gate {gate} bin {b} has no training gate")
            goal = threshold(previous[part], b, scale, floor) + int(kept)
            targets[(g, b)] = edge_target(g, b, goal)
        previous[part] = gate_sums(gate, targets)
    return targets


def detect(gates, targets, scale=SCALE_RESET, floor=FLOOR_RESET):
    """Keep bitmaps of complete gates, each partition training on its last gate."""
    previous = {}
    result = {}
    for gate in sorted(gates):
        part = gate % PARTITIONS
        sums = gate_sums(gate, targets)
        prior = previous.get(part)
        thresholds = None
        if prior is not None:
            thresholds = [threshold(prior, b, scale, floor) for b in range(BINS)]
        result[gate] = {
            "bitmap": keep_bitmap(sums, prior, scale, floor),
            "sums": sums,
            "thresholds": thresholds,
        }
        previous[part] = sums
    return result


# ============================================================================
# Windows and sets
# ============================================================================

def window_of(gate):
    return gate // WINDOW_GATES


def gate_in_window(gate):
    return gate % WINDOW_GATES


def set_of(window):
    return window % 2


def header_action(set_state, set_window, window, trained=True):
    """Action on a gate header of window W, given the state of set W mod 2.

    A header without training data takes only an empty set, and is
    discarded where the set holds an older window.
    """
    if set_state == "empty":
        return "reclaim"
    if set_window <= window - 2:
        return "reclaim" if trained else "discard"
    if set_window >= window + 2 or set_state == "readable":
        return "discard"
    return "open"


def header_trained(previous_complete, header_only):
    """Training data of a gate: the partition's previous gate completed all
    its sample beats since the last reset, and the packet has payload."""
    return previous_complete and not header_only


# ============================================================================
# Shared cell pool
# ============================================================================

def bits(bitmap):
    return [b for b in range(BINS) if bitmap >> b & 1]


def default_arrivals(bitmaps):
    """Arrival order of aligned engines: ascending bin, ties by gate."""
    order = []
    for b in range(BINS):
        for gate in sorted(bitmaps):
            if bitmaps[gate] >> b & 1:
                order.append((gate, b))
    return order


def allocate(bitmaps, arrivals=None):
    """Fill the 128 slots of one window in arrival order of (gate, bin) cells.

    The gate is the gate within the window, which equals the partition number
    when WINDOW_GATES is 4.
    """
    if arrivals is None:
        arrivals = default_arrivals(bitmaps)
    expected = sorted((g, b) for g, m in bitmaps.items() for b in bits(m))
    if sorted(arrivals) != expected:
        raise ValueError("arrivals must name every kept cell exactly once")
    for g in bitmaps:
        own = [b for gate, b in arrivals if gate == g]
        if own != sorted(own):
            raise ValueError("a gate's cells must arrive in ascending bin order")

    slots = []
    stored = {g: 0 for g in bitmaps}
    dropped = {g: 0 for g in bitmaps}
    for gate, b in arrivals:
        if len(slots) < SLOTS:
            slots.append((gate, b))
            stored[gate] |= 1 << b
        else:
            dropped[gate] += 1
    return {"slots": slots, "stored": stored, "dropped": dropped}


# ============================================================================
# Bank mapping
# ============================================================================

def bank_of(word):
    r, q = divmod(word, 4)
    return (r + q) % 4 + 4 * (r // 2)


def row_of(slot, word):
    return 2 * slot + (word // 4) % 2


def subarray_words(orient, index):
    if orient == 0:
        return [4 * index + j for j in range(4)]
    return [index + 4 * j for j in range(4)]


# ============================================================================
# Gather
# ============================================================================

class Window:
    """A readable window: its gates, stored cells and their words."""

    def __init__(self, number, bitmaps, targets, arrivals=None):
        self.number = number
        self.targets = targets
        self.pool = allocate(bitmaps, arrivals)
        self.owner = [g for g, _ in self.pool["slots"]]

    def slot_of(self, gate, bin_):
        """The gate's k-th slot, where k counts its stored bins below bin_."""
        stored = self.pool["stored"].get(gate, 0)
        if not stored >> bin_ & 1:
            return None
        rank = bin(stored & ((1 << bin_) - 1)).count("1")
        return [s for s, g in enumerate(self.owner) if g == gate][rank]

    def records(self):
        return [
            {
                "window": self.number % 16,
                "gate": g,
                "bitmap": self.pool["stored"].get(g, 0),
                "dropped": self.pool["dropped"].get(g, 0),
                "last": g == WINDOW_GATES - 1,
            }
            for g in range(WINDOW_GATES)
        ]

    def word(self, gate, bin_, word):
        return beat_word(WINDOW_GATES * self.number + gate, bin_, word, self.targets)

    def banks(self):
        """Contents of the set's eight banks as {(bank, row): word}."""
        memory = {}
        for s, (gate, b) in enumerate(self.pool["slots"]):
            for w in range(WORDS_PER_CELL):
                key = (bank_of(w), row_of(s, w))
                assert key not in memory
                memory[key] = self.word(gate, b, w)
        return memory


def gather(readable, request):
    """Response to one request, given the windows that are readable."""
    response = {"closed": 0, "kept": 0, "window": request["window"], "data": 0}
    match = [w for w in readable if w.number % 16 == request["window"]]
    if not match:
        response["closed"] = 1
        return response

    window = match[0]
    gate, b = request["gate"], request["bin"]
    slot = window.slot_of(gate, b) if gate < WINDOW_GATES else None
    if slot is None:
        return response

    memory = window.banks()
    data = 0
    for lane, w in enumerate(subarray_words(request["orient"], request["index"])):
        data |= memory[(bank_of(w), row_of(slot, w))] << (128 * lane)
    response["kept"] = 1
    response["data"] = data
    return response


# ============================================================================
# Write crossbar
# ============================================================================

# Cycle model of the write crossbar's arbitration: slot allocation takes two
# core cycles before the first word of a cell, each bank takes one word per
# core cycle by round robin, and header and end records take one control
# grant per core cycle by round robin and leave a cycle later. Every cell is
# stored. Times are core cycles, and a partition offers a record at most
# every two cycles.
XBAR_HEAD          = 0
XBAR_END           = 1
XBAR_WORD          = 2
XBAR_SPACING       = 2

# Bounds of the specification at that rate
XBAR_WAIT_GATE     = 5
XBAR_WAIT_EDGE     = 8
XBAR_HELD          = 5
XBAR_CELL_CYCLES   = 20

# FIFO residence at full rate: the keep decision and the visible pointer,
# then the synchronizer and the read (3 core cycles)
FIFO_DEPTH         = 32
FIFO_COMMIT_CYCLES = 22
FIFO_BASE          = FIFO_COMMIT_CYCLES + 2


def crossbar_stream(start, cells_before, cells_after, spacing=XBAR_SPACING):
    """Records of one partition with every bin kept: the last cells of a
    gate, its end record, the next header and the first cells after it.

    The end record is the second record of the last word's FIFO entry, so it
    follows that word by one core cycle."""
    records = []
    at = start
    for _ in range(cells_before):
        for word in range(WORDS_PER_CELL):
            records.append((at, XBAR_WORD, word))
            at += spacing
    if cells_before:
        records.append((at - spacing + 1, XBAR_END, 0))
    records.append((at, XBAR_HEAD, 0))
    at += spacing
    for _ in range(cells_after):
        for word in range(WORDS_PER_CELL):
            records.append((at, XBAR_WORD, word))
            at += spacing
    return records


def crossbar_run(streams, pointers=(0,) * BANKS_PER_SET):
    """Returns the longest wait of a record from its arrival to the cycle
    it leaves, the most records held at the crossbar by one partition, and
    the cycle after the last record left."""
    parts = len(streams)
    arrivals = [[record[0] for record in stream] for stream in streams]
    taken = [0] * parts
    ready_at = [stream[0][0] for stream in streams]
    state = [0] * parts
    issued = [False] * parts
    bank_pointer = list(pointers)
    control_pointer = 0
    wait = held = 0
    left = sum(len(stream) for stream in streams)
    cycle = 0
    while left:
        requests = {}
        control = []
        leaving = []
        for p in range(parts):
            n = taken[p]
            if n == len(streams[p]):
                continue
            held = max(held, bisect.bisect_right(arrivals[p], cycle) - n)
            at, kind, word = streams[p][n]
            if cycle < at or cycle < ready_at[p]:
                continue
            if kind != XBAR_WORD:
                if issued[p]:
                    leaving.append(p)
                else:
                    control.append(p)
            elif state[p] < 2:
                state[p] += 1
            else:
                requests.setdefault(bank_of(word), []).append(p)

        issued = [False] * parts
        if control:
            winner = min(control, key=lambda q: (q - control_pointer) % parts)
            issued[winner] = True
            control_pointer = (winner + 1) % parts
        for bank, asking in requests.items():
            winner = min(asking, key=lambda q: (q - bank_pointer[bank]) % parts)
            bank_pointer[bank] = (winner + 1) % parts
            leaving.append(winner)
            if streams[winner][taken[winner]][2] == WORDS_PER_CELL - 1:
                state[winner] = 0

        for p in leaving:
            wait = max(wait, cycle - streams[p][taken[p]][0])
            taken[p] += 1
            ready_at[p] = cycle + 1
            left -= 1
        cycle += 1
    return wait, held, cycle


def crossbar_bound(spacing=XBAR_SPACING):
    """Worst case over every start of partitions 1 to 3 within a cell time
    of partition 0, and over every bank pointer state when all four start
    together."""
    cell = WORDS_PER_CELL * XBAR_SPACING
    result = {"gate": (0, 0, None), "edge": (0, 0, None)}
    for starts in itertools.product(range(cell), repeat=PARTITIONS - 1):
        starts = (0,) + starts
        for name, before in (("gate", 0), ("edge", 2)):
            wait, held, _ = crossbar_run([crossbar_stream(s, before, 2, spacing) for s in starts])
            if (wait, held) > result[name][:2]:
                result[name] = (wait, held, starts)
    aligned = [crossbar_stream(0, 1, 1, spacing)] * PARTITIONS
    result["pointers"] = max(crossbar_run(aligned, pointers)[:2]
                             for pointers in itertools.product(range(PARTITIONS), repeat=BANKS_PER_SET))
    long_run = crossbar_run([crossbar_stream(0, 0, 64, 1)] * PARTITIONS)[2]
    short_run = crossbar_run([crossbar_stream(0, 0, 32, 1)] * PARTITIONS)[2]
    result["cell_cycles"] = (long_run - short_run) / 32
    return result


def print_crossbar(spacing=XBAR_SPACING):
    result = crossbar_bound(spacing)
    gate_wait, gate_held, gate_starts = result["gate"]
    edge_wait, edge_held, edge_starts = result["edge"]
    fifo = FIFO_BASE + (max(gate_wait, edge_wait) + 1) // 2
    print(f"record every {spacing} core cycles per partition")
    print(f"wait inside a gate   {gate_wait:4d} cycles  held {gate_held}  starts {gate_starts}")
    print(f"wait at a gate edge  {edge_wait:4d} cycles  held {edge_held}  starts {edge_starts}")
    print(f"any pointer state    {result['pointers'][0]:4d} cycles  held {result['pointers'][1]}")
    print(f"backlogged, aligned  {result['cell_cycles']:7.1f} cycles per cell")
    print(f"FIFO occupancy       {fifo:4d} of {FIFO_DEPTH}")
    within = (gate_wait <= XBAR_WAIT_GATE and edge_wait <= XBAR_WAIT_EDGE
              and max(gate_held, edge_held) <= XBAR_HELD
              and result["pointers"][0] <= XBAR_WAIT_EDGE and result["pointers"][1] <= XBAR_HELD
              and result["cell_cycles"] <= XBAR_CELL_CYCLES and fifo <= FIFO_DEPTH)
    print("within the specification's bound" if within else "BOUND EXCEEDED")
    return 0 if within else 1


# ============================================================================
# Figures
# ============================================================================

def ingest_accept_pct(offered=BEATS_PER_GATE + 1, stalled=0):
    return 100.0 * (offered - stalled) / offered


def gather_rate_pct(offered=FULL_READ_REQUESTS, stalled=0):
    return 100.0 * (offered - stalled) / offered


def gate_ns():
    return GATE_BEATS * BEAT_NS


def full_read_ns():
    return FULL_READ_REQUESTS * REQUEST_NS


def window_span_ns(spread_ns, window_gates=WINDOW_GATES):
    return window_gates // PARTITIONS * gate_ns() + spread_ns


def window_read_pct(spread_ns=0, window_gates=WINDOW_GATES):
    return 100.0 * full_read_ns() / window_span_ns(spread_ns, window_gates)


def spread_limit_ns(delivery_ns=DELIVERY_NS, window_gates=WINDOW_GATES):
    """Largest gate-start spread at which a full read ends before reclaim.

    Window W becomes readable one delivery latency after the latest engine
    ends its last gate of W, and its set is reclaimed by the earliest engine's
    first header of W+2. The last response must leave before the reclaim.
    """
    open_time = window_gates // PARTITIONS * gate_ns()
    return open_time - full_read_ns() - GATHER_LATENCY * REQUEST_NS - delivery_ns


# ============================================================================
# Case files
# ============================================================================

def case_files(name):
    from cases import CASES

    case = CASES[name]
    edges = case.get("edges", [])
    targets = {(g, b): (a, 0) for g, b, a, _ in case["targets"]}
    cells = [(g, b) for g, b, _, _ in case["targets"]] + [(g, b) for g, b, _ in edges]
    if len(set(cells)) != len(cells):
        raise ValueError("two targets on one cell")

    if not (0 <= case["scale"] < 1 << SCALE_BITS and 0 <= case["floor"] < 1 << FLOOR_BITS):
        raise ValueError("scale or floor out of range")
    targets = resolve_edges(case["gates"], targets, edges, case["scale"], case["floor"])
    for (g, b), (a, fine) in targets.items():
        if not (0 <= g < 1 << 24 and 0 <= b < BINS and 0 <= a < 1 << 16 and 0 <= fine < 1 << 16):
            raise ValueError(f"target {g} {b} {a} {fine} out of range")
    result = detect(case["gates"], targets, case["scale"], case["floor"])

    # The case must still show what it was written for
    wanted = [(g, b, kept) for g, b, _, kept in case["targets"]] + list(edges)
    for g, b, kept in wanted:
        if bool(result[g]["bitmap"] >> b & 1) != kept:
            raise ValueError(f"{name}: gate {g} bin {b} kept should be {kept}")
    for g in result:
        for b in bits(result[g]["bitmap"]):
            if (g, b) not in targets:
                raise ValueError(f"{name}: gate {g} keeps noise at bin {b}")

    header = f"// generated by python3 model/rdc_model.py case {name}\n"
    target_lines = [f"{g:06X}{b:02X}{a:04X}{fine:04X}\n" for (g, b), (a, fine) in sorted(targets.items())]
    files = {
        "targets.hex": header + "".join(target_lines) + "FFFFFFFFFFFFFFFF\n",
        "config.hex": header + f"{case['scale']:04X}{case['floor']:06X}\n",
        "expected.hex": header + "".join(
            f"{g:06X}{result[g]['bitmap']:032X}\n" for g in sorted(result)
        ),
    }
    return files, result, targets


def write_case(name):
    from cases import CASES

    floor = CASES[name]["floor"]
    files, result, targets = case_files(name)
    folder = os.path.join(REPO, "tests", "cases", name)
    os.makedirs(folder, exist_ok=True)
    for file_name, text in files.items():
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.write(text)

    print(f"{'gate':>5} {'part':>5} {'kept':>5}  bins")
    for g in sorted(result):
        kept = bits(result[g]["bitmap"])
        print(f"{g:5d} {g % PARTITIONS:5d} {len(kept):5d}  {kept}")

    print(f"\n{'gate':>5} {'bin':>4} {'A':>6} {'fine':>5} {'sum':>9} {'threshold':>10} {'margin':>8}  kept")
    for (g, b), (a, fine) in sorted(targets.items()):
        entry = result[g]
        if entry["thresholds"] is None:
            print(f"{g:5d} {b:4d} {a:6d} {fine:5d} {entry['sums'][b]:9d} {'-':>10} {'-':>8}  no")
            continue
        t = entry["thresholds"][b]
        s = entry["sums"][b]
        kept = "yes" if entry["bitmap"] >> b & 1 else "no"
        source = "floor" if t == floor else ""
        print(f"{g:5d} {b:4d} {a:6d} {fine:5d} {s:9d} {t:10d} {s - t:8d}  {kept:4} {source}".rstrip())


# ============================================================================
# Self-test
# ============================================================================

def check_noise_vector():
    # h0 = 12345, h1 = h0, h2 = 12345 * 2246822519 mod 2^32 = 0x0776_647F
    h2 = 0x0776647F
    h = h2 ^ (h2 >> 13)
    assert noise(0, 0, 0) == ((h & 0x7FF) - 1024, ((h >> 11) & 0x7FF) - 1024)
    assert noise(0, 0, 0) == (972, 715)


def check_target_saturation():
    i, q = sample(7, 3, 0, {(7, 3): (0xFFFF, 0)})
    assert (i, q) == (32767, -32768)
    assert magnitude(i, q) == 49150


def check_fine_offset():
    # Fine units are spread one per channel, so the sum of I rises by fine
    plain = {(3, 8): (2000, 0)}
    for fine in (1, 63, 64, 200):
        raised = {(3, 8): (2000, fine)}
        gain = sum(sample(3, 8, c, raised)[0] - sample(3, 8, c, plain)[0] for c in range(CHANNELS))
        assert gain == fine


def check_edge_target():
    for goal in (120000, 120001, 150000):
        amplitude, fine = edge_target(5, 77, goal)
        assert target_sum(5, 77, amplitude, fine) == goal and fine <= EDGE_FINE_MAX


def check_magnitude():
    assert magnitude(3, -4) == 5
    assert magnitude(-32768, 0) == 32767
    assert magnitude(-32768, -32768) == 32767 + 16383
    assert magnitude(-7, 7) == 10


def check_bin_sum():
    assert bin_sum([(100, -40)] * CHANNELS) == 64 * 120
    assert bin_sum([(-32768, 32767)] * CHANNELS) == 3145600
    assert 3145600 < 1 << SUM_BITS and 24 * 3145600 < 1 << TRAIN_BITS


def check_training_window():
    assert training_bins(20) == list(range(7, 19)) + list(range(22, 34))
    previous = [0] * BINS
    previous[127] = 1
    raised = [b for b in range(BINS) if training_sum(previous, b)]
    assert raised == list(range(1, 13)) + list(range(114, 126))


def check_threshold():
    previous = [1000] * BINS
    # 683 * 24000 = 16,392,000, shifted right by 12 gives 4001
    assert threshold(previous, 5, 683, 0) == 4001
    assert threshold(previous, 5, 683, 4096) == 4096
    sums = [4001] * BINS
    sums[9] = 4002
    assert keep_bitmap(sums, previous, 683, 0) == 1 << 9
    assert keep_bitmap(sums, None, 683, 0) == 0


def check_detect_training():
    # A strong target in gate 0 masks a weaker one two bins away in gate 4
    targets = {(0, 10): (20000, 0), (4, 12): (3000, 0), (4, 11): (3000, 0)}
    result = detect([0, 4], targets, 0x0200, 0)
    assert result[0]["bitmap"] == 0
    assert result[4]["bitmap"] >> 11 & 1 and not result[4]["bitmap"] >> 12 & 1


def check_bank_mapping():
    for orient in range(2):
        for index in range(4):
            words = subarray_words(orient, index)
            assert len({bank_of(w) for w in words}) == 4
    seen = set()
    for slot in range(SLOTS):
        for w in range(WORDS_PER_CELL):
            key = (bank_of(w), row_of(slot, w))
            assert 0 <= key[0] < BANKS_PER_SET and 0 <= key[1] < BANK_ROWS
            assert key not in seen
            seen.add(key)
    assert len(seen) == BANKS_PER_SET * BANK_ROWS


def check_crossbar():
    aligned = crossbar_run([crossbar_stream(0, 2, 2)] * PARTITIONS)
    assert aligned[:2] == (XBAR_WAIT_EDGE, XBAR_HELD)
    assert crossbar_run([crossbar_stream(0, 0, 2)] * PARTITIONS)[0] == XBAR_WAIT_GATE
    alone = crossbar_run([crossbar_stream(0, 0, 2)])
    assert alone[0] == 2
    assert FIFO_BASE + (XBAR_WAIT_EDGE + 1) // 2 <= FIFO_DEPTH


def check_pool():
    # Four gates of 33, 29, 29 and 29 cells share the pool with no loss
    sizes = [33, 29, 29, 29]
    bitmaps = {g: (1 << n) - 1 for g, n in enumerate(sizes)}
    pool = allocate(bitmaps)
    assert pool["stored"] == bitmaps and sum(pool["dropped"].values()) == 0

    bitmaps = {0: MASK128, 1: 0b11, 2: 0, 3: 0}
    arrivals = [(1, 0)] + [(0, b) for b in range(BINS)] + [(1, 1)]
    pool = allocate(bitmaps, arrivals)
    assert pool["dropped"] == {0: 1, 1: 1, 2: 0, 3: 0}
    assert pool["stored"][0] == MASK128 ^ 1 << 127 and pool["stored"][1] == 1
    assert pool["slots"][0] == (1, 0) and pool["slots"][127] == (0, 126)

    try:
        allocate({0: 0b11}, [(0, 1), (0, 0)])
    except ValueError:
        pass
    else:
        raise AssertionError("descending arrivals accepted")


def check_slot_lookup():
    # Interleaved gates and an over-full pool, ascending bins within a gate
    bitmaps = {0: 0xFF << 40 | 0xF, 1: MASK128, 2: 0b1010 << 90, 3: 1 << 127}
    order = {g: bits(m) for g, m in bitmaps.items()}
    cells = [(g, b) for g in order for b in order[g]]
    arrivals = sorted(cells, key=lambda c: ((order[c[0]].index(c[1]) + 1) * (c[0] + 2), c[0]))
    window = Window(0, bitmaps, {}, arrivals)
    assert sum(window.pool["dropped"].values()) == len(cells) - SLOTS
    for s, (g, b) in enumerate(window.pool["slots"]):
        assert window.slot_of(g, b) == s
    for g, b in cells:
        if not window.pool["stored"][g] >> b & 1:
            assert window.slot_of(g, b) is None


def check_header_action():
    assert header_action("empty", 0, 5) == "reclaim"
    assert header_action("filling", 3, 5) == "reclaim"
    assert header_action("filling", 5, 5) == "open"
    assert header_action("readable", 5, 5) == "discard"
    assert header_action("readable", 3, 5) == "reclaim"
    assert header_action("filling", 7, 5) == "discard"
    assert header_action("empty", 0, 5, trained=False) == "reclaim"
    assert header_action("filling", 3, 5, trained=False) == "discard"
    assert header_action("readable", 3, 5, trained=False) == "discard"
    assert header_action("readable", 1, 5, trained=False) == "discard"
    assert header_action("readable", 1, 5, trained=True) == "reclaim"
    assert header_action("filling", 5, 5, trained=False) == "open"
    assert header_action("readable", 5, 5, trained=False) == "discard"
    assert header_action("filling", 7, 5, trained=False) == "discard"
    assert header_trained(True, False)
    assert not header_trained(True, True)
    assert not header_trained(False, False)


def check_gather():
    targets = {(4, 9): (5000, 0)}
    bitmaps = {0: 1 << 9, 1: 0, 2: 0, 3: 1 << 100}
    window = Window(1, bitmaps, targets)
    request = {"window": 1, "gate": 0, "bin": 9, "orient": 1, "index": 2}
    response = gather([window], request)
    assert response["closed"] == 0 and response["kept"] == 1
    for lane, w in enumerate([2, 6, 10, 14]):
        word = response["data"] >> (128 * lane) & MASK128
        assert word == beat_word(4, 9, w, targets)

    request["orient"], request["index"] = 0, 3
    response = gather([window], request)
    assert response["data"] & MASK128 == beat_word(4, 9, 12, targets)

    for changes, outcome in [
        ({"bin": 10}, (0, 0)),
        ({"gate": 4}, (0, 0)),
        ({"window": 3}, (1, 0)),
    ]:
        response = gather([window], dict(request, **changes))
        assert (response["closed"], response["kept"], response["data"]) == outcome + (0,)

    records = window.records()
    assert [r["bitmap"] for r in records] == [1 << 9, 0, 0, 1 << 100]
    assert [r["last"] for r in records] == [False, False, False, True]


def check_figures():
    assert gate_ns() == 4098 and full_read_ns() == 2048
    assert abs(window_read_pct(0) - 49.976) < 0.001
    assert window_read_pct(SPREAD_MAX_NS) < window_read_pct(0) <= 50
    assert spread_limit_ns() == 1940
    assert SPREAD_MAX_NS <= spread_limit_ns()
    assert GATHER_LATENCY < GATHER_BUDGET
    assert ingest_accept_pct() == 100.0 and gather_rate_pct() == 100.0


def check_case_files():
    from cases import CASES

    for name in CASES:
        files = case_files(name)[0]
        for file_name, text in files.items():
            path = os.path.join(REPO, "tests", "cases", name, file_name)
            with open(path) as handle:
                assert handle.read() == text, f"{path} is out of date"


CHECKS = [
    check_noise_vector,
    check_target_saturation,
    check_fine_offset,
    check_edge_target,
    check_magnitude,
    check_bin_sum,
    check_training_window,
    check_threshold,
    check_detect_training,
    check_bank_mapping,
    check_crossbar,
    check_pool,
    check_slot_lookup,
    check_header_action,
    check_gather,
    check_figures,
    check_case_files,
]


def selftest():
    failures = 0
    for check in CHECKS:
        try:
            check()
            print(f"pass  {check.__name__}")
        except Exception as error:
            failures += 1
            print(f"FAIL  {check.__name__}: {type(error).__name__} {error}")
    print(f"{len(CHECKS) - failures} of {len(CHECKS)} checks passed")
    return 1 if failures else 0


# ============================================================================
# Command line
# ============================================================================

def print_figures():
    print(f"gate time            {gate_ns():8d} ns")
    print(f"full read            {full_read_ns():8d} ns")
    print(f"ingest_accept_pct    {ingest_accept_pct():8.2f}")
    print(f"gather_rate_pct      {gather_rate_pct():8.2f}")
    for spread in (0, 1000, SPREAD_MAX_NS):
        print(f"window_read_pct      {window_read_pct(spread):8.2f}   spread {spread} ns")
    limit = spread_limit_ns()
    print(f"spread limit         {limit:8d} ns   delivery {DELIVERY_NS} ns")
    print(f"SPREAD_MAX_NS        {SPREAD_MAX_NS:8d} ns   margin {limit - SPREAD_MAX_NS} ns")


def main(argv):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    if len(argv) == 3 and argv[1] == "case":
        write_case(argv[2])
        return 0
    if len(argv) == 2 and argv[1] == "selftest":
        return selftest()
    if len(argv) == 2 and argv[1] == "figures":
        print_figures()
        return 0
    if len(argv) in (2, 3) and argv[1] == "crossbar":
        return print_crossbar(int(argv[2]) if len(argv) == 3 else XBAR_SPACING)
    print("usage: rdc_model.py case NAME | selftest | figures | crossbar [SPACING]", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
