import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sfu_model import (CHANNELS, CONTROL, ID, NODE_CONTROL, PAIRS, STATUS, STATUS_BIST_ACTIVE, STATUS_OVERRUN,
                       STATUS_REFUSED, STATUS_SATURATED, OP_COMMIT, OP_CORE_RESET, OP_EARLY, OP_END, OP_FRAME,
                       OP_MAPW, OP_READ, OP_RING, OP_RING_RESET, OP_WAIT_IDLE, Config, PairConfig, SlotConfig,
                       Size, Unit, decode_ring_word, encode_op, pack_channels, read_payload, replay, ring_read,
                       ring_write, rnd, route_for)

CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
LANE_FOLDERS = {2: "", 4: "x4"}
TOP = (1 << 39) - 1
BOTTOM = -(1 << 39)

# strobe gaps in cycles, by lane count
IRREGULAR_GAPS = {2: (8, 9, 12, 17, 24), 4: (4, 5, 7, 9, 12)}
DROP_GAPS = {2: (7, 1, 4, 6), 4: (3, 1, 2)}


# CASE RECORDING

class Case:
    def __init__(self, name, seed, summary, size):
        self.name = name
        self.summary = summary
        self.size = size
        self.lanes = size.lanes
        self.random = random.Random(seed)
        self.unit = Unit(size.lanes)
        self.ops = []
        self.expected = []
        self.outputs = []
        self.behind = False          # the last ring words went behind a COMMIT

    def op(self, line):
        self.ops.append(line)
        self.behind = False

    def ring(self, word):
        assert not self.behind, f"{self.name}: ring word right after words sent behind a COMMIT"
        returned = self.unit.ring(word)
        assert returned >> 47, f"{self.name}: ring word {word:#x} not served"
        self.ops.append(encode_op(OP_RING, 0, word))

    def configure(self, config):
        """Write every shadow register that differs from the wanted configuration."""
        for (node, address), value in config.registers().items():
            if self.unit.shadow.get((node, address)) != value:
                self.ring(ring_write(node, address, value))

    def commit(self, strobing=False, behind=()):
        """A commit; the words in behind follow the COMMIT on the ring and reach their nodes while it is outstanding."""
        self.unit.commit()
        self.op(encode_op(OP_COMMIT, int(strobing) | 2 * bool(behind)))
        for word in behind:
            assert self.unit.ring(word, outstanding=True) >> 47
            self.ops.append(encode_op(OP_RING, 0, word))
        self.behind = bool(behind)

    def read(self, node, address, mask=0xFFFFFFFF):
        """A ring read whose bits in mask the testbench checks once every output is out."""
        word = ring_read(node, address)
        value = decode_ring_word(self.unit.ring(word))[4]
        self.op(encode_op(OP_READ, 0, read_payload(word, value, mask)))
        return value

    def status(self):
        return self.read(NODE_CONTROL, STATUS, 0xFF & ~STATUS_BIST_ACTIVE)

    def ring_reset(self, cycles):
        self.unit.ring_reset()
        self.op(encode_op(OP_RING_RESET, cycles))

    def frame(self, channels, gap=None):
        """One accepted frame, its strobe gap cycles after the last one (the frame period by default)."""
        gap = self.size.frame if gap is None else gap
        assert gap >= self.size.frame, f"{self.name}: strobe {gap} cycles after the last one is an overrun"
        outputs = self.unit.frame(channels, gap)
        self.op(encode_op(OP_FRAME, gap, pack_channels(channels)))
        self.expected.extend(o.line() for o in outputs)
        self.outputs.append(outputs)
        return outputs

    def map_write(self, address, value):
        self.unit.map_write(address, value)
        self.op(encode_op(OP_MAPW, address, value))

    def core_reset(self, cycles):
        self.unit.core_reset()
        self.op(encode_op(OP_CORE_RESET, cycles))

    def early(self, gap):
        assert 1 <= gap < self.size.frame
        self.unit.early()
        self.op(encode_op(OP_EARLY, gap))

    def wait_idle(self):
        assert self.unit.idle
        self.op(encode_op(OP_WAIT_IDLE))

    @property
    def frames(self):
        return len(self.outputs)

    def write(self, directory):
        self.op(encode_op(OP_END))
        assert replay(self.ops, self.lanes) == self.expected, f"{self.name}: replay differs from recording"
        for suffix, lines in (("ops", self.ops), ("exp", self.expected)):
            with open(os.path.join(directory, f"{self.name}.{suffix}.hex"), "w") as handle:
                handle.write("\n".join(lines) + "\n")


# STAGE AND SENSORS

class Axis:
    """One stage axis seen by an interferometer (refractive error, LSB 2^-40) and an encoder (offset)."""

    def __init__(self, position, velocity=0, error=0, offset=0, noise=0, error_walk=0):
        self.position = position
        self.velocity = velocity
        self.error = error
        self.offset = offset
        self.noise = noise
        self.error_walk = error_walk

    def read(self, rng, frame, tau):
        """Interferometer and encoder positions sampled tau/256 of a frame early."""
        true = self.position + self.velocity * frame - (self.velocity * tau) // 256
        error = self.error + self.error_walk * frame
        interferometer = true + rnd(true * error, 40) + rng.randint(-self.noise, self.noise)
        encoder = true + self.offset + rng.randint(-self.noise, self.noise)
        return interferometer, encoder


def sense(rng, axes, frame, taus=None):
    """Channel words for one frame. Axis a drives channels 2a and 2a+1."""
    channels = [None] * CHANNELS
    for a, axis in enumerate(axes):
        for c in (2 * a, 2 * a + 1):
            tau = rng.randint(0, 255) if taus is None else taus[c]
            interferometer, encoder = axis.read(rng, frame, tau)
            channels[c] = (interferometer if c % 2 == 0 else encoder, tau)
    return channels


def axis_route(order):
    """Routing table that places axis order[p] on pair p."""
    source = []
    for axis in order:
        source += [2 * axis, 2 * axis + 1]
    return route_for(source)


# CONFIGURATION HELPERS

def fill_maps(case, grating_words, mirror_words, word=None):
    word = word or (lambda bits: case.random.getrandbits(bits))
    for lane in range(case.lanes):
        for address in grating_words:
            case.map_write(lane << 16 | address, word(64))
        for address in mirror_words:
            case.map_write(lane << 16 | 1 << 12 | address, word(32))


def mapped_slot(rng, grating_regions, mirror_regions, shifts, k_values=range(7)):
    """Slot with both corrections on, inside one 32-word grating and one 16-word mirror region."""
    g_ulog = rng.choice([1, 2, 3])
    return SlotConfig(
        g_en=1, g_base=32 * rng.randrange(grating_regions), g_ulog=g_ulog,
        g_vlog=rng.randint(0, 5 - g_ulog), g_ushift=rng.choice(shifts), g_vshift=rng.choice(shifts),
        m_en=1, m_base=16 * rng.randrange(mirror_regions), m_log=rng.choice([2, 3, 4]),
        m_shift=rng.choice(shifts), cross=rng.randrange(CHANNELS), k=rng.choice(list(k_values)))


def start(case, config, grating_words=(), mirror_words=()):
    case.wait_idle()
    fill_maps(case, grating_words, mirror_words)
    case.configure(config)
    case.commit()


def set_run(case, run):
    config = Config.from_registers(case.unit.shadow, case.lanes)
    config.run = run
    case.configure(config)


# CASES

def workload(size):
    case = Case("workload", 101, "full-rate random traffic with all corrections on and a commit under traffic", size)
    rng = case.random

    axes = []
    for _ in range(PAIRS):
        octave = rng.randint(12, 33)
        magnitude = rng.randint(1 << octave, 2 << octave)
        axes.append(Axis(position=rng.choice([-1, 1]) * magnitude, velocity=rng.randint(-4096, 4096),
                         error=rng.choice([-1, 1]) * rng.randint(1 << 20, 1 << 26),
                         offset=rng.randint(-4096, 4096), noise=8,
                         error_walk=rng.randint(-(1 << 14), 1 << 14)))

    config = Config(lanes=case.lanes, run=1, route=axis_route(rng.sample(range(PAIRS), PAIRS)))
    config.slots = [mapped_slot(rng, 2, 2, range(4, 27)) for _ in range(CHANNELS)]
    config.pairs = [PairConfig(alpha=rng.randint(1 << 10, (1 << 18) - 1), gain=-rng.randint(0, 128))
                    for _ in range(PAIRS)]
    start(case, config, range(64), range(32))

    for frame in range(150):
        case.frame(sense(rng, axes, frame))

    # new table, coefficients and ramp lengths
    config = config.copy()
    config.route = axis_route(rng.sample(range(PAIRS), PAIRS))
    for s in rng.sample(range(CHANNELS), 6):
        config.slots[s] = mapped_slot(rng, 2, 2, range(4, 27))
    for slot in config.slots:
        slot.k = rng.randrange(7)
    for p in rng.sample(range(PAIRS), 4):
        config.pairs[p] = PairConfig(alpha=rng.randint(1 << 10, (1 << 18) - 1), gain=-rng.randint(0, 128))
    case.configure(config)
    case.commit(strobing=True)

    for frame in range(150, 300):
        case.frame(sense(rng, axes, frame))
    return case


def handover(size):
    case = Case("handover", 102, "table swaps of one or both slots of a pair, k changed mid-ramp, k = 0 and k = 15", size)
    rng = case.random
    axes = [Axis(position=(a - 3) * (1 << 24) + rng.randint(-1 << 20, 1 << 20), velocity=rng.randint(-64, 64),
                 error=rng.randint(-(1 << 24), 1 << 24), offset=rng.randint(-500, 500), noise=4)
            for a in range(PAIRS)]

    config = Config(lanes=case.lanes, run=1, route=axis_route(range(PAIRS)))
    config.slots = [mapped_slot(rng, 1, 1, range(16, 26)) for _ in range(CHANNELS)]
    for s, k in enumerate([3, 3, 3, 3, 0, 0, 15, 15, 4, 4, 2, 2, 5, 5, 5, 5]):
        config.slots[s].k = k
    config.pairs = [PairConfig(alpha=rng.randint(1 << 14, 1 << 17), gain=-rng.randint(0, 64)) for _ in range(PAIRS)]
    start(case, config, range(32), range(16))

    def run(first, last):
        for frame in range(first, last):
            case.frame(sense(rng, axes, frame))

    run(0, 20)

    # even slot of pairs 0 and 1, pairs 2/3 and 4/5 exchanged whole
    source = [2, 1, 0, 3, 6, 7, 4, 5, 10, 11, 8, 9, 12, 13, 14, 15]
    config = config.copy()
    config.route = route_for(source)
    case.configure(config)
    case.commit(strobing=True)
    run(20, 26)

    # k of pairs 4 to 6 changed while their ramps run, pairs 0 and 1 restarted mid-ramp
    source[0], source[2] = source[2], source[0]
    config = config.copy()
    config.route = route_for(source)
    for s in range(8, 14):
        config.slots[s].k = 1
    case.configure(config)
    case.commit(strobing=True)
    run(26, 60)

    # odd slot of pairs 0 and 1, pairs 4/5 and 6/7 exchanged whole
    source = [0, 3, 2, 1, 6, 7, 4, 5, 8, 9, 10, 11, 14, 15, 12, 13]
    config = config.copy()
    config.route = route_for(source)
    case.configure(config)
    case.commit()
    run(60, 120)

    check_handover(case)
    if size.lanes == 4:
        slot_loops(case, config, 120)
        case.summary += ("; then source changes of every slot at full rate, also in consecutive frames, "
                         "with every slot and pair loop in use")
    return case


def derangement(rng, count):
    while True:
        order = rng.sample(range(count), count)
        if all(order[i] != i for i in range(count)):
            return order


def slot_loops(case, config, first):
    """Source changes of every slot followed by full-rate frames, with each state loop moving fast."""
    rng = case.random

    # Fast axes with tau, a quick filter and a live drift loop, so that a
    # stale previous sample, filter state, ramp or ratio changes the outputs.
    axes = [Axis(position=rng.choice([-1, 1]) * rng.randint(1 << 31, 1 << 33),
                 velocity=rng.choice([-1, 1]) * rng.randint(1 << 16, 1 << 20),
                 error=rng.choice([-1, 1]) * rng.randint(1 << 24, 1 << 26), offset=rng.randint(-5000, 5000), noise=16)
            for _ in range(PAIRS)]
    source = list(range(CHANNELS))
    config = config.copy()
    config.route = route_for(source)
    config.slots = [mapped_slot(rng, 1, 1, range(20, 27), range(4)) for _ in range(CHANNELS)]
    config.pairs = [PairConfig(alpha=rng.randint(1 << 16, (1 << 18) - 1), gain=-rng.randint(100, 400))
                    for _ in range(PAIRS)]
    case.configure(config)
    case.commit(strobing=True)
    frame = first

    def run(count):
        nonlocal frame
        for _ in range(count):
            case.frame(sense(rng, axes, frame))
            frame += 1

    # The shadow copy is written a few frames ahead of each COMMIT, so that
    # the carrier follows the frame before it as closely as the ring allows.
    def change(slots, lead, count):
        order = derangement(rng, PAIRS)
        new = list(source)
        for p in range(PAIRS):
            for s in slots:
                new[2 * p + s] = source[2 * order[p] + s]
        source[:] = new
        config.route = route_for(source)
        for slot in config.slots:
            slot.k = rng.randrange(4)
        case.configure(config)
        run(lead)
        case.commit(strobing=True)
        run(count)

    # whole pairs, then even or odd slots alone, 1 to 6 frames apart
    run(6)
    for slots, lead, count in (((0, 1), 2, 1), ((0, 1), 0, 1), ((0, 1), 0, 2), ((0,), 2, 3), ((1,), 1, 1),
                               ((0, 1), 0, 4), ((1,), 2, 2), ((0,), 0, 1), ((0, 1), 3, 6), ((0, 1), 1, 1),
                               ((0, 1), 0, 3)):
        change(slots, lead, count)
    run(8)


def check_handover(case):
    flags = [[o.flag for o in outputs] for outputs in case.outputs]
    positions = [[o.pos for o in outputs] for outputs in case.outputs]
    for change, slots in ((20, range(12)), (26, range(4)), (60, list(range(4)) + list(range(8, 16)))):
        for s in slots:
            assert flags[change][s] and positions[change][s] == positions[change - 1][s], (change, s)
    counts = [sum(f[s] for f in flags) for s in range(CHANNELS)]
    assert counts[0:4] == [6 + 8 + 8] * 4
    assert counts[4:6] == [1, 1]
    assert all(f[6] and f[7] for f in flags[20:])
    assert counts[8:12] == [16 + 2, 16 + 2, 4 + 2, 4 + 2]
    assert counts[12:16] == [2, 2, 32, 32]


def commit(size):
    case = Case("commit", 103, "commits under traffic that change route, coefficients and k together, and a run-off commit", size)
    rng = case.random
    axes = [Axis(position=rng.randint(-1 << 33, 1 << 33), velocity=rng.randint(-2048, 2048),
                 error=rng.randint(-(1 << 25), 1 << 25), offset=rng.randint(-2000, 2000), noise=6)
            for _ in range(PAIRS)]

    def new_settings(config, run=1):
        config = config.copy()
        config.run = run
        config.route = axis_route(rng.sample(range(PAIRS), PAIRS))
        config.slots = [mapped_slot(rng, 1, 1, range(6, 26), range(5)) for _ in range(CHANNELS)]
        config.pairs = [PairConfig(alpha=rng.randint(1, (1 << 18) - 1), gain=-rng.randint(0, 100))
                        for _ in range(PAIRS)]

        # unaligned bases are ORed, logs above 9 act as 9
        config.slots[3] = SlotConfig(g_en=1, g_base=5, g_ulog=2, g_vlog=1, g_ushift=20, g_vshift=22,
                                     m_en=1, m_base=3, m_log=2, m_shift=21, cross=9, k=rng.randrange(5))
        config.slots[12] = SlotConfig(g_en=1, g_base=0, g_ulog=12, g_vlog=3, g_ushift=26, g_vshift=20,
                                      m_en=1, m_base=0, m_log=15, m_shift=26, cross=2, k=rng.randrange(5))
        return config

    config = new_settings(Config(lanes=case.lanes))
    case.wait_idle()
    fill_maps(case, list(range(32)) + list(range(248, 264)), list(range(16)) + list(range(248, 264)))
    case.configure(config)
    case.commit()

    frame = 0

    def run(count, gaps=(size.frame,)):
        nonlocal frame
        for _ in range(count):
            case.frame(sense(rng, axes, frame), gap=rng.choice(gaps))
            frame += 1

    run(12)
    config = new_settings(config)
    case.configure(config)
    case.commit(strobing=True)
    run(12)

    # irregular strobes, so the token can also enter alone
    config = new_settings(config)
    case.configure(config)
    case.commit(strobing=True)
    run(12, gaps=IRREGULAR_GAPS[size.lanes])

    # commit without a change, then two commits one frame apart
    case.commit(strobing=True)
    run(4)
    config = new_settings(config)
    case.configure(config)
    case.commit(strobing=True)
    run(1)
    config = new_settings(config)
    case.configure(config)
    case.commit(strobing=True)
    run(10)

    # strobes stopped for a map update
    set_run(case, 0)
    case.commit()
    case.wait_idle()
    for lane in range(case.lanes):
        for address in rng.sample(range(32), 12):
            case.map_write(lane << 16 | address, rng.getrandbits(64))
        for address in rng.sample(range(16), 6):
            case.map_write(lane << 16 | 1 << 12 | address, rng.getrandbits(32))
    config = new_settings(config)
    case.configure(config)
    case.commit()
    run(20)
    return case


def drift(size):
    case = Case("drift", 104, "drift loop at positive and negative positions, small alpha settling, dead band", size)
    rng = case.random

    def gain_for(position, percent):
        return -(percent * (1 << 42) // (100 * abs(position)))

    big = 13 * (1 << 27)
    axes = [
        Axis(position=big, error=1 << 27),
        Axis(position=-big, error=1 << 27),
        Axis(position=1 << 33, error=-(1 << 25)),
        Axis(position=-(1 << 33), error=-(1 << 25)),
        Axis(position=rng.randint(-1 << 30, 1 << 30)),
        Axis(position=rng.randint(-1 << 30, 1 << 30)),
        Axis(position=-(1 << 26), velocity=1 << 20, error=1 << 28, noise=3),
        Axis(position=rng.randint(-1 << 30, 1 << 30), offset=-777, noise=3),
    ]
    pairs = [
        PairConfig(alpha=1 << 16, gain=gain_for(big, 50)),
        PairConfig(alpha=1 << 16, gain=gain_for(big, 50)),
        PairConfig(alpha=1 << 17, gain=gain_for(1 << 33, 80)),
        PairConfig(alpha=1 << 17, gain=gain_for(1 << 33, 80)),
        PairConfig(alpha=1 << 14, gain=0),
        PairConfig(alpha=1 << 16, gain=0),
        PairConfig(alpha=1 << 15, gain=-(1 << 15)),
        PairConfig(alpha=(1 << 18) - 1, gain=0),
    ]
    config = Config(lanes=case.lanes, run=1, route=axis_route(range(PAIRS)), pairs=pairs)
    for slot in config.slots:
        slot.cross = 0
    start(case, config)

    # constant difference steps on pairs 4 and 5 after the reseed
    taus = [rng.randint(0, 255) for _ in range(CHANNELS)]
    for frame in range(130):
        if frame == 8:
            axes[4].offset = -100
            axes[5].offset = 60
        case.frame(sense(rng, axes, frame, taus))

    check_drift(case, axes)
    if size.lanes == 4:
        ratio_spacings(case, config, axes, taus, 130)
        case.summary += "; then a reseed in the frame ahead of strobes 4 to 9 cycles apart, and of mixed spacings"
    return case


def ratio_spacings(case, config, axes, taus, first):
    """Table swaps that reseed pairs 0 to 3, each followed by frames at one strobe spacing."""
    rng = case.random

    # Pairs 0/1 and 2/3 carry the same gain, so an exchange of their axes keeps each loop stable.
    tables = axis_route([1, 0, 3, 2, 4, 5, 6, 7]), axis_route(range(PAIRS))
    frame = first

    def run(count, spacing):
        nonlocal frame
        for _ in range(count):
            case.frame(sense(rng, axes, frame, taus), gap=spacing or rng.randint(4, 9))
            frame += 1

    # the carrier reseeds, the frames after it come at one spacing, then at mixed ones
    for n, spacing in enumerate((4, 5, 6, 7, 8, 9, None)):
        config = config.copy()
        config.route = tables[n % 2]
        case.configure(config)
        run(1, 4)
        case.commit(strobing=True)
        run(12 if spacing else 30, spacing)


def check_drift(case, axes):
    evens = [[o.pos for o in outputs[0::2]] for outputs in case.outputs]
    odds = [[o.pos for o in outputs[1::2]] for outputs in case.outputs]
    for p in range(4):
        open_loop = abs(rnd(axes[p].position * axes[p].error, 40))
        tail = [abs(frame[p] - axes[p].position) for frame in evens[-10:]]
        assert max(tail) - min(tail) <= (abs(axes[p].position) >> 29) + 1, (p, tail)
        assert tail[-1] < 0.8 * open_loop, (p, tail[-1], open_loop)
    for p in (4, 5):
        assert abs(odds[-1][p] - evens[-1][p]) <= 1, (p, odds[-1][p] - evens[-1][p])


def cross(size):
    case = Case("cross", 105, "cross coordinates taken from slots of the other lane", size)
    if size.lanes == 4:
        case.summary = "cross coordinates taken from slots of each other lane"
    rng = case.random
    shift = 10
    cell = 1 << (shift + 8)
    axes = [Axis(position=rng.randint(-4 * cell, 4 * cell), velocity=rng.choice([-1, 1]) * rng.randint(cell // 16, cell // 6),
                 offset=rng.randint(-100, 100), noise=2)
            for _ in range(PAIRS)]

    def settings():
        config = Config(lanes=case.lanes, run=1, route=axis_route(rng.sample(range(PAIRS), PAIRS)))
        for s in range(CHANNELS):
            lane = size.lane(s)
            other = size.slots * ((lane + 1 + s % (size.lanes - 1)) % size.lanes)
            config.slots[s] = SlotConfig(
                g_en=1, g_base=32 * rng.randrange(2), g_ulog=2, g_vlog=3, g_ushift=shift + rng.randint(0, 2),
                g_vshift=shift + rng.randint(-1, 1), m_en=1, m_base=16 * rng.randrange(2), m_log=4,
                m_shift=shift + rng.randint(-1, 1), cross=other + rng.randrange(size.slots), k=rng.randrange(4))
        config.pairs = [PairConfig(alpha=rng.randint(1 << 12, 1 << 17), gain=-rng.randint(0, 4096))
                        for _ in range(PAIRS)]
        return config

    start(case, settings(), range(64), range(32))
    for frame in range(24):
        case.frame(sense(rng, axes, frame))
    case.configure(settings())
    case.commit(strobing=True)
    for frame in range(24, 48):
        case.frame(sense(rng, axes, frame))
    return case


def cross_token(size):
    case = Case("cross_token", 109, "commits carried by frames whose slots take every cross slot, coordinate bits 0 to 26 in the mirror fraction and index", size)
    rng = case.random

    # p0 positive and p1 negative, so every step of a fraction moves the correction
    def mirror_word(bits):
        return rng.randrange(1 << 15) | (rng.randrange(1 << 15) | 1 << 15) << 16

    case.wait_idle()
    fill_maps(case, (), range(16), mirror_word)

    # The token frame takes its cross slots from the shadow copy, so each
    # commit moves every cross slot and the window of coordinate bits.
    config = Config(lanes=case.lanes, run=1, route=route_for(list(range(CHANNELS))))
    config.pairs = [PairConfig(alpha=rng.randint(1 << 12, 1 << 17)) for _ in range(PAIRS)]
    for commit in range(32):
        shift = commit % 16
        for s in range(CHANNELS):
            config.slots[s] = SlotConfig(m_en=1, m_log=4, m_shift=shift, cross=(s + 5 * commit + 3) % CHANNELS)
        case.configure(config)
        case.commit(strobing=commit > 0)
        config = config.copy()
        span = 8 << (shift + 8)
        for _ in range(2):
            case.frame([(rng.randrange(-span, span), rng.randint(0, 255)) for _ in range(CHANNELS)])
    return case


def saturation(size):
    case = Case("saturation", 106, "positions near +-2^39 with corrections, drift and offsets beyond 40 bits", size)
    rng = case.random
    fast = 1 << 30

    def channels(frame):
        near_top = TOP - fast * (3 - frame % 4) - rng.randint(0, 1 << 12)
        near_bottom = BOTTOM + fast * (3 - frame % 4) + rng.randint(0, 1 << 12)
        words = [
            (near_top, 255), (near_top - 5000, 200),                          # rising into the top
            (near_bottom, 255), (near_bottom + 5000, 180),                    # falling into the bottom
            (TOP, rng.randint(0, 255)), (BOTTOM, rng.randint(0, 255)),        # difference saturates high
            (BOTTOM, rng.randint(0, 255)), (TOP, rng.randint(0, 255)),        # difference saturates low
            (TOP - rng.randint(0, 1 << 20), 0), (TOP - (1 << 24), 0),
            (BOTTOM + rng.randint(0, 1 << 20), 0), (BOTTOM + (1 << 24), 0),
            (TOP - (1 << 34), 128), (TOP - (1 << 34) - (1 << 20), 128),        # drift ratio at its limits
            (BOTTOM + (1 << 34), 128), (BOTTOM + (1 << 34) - (1 << 20), 128),
        ]
        if frame % 7 == 3:
            words[9] = (BOTTOM if frame % 2 else TOP, 255)                     # full-scale step
        return words

    high = (0x7FFF << 48 | 0x7FFF << 32 | 0x7FFF << 16 | 0x7FFF)
    low = (0x8000 << 48 | 0x8000 << 32 | 0x8000 << 16 | 0x8000)
    case.wait_idle()
    for lane in range(case.lanes):
        case.map_write(lane << 16 | 0, high)
        case.map_write(lane << 16 | 1, low)
        case.map_write(lane << 16 | 2, 0x8000 << 48 | 0x7FFF << 32 | 0x8000 << 16 | 0x7FFF)
        case.map_write(lane << 16 | 3, rng.getrandbits(64))
        case.map_write(lane << 16 | 1 << 12 | 0, 0x7FFF7FFF)
        case.map_write(lane << 16 | 1 << 12 | 1, 0x80008000)
        case.map_write(lane << 16 | 1 << 12 | 2, 0x80007FFF)
        case.map_write(lane << 16 | 1 << 12 | 3, rng.getrandbits(32))

    # every slot reads word 0 (top) or 1 (bottom) of each map
    def slot(word, k, cross=0):
        return SlotConfig(g_en=1, g_base=word, g_ulog=0, g_vlog=0, m_en=1, m_base=word, m_log=0,
                          cross=cross, k=k)

    config = Config(lanes=case.lanes, run=1, route=route_for(list(range(CHANNELS))))
    config.slots = [slot(0, 2), slot(0, 2), slot(1, 2), slot(1, 2), slot(0, 5), slot(1, 5), slot(1, 5), slot(0, 5),
                    slot(2, 3), slot(3, 3), slot(2, 3), slot(3, 3), slot(0, 4), slot(0, 4), slot(1, 4), slot(1, 4)]
    config.pairs = [PairConfig(alpha=1 << 17, gain=0), PairConfig(alpha=1 << 17, gain=0),
                    PairConfig(alpha=(1 << 18) - 1, gain=-(1 << 17)), PairConfig(alpha=(1 << 18) - 1, gain=(1 << 17) - 1),
                    PairConfig(alpha=1 << 16, gain=-3000), PairConfig(alpha=1 << 16, gain=3000),
                    PairConfig(alpha=1 << 15, gain=(1 << 17) - 1), PairConfig(alpha=1 << 15, gain=-(1 << 17))]
    case.configure(config)
    case.commit()
    for frame in range(24):
        case.frame(channels(frame))

    # exchange top and bottom channels so the handover offsets span the full range
    source = [2, 3, 0, 1, 5, 4, 7, 6, 10, 11, 8, 9, 14, 15, 12, 13]
    config = config.copy()
    config.route = route_for(source)
    case.configure(config)
    case.commit(strobing=True)
    for frame in range(24, 60):
        case.frame(channels(frame))

    seen = {o.pos for outputs in case.outputs for o in outputs}
    assert TOP in seen and BOTTOM in seen
    return case


def overrun(size):
    case = Case("overrun", 107, "early strobes between frames are dropped and set the overrun flag", size)
    rng = case.random
    axes = [Axis(position=rng.randint(-1 << 32, 1 << 32), velocity=rng.randint(-1000, 1000),
                 error=rng.randint(-(1 << 24), 1 << 24), offset=rng.randint(-300, 300), noise=4)
            for _ in range(PAIRS)]
    config = Config(lanes=case.lanes, run=1, route=axis_route(rng.sample(range(PAIRS), PAIRS)))
    config.slots = [mapped_slot(rng, 1, 1, range(14, 24)) for _ in range(CHANNELS)]
    config.pairs = [PairConfig(alpha=rng.randint(1 << 12, 1 << 17), gain=-rng.randint(0, 64)) for _ in range(PAIRS)]
    start(case, config, range(32), range(16))

    # one early strobe after each listed frame, none while the clearing commit is outstanding
    gaps = (list(range(1, size.frame)) * 8)[:7] + [size.frame - 1]
    rng.shuffle(gaps)
    early = dict(zip([1, 5, 9, 13, 17, 26, 30, 34], gaps))
    for frame in range(40):
        case.frame(sense(rng, axes, frame), gap=size.frame + (not (frame - 1 in early or frame % 3)))
        if frame in early:
            case.early(early[frame])
        if frame == 20:
            config = config.copy()
            config.overrun_clear = 1
            case.configure(config)
            case.commit(strobing=True)
    assert case.unit.overrun
    return case


def reset(size):
    case = Case("reset", 108, "core reset under traffic and during a ramp, re-commit, first frame after reset", size)
    rng = case.random
    axes = [Axis(position=rng.randint(-1 << 33, 1 << 33), velocity=rng.randint(-3000, 3000),
                 error=rng.randint(-(1 << 25), 1 << 25), offset=rng.randint(-900, 900), noise=5)
            for _ in range(PAIRS)]
    config = Config(lanes=case.lanes, run=1, route=axis_route(range(PAIRS)))
    config.slots = [mapped_slot(rng, 2, 2, range(8, 26), [6]) for _ in range(CHANNELS)]
    config.pairs = [PairConfig(alpha=rng.randint(1 << 12, 1 << 17), gain=-rng.randint(0, 100)) for _ in range(PAIRS)]
    start(case, config, range(64), range(32))

    frame = 0

    def run(count):
        nonlocal frame
        for _ in range(count):
            case.frame(sense(rng, axes, frame))
            frame += 1

    run(16)
    config = config.copy()
    config.route = axis_route([1, 0, 3, 2, 4, 5, 7, 6])
    case.configure(config)
    case.commit(strobing=True)
    run(8)

    # reset during the ramp, then commit the kept shadow copy
    case.core_reset(3)
    case.commit()
    run(20)
    assert all(o.flag for o in case.outputs[23][0:4]) and not any(o.flag for o in case.outputs[24])

    config = config.copy()
    config.route = axis_route([7, 6, 5, 4, 3, 2, 1, 0])
    case.configure(config)
    case.core_reset(2)
    case.commit()
    run(16)
    return case


# SATURATED_CLEAR
# Grating word 0 of each lane adds 0x7FFF to every slot. Both slots of a pair
# see the same position, with tau 0, alpha 0 and gain 0, so each output is
# its position plus 0x7FFF, and a pair within 0x7FFF of the top clips.

HIGH_WORD = 0x7FFF << 48 | 0x7FFF << 32 | 0x7FFF << 16 | 0x7FFF
ALL_PAIRS = range(PAIRS)


def lane_pairs(size):
    return [range(lane * size.lane_pairs, (lane + 1) * size.lane_pairs) for lane in range(size.lanes)]
FLAGS = STATUS_OVERRUN | STATUS_SATURATED


def flag_start(case, **clears):
    config = Config(lanes=case.lanes, run=1, route=route_for(list(range(CHANNELS))), **clears)
    config.slots = [SlotConfig(g_en=1) for _ in range(CHANNELS)]
    case.wait_idle()
    for lane in range(case.lanes):
        case.map_write(lane << 16, HIGH_WORD)
    case.configure(config)
    case.commit()
    return config


def flag_frame(case, clipping=()):
    """One frame in which the pairs listed in clipping sit just below the top."""
    rng = case.random
    channels = []
    for p in range(PAIRS):
        if p in clipping:
            level = TOP - rng.randint(0, 1 << 12)
        else:
            level = rng.randint(-(1 << 38), 1 << 38)
        channels += [(level, 0), (level, 0)]
    outputs = case.frame(channels)
    assert case.unit.saturated or not clipping
    return outputs


def flags_set(case):
    """Set both flags, then check them once every output is out."""
    flag_frame(case, ALL_PAIRS)
    case.early(case.random.randint(1, case.size.frame - 1))
    flag_frame(case)
    assert case.status() & FLAGS == FLAGS


def flags_clear(case, config):
    """A lone commit with overrun_clear, then the settings of config back in the shadow copy."""
    clearing = config.copy()
    clearing.overrun_clear, clearing.saturated_clear = 1, 0
    case.configure(clearing)
    case.commit()
    assert case.status() & FLAGS == 0
    case.configure(config)


def satclear_clip(size):
    case = Case("satclear_clip", 109, "saturated_clear with clipped outputs in the frame ahead of the token and in the token's own frame", size)
    config = flag_start(case)
    flag_frame(case)
    flags_set(case)

    config = config.copy()
    config.saturated_clear = 1
    case.configure(config)
    assert case.read(NODE_CONTROL, CONTROL) == 0x5

    # clip ahead of the token in each lane, then the token's own frame clean
    lanes = lane_pairs(size)
    for pairs in lanes + [ALL_PAIRS]:
        flag_frame(case, pairs)
        case.commit(strobing=True)
        flag_frame(case)
        flag_frame(case)
        assert case.status() & FLAGS == STATUS_OVERRUN

    # clip in the token's own frame, with the frame ahead clean or clipped
    for ahead, own in [((), pairs) for pairs in lanes] + [(lanes[-1], lanes[0])]:
        flag_frame(case, ahead)
        case.commit(strobing=True)
        flag_frame(case, own)
        flag_frame(case)
        assert case.status() & FLAGS == FLAGS
        case.commit()
        assert case.status() & FLAGS == STATUS_OVERRUN

    # token alone after a clipped frame
    flag_frame(case, ALL_PAIRS)
    case.commit()
    flag_frame(case)
    assert case.status() & FLAGS == STATUS_OVERRUN

    # a commit without either bit keeps SATURATED
    config = config.copy()
    config.saturated_clear = 0
    case.configure(config)
    flag_frame(case, ALL_PAIRS)
    case.commit(strobing=True)
    flag_frame(case)
    assert case.status() & FLAGS == FLAGS
    return case


def satclear_both(size):
    case = Case("satclear_both", 110, "saturated_clear and overrun_clear together, and each alone", size)
    config = flag_start(case)
    flag_frame(case)

    # the first and the last lane
    edges = lane_pairs(size)[0], lane_pairs(size)[-1]
    for overrun_clear, saturated_clear, left in ((1, 1, 0), (1, 0, 0), (0, 1, STATUS_OVERRUN), (1, 1, 0)):
        flags_set(case)
        config = config.copy()
        config.overrun_clear, config.saturated_clear = overrun_clear, saturated_clear
        case.configure(config)
        assert case.read(NODE_CONTROL, CONTROL) == 1 | overrun_clear << 1 | saturated_clear << 2
        flag_frame(case, edges[overrun_clear])
        case.commit(strobing=True)
        flag_frame(case)
        assert case.status() & FLAGS == left

        # the token's own frame clips again
        case.commit(strobing=True)
        flag_frame(case, edges[saturated_clear])
        assert case.status() & FLAGS == STATUS_SATURATED | left
    return case


def satclear_drop(size):
    case = Case("satclear_drop", 111, "dropped strobes on each side of the entry of a commit with saturated_clear", size)
    rng = case.random
    config = flag_start(case, saturated_clear=1)
    flag_frame(case)
    flags_set(case)

    # a drop just ahead of the carrier, one just behind it, and a drop ahead of a lone token
    for gap in DROP_GAPS[size.lanes]:
        flags_clear(case, config)
        flag_frame(case, ALL_PAIRS)
        case.commit(strobing=True)
        case.early(gap)
        flag_frame(case)
        assert case.status() & FLAGS == STATUS_OVERRUN

        flags_clear(case, config)
        flag_frame(case, ALL_PAIRS)
        case.commit(strobing=True)
        flag_frame(case)
        case.early(gap)
        flag_frame(case)
        assert case.status() & FLAGS == STATUS_OVERRUN

        flags_clear(case, config)
        flag_frame(case, ALL_PAIRS)
        case.early(rng.randint(1, size.frame - 1))
        case.commit()
        flag_frame(case)
        assert case.status() & FLAGS == STATUS_OVERRUN
    return case


def satclear_refused(size):
    case = Case("satclear_refused", 112, "CONTROL writes of saturated_clear refused behind a COMMIT, and the ID", size)
    assert case.read(NODE_CONTROL, ID) == 0x5F30 + size.lanes
    config = flag_start(case)
    flag_frame(case)
    flags_set(case)

    # setting the bit behind a COMMIT is refused, so neither commit clears the flag
    set_bit = ring_write(NODE_CONTROL, CONTROL, 0x5)
    case.commit(behind=[set_bit, ring_read(NODE_CONTROL, CONTROL)])
    assert case.status() & (FLAGS | STATUS_REFUSED) == FLAGS | STATUS_REFUSED
    assert case.read(NODE_CONTROL, CONTROL) == 0x1
    case.ring(ring_write(NODE_CONTROL, STATUS, STATUS_REFUSED))
    flag_frame(case)
    case.commit(strobing=True, behind=[set_bit])
    flag_frame(case)
    assert case.status() & (FLAGS | STATUS_REFUSED) == FLAGS | STATUS_REFUSED
    case.ring(ring_write(NODE_CONTROL, STATUS, STATUS_REFUSED))
    case.commit()
    assert case.status() & (FLAGS | STATUS_REFUSED) == FLAGS

    # set, then cleared behind the COMMIT: the commit still carries the bit
    case.ring(set_bit)
    assert case.read(NODE_CONTROL, CONTROL) == 0x5
    case.commit(behind=[ring_write(NODE_CONTROL, CONTROL, 0x1), ring_write(NODE_CONTROL, CONTROL, 0x7)])
    assert case.status() & (FLAGS | STATUS_REFUSED) == STATUS_OVERRUN | STATUS_REFUSED
    assert case.read(NODE_CONTROL, CONTROL) == 0x5
    flag_frame(case, ALL_PAIRS)
    case.commit(strobing=True, behind=[ring_write(NODE_CONTROL, CONTROL, 0x1)])
    flag_frame(case, lane_pairs(size)[-1])
    assert case.status() & (FLAGS | STATUS_REFUSED) == FLAGS | STATUS_REFUSED
    case.ring(ring_write(NODE_CONTROL, STATUS, STATUS_REFUSED))
    assert case.read(NODE_CONTROL, CONTROL) == 0x5
    assert case.read(NODE_CONTROL, ID) == 0x5F30 + size.lanes
    return case


def satclear_ring_reset(size):
    case = Case("satclear_ring_reset", 113, "saturated_clear kept in the shadow copy through ring resets alone", size)
    config = flag_start(case)
    flag_frame(case)
    flags_set(case)

    # the bit written but not committed, then a ring reset
    config = config.copy()
    config.saturated_clear = 1
    case.configure(config)
    case.ring_reset(3)
    assert case.read(NODE_CONTROL, CONTROL) == 0x5
    assert case.status() & FLAGS == FLAGS
    case.commit()
    assert case.status() & FLAGS == STATUS_OVERRUN

    # committed once, then a ring reset that also clears REFUSED
    flag_frame(case, ALL_PAIRS)
    case.commit(behind=[ring_write(NODE_CONTROL, CONTROL, 0x1)])
    flag_frame(case, lane_pairs(size)[0])
    assert case.status() & (FLAGS | STATUS_REFUSED) == FLAGS | STATUS_REFUSED
    case.ring_reset(2)
    assert case.read(NODE_CONTROL, CONTROL) == 0x5
    assert case.status() & (FLAGS | STATUS_REFUSED) == FLAGS
    flag_frame(case, lane_pairs(size)[-1])
    case.commit(strobing=True)
    flag_frame(case)
    assert case.status() & FLAGS == STATUS_OVERRUN
    return case


HAND_WRITTEN = "The bad inputs of the layout checks"
CASES = [workload, handover, commit, drift, cross, cross_token, saturation, overrun, reset,
         satclear_clip, satclear_both, satclear_drop, satclear_refused, satclear_ring_reset]


def build(lanes):
    """Write every case at a lane count, and return its lines of the case list."""
    size = Size(lanes)
    directory = os.path.normpath(os.path.join(CASE_DIRECTORY, LANE_FOLDERS[lanes]))
    os.makedirs(directory, exist_ok=True)
    lines = []
    for builder in CASES:
        case = builder(size)
        case.write(directory)
        lines.append(f"* ``{case.name}`` ({case.frames} frames): {case.summary}.")
        print(f"{lanes} lanes {case.name:20s} {case.frames:4d} frames {len(case.ops):5d} operations")
    return lines


def main():
    two_lanes = build(2)
    four_lanes = build(4)

    # the paragraphs after the case lists are written by hand and kept
    readme = os.path.join(os.path.normpath(CASE_DIRECTORY), "README.rst")
    kept = ""
    if os.path.exists(readme):
        with open(readme) as handle:
            text = handle.read().rstrip("\n")
        start = text.find(HAND_WRITTEN)
        if start < 0:
            raise SystemExit(f"{readme}: no paragraph starts with '{HAND_WRITTEN}'")
        kept = "\n\n" + text[start:]
    with open(readme, "w") as handle:
        handle.write("Test cases\n==========\n\n"
                     "The testbench cases in this folder are generated by ``python3 model/gen_cases.py`` from the\n"
                     "reference model and must not be edited by hand. Each case is an operation list\n"
                     "(``NAME.ops.hex``) and the expected outputs (``NAME.exp.hex``, 16 lines per frame).\n"
                     "A register read in the operation list carries the value that the model gives and\n"
                     "the bits that the testbench checks.\n\n"
                     + "\n".join(two_lanes) + "\n\n"
                     "The same generator writes the cases of the four-lane derivative into ``x4/``, under\n"
                     "the same names and in the same formats. Their strobes come every 4 cycles unless\n"
                     "a frame gives a longer gap.\n\n"
                     + "\n".join(four_lanes) + kept + "\n")


if __name__ == "__main__":
    main()
