import functools
import glob
import inspect
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sfu_model import (CHANNELS, COMMIT, CONTROL, ID, NODE_CONTROL, NODE_ROUTE, OP_COMMIT, OP_EARLY, OP_END, OP_FRAME,
                       OP_READ, OP_RING, PAIRS, ROUTE_LO, STATUS, STATUS_OVERRUN, STATUS_REFUSED, STATUS_SATURATED,
                       Config, PairConfig, SlotConfig, Size, Unit, decode_op, decode_ring_word, encode_op, filter_step,
                       lerp, map_node, permutation, read_payload, replay, ring_read, ring_write, rnd, route_for)

CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CASE_FOLDERS = {2: "", 4: "x4"}
LANE_COUNTS = (2, 4)


# HELPERS

def load(config):
    unit = Unit(config.lanes)
    for word in config.ring_words():
        assert unit.ring(word) >> 47
    unit.ring(ring_write(NODE_CONTROL, COMMIT, 0))
    return unit


def still(positions, taus=None):
    """Channel words for fixed positions, positions[c] for channel c."""
    return [(pos, 0 if taus is None else taus[c]) for c, pos in enumerate(positions)]


def drift_residuals(position, error, gain, alpha=1 << 16, frames=200, lanes=2):
    """Distance of the interferometer slot output from the true position, frame by frame."""
    config = Config(lanes=lanes, run=1, pairs=[PairConfig(alpha=alpha, gain=gain) for _ in range(PAIRS)])
    unit = load(config)
    channels = []
    for p in range(PAIRS):
        channels += [position + round(position * error), position]
    return [abs(unit.frame(still(channels))[0].pos - position) for _ in range(frames)]


def loop_gain_for(position, loop_gain):
    return -round(loop_gain * 2 ** 42 / abs(position))


# TESTS

def test_lane_count():
    assert [(size.slots, size.frame, size.lane_pairs, size.map_node, size.ring_latency, size.id_value)
            for size in (Size(2), Size(4))] == [(8, 8, 4, 4, 5, 0x5F32), (4, 4, 2, 6, 7, 0x5F34)]
    for lanes in (0, 1, 3, 8):
        try:
            Size(lanes)
        except ValueError:
            continue
        raise AssertionError(f"{lanes} lanes taken")


def test_slot_order(lanes):
    size = Size(lanes)
    order = size.output_order()
    assert sorted(sum(order, [])) == list(range(CHANNELS))
    for cycle, slots in enumerate(order):
        assert [size.lane(s) for s in slots] == list(range(lanes))
        assert all(size.entry_cycle(s) == 2 + cycle for s in slots)

    # each pair in one lane, its interferometer slot one cycle ahead
    for p in range(PAIRS):
        assert size.lane(2 * p) == size.lane(2 * p + 1)
        assert size.entry_cycle(2 * p + 1) == size.entry_cycle(2 * p) + 1
    assert max(size.entry_cycle(s) for s in range(CHANNELS)) == {2: 9, 4: 5}[lanes]


def test_register_map(lanes):
    size = Size(lanes)
    config = Config(lanes=lanes, run=0)
    for s in range(CHANNELS):
        config.slots[s] = SlotConfig(g_base=s, m_base=s, k=s)
    for p in range(PAIRS):
        config.pairs[p] = PairConfig(alpha=p + 1, gain=-p - 1)
    unit = load(config)

    def read(node, address):
        return decode_ring_word(unit.ring(ring_read(node, address)))[4]

    for s in range(CHANNELS):
        node, i = 2 + s // size.slots, s % size.slots
        assert read(node, 2 * i) >> 18 & 511 == s and read(node, 2 * i + 1) & 15 == s, s
    for p in range(PAIRS):
        node, j = 2 + p // size.lane_pairs, p % size.lane_pairs
        assert read(node, 0x010 + 2 * j) == p + 1 and read(node, 0x011 + 2 * j) == (-p - 1) & 0x3FFFF, p

    # addresses past a lane's own slots and pairs read 0 and ignore writes
    for node in range(2, 2 + lanes):
        for address in list(range(2 * size.slots, 0x010)) + list(range(0x010 + size.slots, 0x020)):
            unit.ring(ring_write(node, address, 0xFFFFFFFF))
            assert read(node, address) == 0, (node, address)
    assert read(NODE_CONTROL, ID) == 0x5F30 + lanes

    # the map node follows the last lane node, and no node is served beyond it
    unit.ring(ring_write(size.map_node, 0, 0x31234))
    assert read(size.map_node, 0) == 0x31034
    assert not unit.ring(ring_read(size.map_node + 1, 0)) >> 47


def test_maps_per_lane(lanes):
    unit = Unit(lanes)
    for lane in range(4):
        unit.map_write(lane << 16 | 7, 0x1111 * (lane + 1))
        unit.map_write(lane << 16 | 1 << 12 | 7, 0x2222 * (lane + 1))
    assert len(unit.grating) == len(unit.mirror) == lanes

    # read back through the ring, lane by lane
    node = map_node(lanes)
    for lane in range(lanes):
        for mirror, value in ((0, 0x1111), (1, 0x2222)):
            unit.ring(ring_write(node, 0, lane << 16 | mirror << 12 | 7))
            unit.ring(ring_write(node, 3, 2))
            assert decode_ring_word(unit.ring(ring_read(node, 4)))[4] == value * (lane + 1), (lane, mirror)

    # each slot corrects from its own lane's grating map
    config = Config(lanes=lanes, run=1)
    config.slots = [SlotConfig(g_en=1, g_base=7) for _ in range(CHANNELS)]
    unit.shadow.update(config.registers())
    unit.commit()
    outputs = unit.frame([(0, 0)] * CHANNELS)
    assert [o.pos for o in outputs] == [0x1111 * (Size(lanes).lane(s) + 1) for s in range(CHANNELS)]


def test_benes_round_trip():
    rng = random.Random(1)
    for _ in range(2000):
        source = rng.sample(range(CHANNELS), CHANNELS)
        route = route_for(source)
        assert 0 <= route < 1 << 56
        assert permutation(route) == source
    for _ in range(500):
        source = permutation(rng.getrandbits(56))
        assert sorted(source) == list(range(CHANNELS))
        assert permutation(route_for(source)) == source
    assert permutation(0) == list(range(CHANNELS))


def test_register_round_trip(lanes):
    rng = random.Random(2)
    config = Config(lanes=lanes, run=1, overrun_clear=1, saturated_clear=1, route=rng.getrandbits(56))
    config.slots = [SlotConfig(*(rng.randrange(1 << width) for width in (1, 9, 4, 4, 5, 5, 1, 9, 4, 5, 4, 4)))
                    for _ in range(CHANNELS)]
    config.pairs = [PairConfig(alpha=rng.randrange(1 << 18), gain=rng.randrange(-(1 << 17), 1 << 17))
                    for _ in range(PAIRS)]
    assert load(config).active == config
    config.overrun_clear = 0
    unit = load(config)
    assert unit.active == config
    assert decode_ring_word(unit.ring(ring_read(NODE_CONTROL, CONTROL)))[4] == 0x5


def test_lerp_bounds():
    rng = random.Random(3)
    corners = [-(1 << 15), -1, 0, 1, (1 << 15) - 1]
    values = [(p, q) for p in corners for q in corners]
    values += [(rng.randrange(-(1 << 15), 1 << 15), rng.randrange(-(1 << 15), 1 << 15)) for _ in range(3000)]
    for p, q in values:
        assert lerp(p, q, 0) == p
        for f in range(256):
            assert min(p, q) <= lerp(p, q, f) <= max(p, q), (p, q, f)


def test_drift_loop_stable_both_signs(lanes):
    position, error = 13 << 27, 2 ** -13
    open_loop = round(position * error)
    for loop_gain in (0.0, 0.25, 0.9):
        gain = loop_gain_for(position, loop_gain)
        assert gain <= 0
        for sign in (1, -1):
            residuals = drift_residuals(sign * position, error, gain, lanes=lanes)
            tail = residuals[-20:]
            assert max(tail) - min(tail) <= (position >> 29) + 1, (loop_gain, sign, tail)
            assert tail[-1] <= open_loop / (1 + loop_gain) + (position >> 29) + 1, (loop_gain, sign, tail[-1])


def test_dead_band():
    for alpha in (1 << 10, 1 << 13, 1 << 17, (1 << 18) - 1):
        for d in (37, -37, 0, (1 << 23) - 1, -(1 << 23)):
            for start in (-(1 << 20), 1 << 20):
                state = (d << 18) + start
                if not -(1 << 41) <= state < 1 << 41:
                    continue
                for _ in range(200000):
                    following = filter_step(state, d, alpha, False)
                    if following == state:
                        break
                    state = following
                else:
                    raise AssertionError(f"filter still moving, alpha {alpha} d {d}")
                assert abs(state - (d << 18)) * alpha <= 1 << 17, (alpha, d, state)
                assert abs(rnd(state, 18) - d) <= 1, (alpha, d, state)


def ratio_rule_misses(unit, gap):
    """Even-slot outputs that break the drift ratio rule, over frames with
    reseeds (run switched off and on) in single and consecutive frames."""
    rng = random.Random(5)
    alpha, gain = 3 << 16, -700
    reseeds = {0, 12, 13, 27}
    config = Config(lanes=unit.size.lanes, run=1, pairs=[PairConfig(alpha=alpha, gain=gain) for _ in range(PAIRS)])
    for word in config.ring_words():
        unit.ring(word)

    # the rule written out once more: frame n applies q(n-2), or 0 after a reseed in n or n-1
    state, ratios, misses = [0] * PAIRS, [[] for _ in range(PAIRS)], []
    for n in range(40):
        if n in reseeds:
            for run in (0, 1):
                unit.ring(ring_write(NODE_CONTROL, CONTROL, run))
                unit.commit()
        positions = []
        for p in range(PAIRS):
            even = (p - 4) * (1 << 31) + rng.randint(-(1 << 12), 1 << 12) + (1 << 30)
            positions += [even, even - rng.randint(-(1 << 20), 1 << 20)]
        outputs = unit.frame(still(positions), gap)

        for p in range(PAIRS):
            even, odd = positions[2 * p], positions[2 * p + 1]
            applied = 0 if n in reseeds or n - 1 in reseeds else ratios[p][n - 2]
            xd = even + rnd(abs(even) * applied, 30)
            d = max(min(xd - odd, (1 << 23) - 1), -(1 << 23))
            state[p] = d << 18 if n in reseeds else state[p] + rnd(alpha * ((d << 18) - state[p]), 18)
            ratios[p].append(max(min(rnd(gain * rnd(state[p], 18), 12), (1 << 17) - 1), -(1 << 17)))
            if outputs[2 * p].pos != xd:
                misses.append((n, p))
    return misses


def test_drift_ratio_rule(lanes):
    size = Size(lanes)
    assert not ratio_rule_misses(Unit(lanes), size.frame)
    if lanes == 4:
        # a ratio from before the reseed in frame 28, and q(n-3) in steady frames
        misses = {n for n, _ in ratio_rule_misses(StaleLoop(lanes, "drift ratio"), size.frame)}
        assert {2, 28} <= misses and not misses & {0, 1, 12, 13, 14, 27}, sorted(misses)


def test_handover_continuity(lanes):
    positions = [(c // 2 - 4) * (1 << 26) + 1000 * c for c in range(CHANNELS)]
    config = Config(lanes=lanes, run=1, route=route_for(list(range(CHANNELS))))
    for s, slot in enumerate(config.slots):
        slot.k = 3
    config.pairs = [PairConfig(alpha=1 << 16, gain=-200) for _ in range(PAIRS)]
    unit = load(config)
    for _ in range(6):
        before = unit.frame(still(positions))

    swapped = [2, 1, 0, 3] + [6, 7, 4, 5] + list(range(8, CHANNELS))
    config.route = route_for(swapped)
    for word in config.ring_words():
        unit.ring(word)
    unit.commit()
    ramp = [unit.frame(still(positions)) for _ in range(10)]
    for s in range(8):
        assert ramp[0][s].flag == 1 and ramp[0][s].pos == before[s].pos, s
        assert [frame[s].flag for frame in ramp] == [1] * 8 + [0] * 2, s
    for s in range(8, CHANNELS):
        assert not any(frame[s].flag for frame in ramp), s


def test_k_change_mid_ramp(lanes):
    positions = [(c // 2) * (1 << 24) for c in range(CHANNELS)]
    config = Config(lanes=lanes, run=1)
    for slot in config.slots:
        slot.k = 3
    unit = load(config)
    for _ in range(3):
        unit.frame(still(positions))

    config.route = route_for([2, 3, 0, 1] + list(range(4, CHANNELS)))
    unit.shadow.update(config.registers())
    unit.commit()
    flags = [unit.frame(still(positions))[0].flag for _ in range(2)]

    for slot in config.slots:
        slot.k = 0
    unit.shadow.update(config.registers())
    unit.commit()
    flags += [unit.frame(still(positions))[0].flag for _ in range(8)]
    assert flags == [1] * 8 + [0] * 2, flags

    config.route = route_for(list(range(CHANNELS)))
    unit.shadow.update(config.registers())
    unit.commit()
    outputs = [unit.frame(still(positions))[0] for _ in range(2)]
    assert [o.flag for o in outputs] == [1, 0]
    assert outputs[1].pos == positions[0]


def saturated(unit):
    return bool(decode_ring_word(unit.ring(ring_read(NODE_CONTROL, STATUS)))[4] & STATUS_SATURATED)


def test_saturated_flag(lanes):
    top, bottom = (1 << 39) - 1, -(1 << 39)
    unit = Unit(lanes)
    for lane in range(lanes):
        unit.map_write(lane << 16 | 0, 0x7FFF << 48 | 0x7FFF << 32 | 0x7FFF << 16 | 0x7FFF)
        unit.map_write(lane << 16 | 1, 0x8000 << 48 | 0x8000 << 32 | 0x8000 << 16 | 0x8000)
    config = Config(lanes=lanes, run=1, route=route_for(list(range(CHANNELS))))

    def commit(g_en=0, g_base=0, overrun_clear=0):
        config.slots = [SlotConfig(g_en=g_en, g_base=g_base) for _ in range(CHANNELS)]
        config.overrun_clear = overrun_clear
        unit.shadow.update(config.registers())
        unit.commit()

    commit()
    assert decode_ring_word(unit.ring(ring_read(NODE_CONTROL, ID)))[4] == {2: 0x5F32, 4: 0x5F34}[lanes]

    # exact limits do not set it
    for limit in (top, bottom, top):
        outputs = unit.frame([(limit, 0)] * CHANNELS)
        assert [o.pos for o in outputs] == [limit] * CHANNELS, limit
        assert not saturated(unit), limit

    # clipped at each sign, held over later frames
    for g_base, position in ((0, top - 10), (1, bottom + 10)):
        commit(g_en=1, g_base=g_base)
        outputs = unit.frame([(position, 0)] * CHANNELS)
        assert {o.pos for o in outputs} == {top if g_base == 0 else bottom}
        assert saturated(unit), g_base
        commit()
        unit.frame([(0, 0)] * CHANNELS)
        assert saturated(unit), g_base
        commit(overrun_clear=1)
        assert not saturated(unit), g_base

    # a commit without overrun_clear keeps it, core reset clears it
    commit(g_en=1, g_base=0)
    unit.frame([(top - 10, 0)] * CHANNELS)
    commit()
    assert saturated(unit)
    unit.core_reset()
    assert not saturated(unit)


def status(unit):
    return decode_ring_word(unit.ring(ring_read(NODE_CONTROL, STATUS)))[4]


def test_saturated_clear(lanes):
    top = (1 << 39) - 1
    unit = Unit(lanes)
    for lane in range(lanes):
        unit.map_write(lane << 16, 0x7FFF << 48 | 0x7FFF << 32 | 0x7FFF << 16 | 0x7FFF)
    config = Config(lanes=lanes, run=1)
    config.slots = [SlotConfig(g_en=1) for _ in range(CHANNELS)]
    both = STATUS_OVERRUN | STATUS_SATURATED

    def commit(overrun_clear, saturated_clear):
        config.overrun_clear, config.saturated_clear = overrun_clear, saturated_clear
        unit.shadow.update(config.registers())
        assert decode_ring_word(unit.ring(ring_read(NODE_CONTROL, CONTROL)))[4] == 1 | overrun_clear << 1 | saturated_clear << 2
        unit.commit()

    def set_flags():
        unit.frame([(top - 10, 0)] * CHANNELS)
        unit.early()
        assert status(unit) & both == both

    # each bit alone, both, neither
    commit(0, 0)
    for clears, left in (((0, 1), STATUS_OVERRUN), ((1, 0), 0), ((1, 1), 0), ((0, 0), both)):
        set_flags()
        commit(*clears)
        assert status(unit) & both == left, clears

    # the token's own frame sets it again, an overrun after the entry stays
    set_flags()
    commit(0, 1)
    unit.frame([(top - 10, 0)] * CHANNELS)
    assert status(unit) & both == both
    commit(1, 1)
    unit.early()
    assert status(unit) & both == STATUS_OVERRUN


def test_refused_and_ring_reset(lanes):
    unit = load(Config(lanes=lanes, run=0))
    unit.ring(ring_write(NODE_CONTROL, CONTROL, 0x4))
    unit.ring(ring_write(NODE_ROUTE, ROUTE_LO, 0x1234))
    for node, address in ((NODE_CONTROL, CONTROL), (NODE_CONTROL, COMMIT), (NODE_ROUTE, ROUTE_LO), (map_node(lanes), 0), (map_node(lanes), 3)):
        assert unit.ring(ring_write(node, address, 0x3), outstanding=True) >> 47
        assert status(unit) & STATUS_REFUSED
        unit.ring(ring_write(NODE_CONTROL, STATUS, STATUS_REFUSED))
    assert decode_ring_word(unit.ring(ring_read(NODE_CONTROL, CONTROL)))[4] == 0x4
    assert decode_ring_word(unit.ring(ring_read(NODE_ROUTE, ROUTE_LO)))[4] == 0x1234

    # writes to unused addresses and to STATUS are taken
    unit.ring(ring_write(NODE_CONTROL, 6, 1), outstanding=True)
    assert not status(unit) & STATUS_REFUSED
    unit.ring(ring_write(NODE_CONTROL, CONTROL, 0x1), outstanding=True)
    unit.ring(ring_write(NODE_CONTROL, STATUS, STATUS_REFUSED), outstanding=True)
    assert not status(unit) & STATUS_REFUSED

    # a ring reset keeps the shadow copy and the core flags
    unit.overrun = unit.saturated = True
    unit.ring(ring_write(NODE_CONTROL, CONTROL, 0x9), outstanding=True)
    unit.ring_reset()
    assert status(unit) == STATUS_OVERRUN | STATUS_SATURATED | 1
    assert decode_ring_word(unit.ring(ring_read(NODE_CONTROL, CONTROL)))[4] == 0x4
    unit.commit()
    assert status(unit) == STATUS_OVERRUN | 1


def test_replay_checks_reads(lanes):
    config = Config(lanes=lanes, run=0, saturated_clear=1)
    ops = [encode_op(OP_RING, 0, word) for word in config.ring_words()]
    ops.append(encode_op(OP_COMMIT, 2))
    ops.append(encode_op(OP_RING, 0, ring_write(NODE_CONTROL, CONTROL, 0x1)))
    good = read_payload(ring_read(NODE_CONTROL, CONTROL), 0x4, 0x7)
    assert replay(ops + [encode_op(OP_READ, 0, good), encode_op(OP_END)], lanes) == []

    # a wrong value, an empty mask, and a write where a read belongs are refused
    for payload in (read_payload(ring_read(NODE_CONTROL, CONTROL), 0x1, 0x7),
                    read_payload(ring_read(NODE_CONTROL, CONTROL), 0x4, 0),
                    read_payload(ring_write(NODE_CONTROL, CONTROL, 0), 0x4, 0x7)):
        try:
            replay(ops + [encode_op(OP_READ, 0, payload), encode_op(OP_END)], lanes)
        except ValueError:
            continue
        raise AssertionError(f"replay took read payload {payload:#x}")

    # without bit 1 of the COMMIT argument the CONTROL write is taken
    ops[len(config.ring_words())] = encode_op(OP_COMMIT, 0)
    try:
        replay(ops + [encode_op(OP_READ, 0, good), encode_op(OP_END)], lanes)
    except ValueError:
        return
    raise AssertionError("a CONTROL write after a plain commit was refused")


# STATE LOOPS AT FOUR-CYCLE FRAMES
# Each loop's fields, read by a slot or pair in one frame and written for its next.
LOOPS = {
    "previous sample and history": ("slot", ("prev", "history", "tag")),
    "filter state": ("pair", ("state",)),
    "last fused output": ("slot", ("last_out",)),
    "handover offset": ("slot", ("offset", "k")),
    "weight and ramp counter": ("slot", ("weight",)),
    "drift ratio": ("pair", ("ratio_last", "ratio_second", "reseed_last")),
}


class StaleLoop(Unit):
    """A unit whose loop closes in 8 cycles: a frame that follows the last one
    sooner reads the loop's fields as they were two frames back. Frames after
    any other operation are taken as late, as the testbench strobes them."""

    def __init__(self, lanes, loop):
        self.kind, self.fields = LOOPS[loop]
        self.late = True
        self.previous = None
        super().__init__(lanes)

    def _states(self):
        return self.slot_state if self.kind == "slot" else self.pair_state

    def _snapshot(self):
        return [{name: getattr(state, name) for name in self.fields} for state in self._states()]

    def ring(self, word, outstanding=False):
        self.late = True
        return super().ring(word, outstanding)

    def commit(self):
        self.late = True
        super().commit()

    def map_write(self, address, value):
        self.late = True
        super().map_write(address, value)

    def ring_reset(self):
        self.late = True
        super().ring_reset()

    def core_reset(self):
        self.late = True
        self.previous = None
        super().core_reset()

    def frame(self, channels, gap=None):
        current = self._snapshot()
        stale = self.previous if not self.late and gap is not None and gap < 8 else None
        if stale:
            for state, fields in zip(self._states(), stale):
                for name, value in fields.items():
                    setattr(state, name, value)
        outputs = super().frame(channels, gap)

        # a field that this frame did not write keeps its real value
        if stale:
            for state, fields, real in zip(self._states(), stale, current):
                for name, value in fields.items():
                    if getattr(state, name) == value:
                        setattr(state, name, real[name])
        self.previous = current
        self.late = False
        return outputs


def outputs_differ(ops, expected, unit):
    """(frame, slot) of each output in which a unit differs from the expected lines."""
    lines = replay(ops, unit.size.lanes, unit)
    return {divmod(n, CHANNELS) for n, (a, b) in enumerate(zip(lines, expected)) if a != b}


def frames_differ(ops, expected, unit):
    return sorted({frame for frame, _ in outputs_differ(ops, expected, unit)})


class ChangeLog(Unit):
    """Records, frame by frame, the slots whose source channel changes."""

    def __init__(self, lanes):
        super().__init__(lanes)
        self.changes = []

    def frame(self, channels, gap=None):
        tags = permutation(self.active.route)
        self.changes.append({s for s, state in enumerate(self.slot_state) if state.history and state.tag != tags[s]})
        return super().frame(channels, gap)


def source_changes(ops, lanes):
    unit = ChangeLog(lanes)
    replay(ops, lanes, unit)
    return unit.changes


def frame_gaps(ops):
    """Strobe gap of each frame, None for a frame that carries a commit or follows another operation."""
    gaps, late = [], True
    for line in ops:
        opcode, argument, _ = decode_op(line)
        if opcode == OP_FRAME:
            gaps.append(None if late else argument)
            late = False
        elif opcode != OP_EARLY:
            late = True
    return gaps


def test_stale_loops_pass_at_two_lanes():
    for name, ops, expected in case_files(2):
        for loop in LOOPS:
            assert replay(ops, 2, StaleLoop(2, loop)) == expected, (name, loop)


def test_four_lane_cases_catch_stale_loops():
    cases = {name: (ops, expected) for name, ops, expected in case_files(4)}
    missed = []
    for loop in LOOPS:
        caught = [name for name, (ops, expected) in cases.items() if frames_differ(ops, expected, StaleLoop(4, loop))]
        print(f"  stale {loop}: caught by {', '.join(caught) or 'no case'}")
        if "handover" not in caught and loop != "last fused output":
            missed.append(loop)

    # The last fused output is read only in the frame of a source change,
    # which carries a commit. The testbench strobes a carrier at least 7
    # cycles after the frame before, so no case reaches that loop at 4 cycles.
    assert not missed, f"the handover case misses stale {', '.join(missed)}"

    # every slot, through its own output, in the handover case
    ops, expected = cases["handover"]
    for loop in LOOPS:
        if loop != "last fused output":
            slots = {slot for _, slot in outputs_differ(ops, expected, StaleLoop(4, loop))}
            assert slots == set(range(CHANNELS)), f"stale {loop} is not seen in slots {set(range(CHANNELS)) - slots}"


def test_handover_case_changes_every_slot_in_consecutive_frames():
    ops, _ = case_file(4, "handover")
    changes = source_changes(ops, 4)
    gaps = frame_gaps(ops)
    for s in range(CHANNELS):
        consecutive = [n for n in range(1, len(changes)) if s in changes[n - 1] and s in changes[n]]
        followed = [n for n in range(len(changes) - 1) if s in changes[n] and gaps[n + 1] == 4]
        assert consecutive, f"slot {s} never changes source in two consecutive frames"
        assert followed, f"no full-rate frame follows a source change of slot {s}"


def test_drift_case_catches_stale_ratio_at_every_spacing():
    ops, expected = case_file(4, "drift")
    differ = set(frames_differ(ops, expected, StaleLoop(4, "drift ratio")))
    gaps = frame_gaps(ops)

    # The frame after a reseeding carrier applies 0, the stale unit a ratio
    # from before the reseed; 8 and 9 cycles are slow enough for the old lane.
    for spacing in (4, 5, 6, 7):
        hits = [n for n in range(1, len(gaps)) if gaps[n - 1] is None and gaps[n] == spacing and n in differ]
        assert hits, f"no reseed seen at a spacing of {spacing} cycles"
    for spacing in (8, 9):
        frames = [n for n in range(1, len(gaps)) if gaps[n - 1] is None and gaps[n] == spacing]
        assert frames, f"no frame {spacing} cycles after a reseeding carrier"


def case_files(lanes):
    names = sorted(glob.glob(os.path.join(CASE_DIRECTORY, CASE_FOLDERS[lanes], "*.ops.hex")))
    assert names, "no case files, run gen_cases.py first"
    for name in names:
        with open(name) as handle:
            ops = handle.read().split()
        with open(name.replace(".ops.hex", ".exp.hex")) as handle:
            expected = handle.read().split()
        yield os.path.basename(name)[:-len(".ops.hex")], ops, expected


def case_file(lanes, name):
    return next((ops, expected) for case, ops, expected in case_files(lanes) if case == name)


def test_case_files(lanes):
    for name, ops, expected in case_files(lanes):
        assert replay(ops, lanes) == expected, name


# RUNNER

def main():
    runs = []
    for name, test in globals().items():
        if name.startswith("test_") and callable(test):
            if "lanes" in inspect.signature(test).parameters:
                runs += [(f"{name} at {lanes} lanes", functools.partial(test, lanes)) for lanes in LANE_COUNTS]
            else:
                runs.append((name, test))
    failed = 0
    for name, test in runs:
        try:
            test()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
