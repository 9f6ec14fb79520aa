from dataclasses import dataclass, field, replace
from typing import NamedTuple

LANES = 2                          # the two-lane block, 4 for the derivative
CHANNELS = 16
PAIRS = CHANNELS // 2
COLUMNS = 7
ROWS = 8

# LANE COUNT

@dataclass(frozen=True)
class Size:
    lanes: int = LANES

    def __post_init__(self):
        if self.lanes not in (2, 4):
            raise ValueError(f"{self.lanes} lanes, the unit is built with 2 or 4")

    @property
    def slots(self):
        """Slots of one lane."""
        return CHANNELS // self.lanes

    @property
    def frame(self):
        """Frame period in core_clk cycles."""
        return CHANNELS // self.lanes

    @property
    def lane_pairs(self):
        return self.slots // 2

    @property
    def map_node(self):
        return 2 + self.lanes

    @property
    def ring_latency(self):
        return 3 + self.lanes

    @property
    def id_value(self):
        return 0x5F30 + self.lanes

    def lane(self, slot):
        return slot // self.slots

    def entry_cycle(self, slot):
        """Cycle after the strobe in which the slot enters its lane."""
        return 2 + slot % self.slots

    def output_order(self):
        """Slots that the lanes present together, cycle by cycle, at the latency of the first."""
        return [[lane * self.slots + i for lane in range(self.lanes)] for i in range(self.slots)]

    def slot_register(self, slot):
        """Ring node and SLOT_GRATING address of a slot."""
        return 2 + slot // self.slots, SLOT_GRATING + 2 * (slot % self.slots)

    def pair_register(self, pair):
        """Ring node and PAIR_ALPHA address of a pair."""
        return 2 + pair // self.lane_pairs, PAIR_ALPHA + 2 * (pair % self.lane_pairs)


# OPCODES
OP_END = 0
OP_RING = 1
OP_COMMIT = 2
OP_FRAME = 3
OP_MAPW = 4
OP_CORE_RESET = 5
OP_EARLY = 6
OP_WAIT_IDLE = 7
OP_RING_RESET = 8
OP_READ = 9


# NUMBER FORMATS

def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unsigned(value, width):
    return value & ((1 << width) - 1)


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def rnd(value, n):
    if n == 0:
        return value
    return (value + (1 << (n - 1))) >> n


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def lerp(p, q, f):
    return p + rnd((q - p) * f, 8)


def _width(value, width, name):
    if not fits(value, width):
        raise ArithmeticError(f"{name} = {value} exceeds {width} bits")
    return value


# PERMUTATION NETWORK

def _cell(route, column, row, a, b):
    if (route >> (ROWS * column + row)) & 1:
        return b, a
    return a, b


def benes(words, route, first=0, last=COLUMNS - 1, row=0):
    n = len(words)
    if n == 2:
        return list(_cell(route, first, row, words[0], words[1]))

    upper, lower = [], []
    for i in range(n // 2):
        a, b = _cell(route, first, row + i, words[2 * i], words[2 * i + 1])
        upper.append(a)
        lower.append(b)

    upper = benes(upper, route, first + 1, last - 1, row)
    lower = benes(lower, route, first + 1, last - 1, row + n // 4)

    out = []
    for i in range(n // 2):
        out.extend(_cell(route, last, row + i, upper[i], lower[i]))
    return out


def permutation(route):
    """Channel that each slot receives under a routing table."""
    return benes(list(range(CHANNELS)), route)


def route_for(source):
    """Routing table that gives slot j the channel source[j] (looping algorithm)."""
    if sorted(source) != list(range(CHANNELS)):
        raise ValueError(f"not a permutation: {source}")
    bits = {}
    _loop(list(source), 0, COLUMNS - 1, 0, bits)
    return sum(1 << (ROWS * column + row) for (column, row), bit in bits.items() if bit)


def _loop(source, first, last, row, bits):
    n = len(source)
    if n == 2:
        bits[(first, row)] = source[0]
        return

    where = [0] * n
    for j, x in enumerate(source):
        where[x] = j

    # two-colour each cycle of input and output cell constraints
    side = [None] * n
    for start in range(0, n, 2):
        if side[start] is not None:
            continue
        x = start
        side[x] = 0
        while True:
            partner = x ^ 1
            side[partner] = 1 - side[x]
            y = source[where[partner] ^ 1]
            if side[y] is not None:
                assert side[y] == side[x]
                break
            side[y] = side[x]
            x = y

    upper, lower = [], []
    for i in range(n // 2):
        bits[(first, row + i)] = side[2 * i]
        a, b = source[2 * i], source[2 * i + 1]
        bits[(last, row + i)] = side[a]
        if side[a]:
            a, b = b, a
        upper.append(a >> 1)
        lower.append(b >> 1)

    _loop(upper, first + 1, last - 1, row, bits)
    _loop(lower, first + 1, last - 1, row + n // 4, bits)


# LANE ARITHMETIC

def delay(cur, prev, tau):
    return _width(cur + rnd((cur - prev) * tau, 8), 42, "x")


def index(z, shift, log_field):
    lg = min(log_field, 9)
    n = 1 << lg
    t = z >> shift
    i = (t >> 8) + (n >> 1)
    f = t & 255
    if i < 0:
        return 0, 0
    if i > n - 1:
        return n - 1, 255
    return i, f


def grating_correction(word, fu, fv):
    c00 = signed(word, 16)
    c10 = signed(word >> 16, 16)
    c01 = signed(word >> 32, 16)
    c11 = signed(word >> 48, 16)
    a = lerp(c00, c10, fu)
    b = lerp(c01, c11, fu)
    return _width(lerp(a, b, fv), 16, "gc")


def mirror_correction(word, fm):
    return _width(lerp(signed(word, 16), signed(word >> 16, 16), fm), 16, "mc")


def drift(xc, ratio):
    return _width(xc + rnd(abs(xc) * ratio, 30), 44, "xd")


def filter_step(state, difference, alpha, reseed):
    if reseed:
        return difference << 18
    return _width(state + rnd(alpha * ((difference << 18) - state), 18), 42, "s")


def drift_ratio(gain, state):
    return sat(rnd(gain * rnd(state, 18), 12), 18)


def ramp(y, offset, weight, k):
    return sat(y + rnd(offset * weight, k), 40)


def ramp_clips(y, offset, weight, k):
    return not fits(y + rnd(offset * weight, k), 40)


# CONFIGURATION

@dataclass
class SlotConfig:
    g_en: int = 0
    g_base: int = 0
    g_ulog: int = 0
    g_vlog: int = 0
    g_ushift: int = 0
    g_vshift: int = 0
    m_en: int = 0
    m_base: int = 0
    m_log: int = 0
    m_shift: int = 0
    cross: int = 0
    k: int = 0

    def grating_register(self):
        return (self.g_en << 27 | self.g_base << 18 | self.g_ulog << 14
                | self.g_vlog << 10 | self.g_ushift << 5 | self.g_vshift)

    def mirror_register(self):
        return (self.m_en << 26 | self.m_base << 17 | self.m_log << 13
                | self.m_shift << 8 | self.cross << 4 | self.k)

    @classmethod
    def from_registers(cls, grating, mirror):
        return cls(
            g_en=grating >> 27 & 1, g_base=grating >> 18 & 511,
            g_ulog=grating >> 14 & 15, g_vlog=grating >> 10 & 15,
            g_ushift=grating >> 5 & 31, g_vshift=grating & 31,
            m_en=mirror >> 26 & 1, m_base=mirror >> 17 & 511,
            m_log=mirror >> 13 & 15, m_shift=mirror >> 8 & 31,
            cross=mirror >> 4 & 15, k=mirror & 15)


@dataclass
class PairConfig:
    alpha: int = 0                 # unsigned, LSB 2^-18
    gain: int = 0                  # signed


@dataclass
class Config:
    run: int = 0
    overrun_clear: int = 0
    saturated_clear: int = 0
    route: int = 0
    slots: list = field(default_factory=lambda: [SlotConfig() for _ in range(CHANNELS)])
    pairs: list = field(default_factory=lambda: [PairConfig() for _ in range(PAIRS)])
    lanes: int = LANES

    def copy(self):
        return replace(self, slots=[replace(s) for s in self.slots],
                       pairs=[replace(p) for p in self.pairs])

    def registers(self):
        """Shadow register contents, keyed by (node, address)."""
        size = Size(self.lanes)
        values = {
            (0, CONTROL): self.run | self.overrun_clear << 1 | self.saturated_clear << 2,
            (1, ROUTE_LO): self.route & 0xFFFFFFFF,
            (1, ROUTE_HI): self.route >> 32 & 0xFFFFFF,
        }
        for s, slot in enumerate(self.slots):
            node, address = size.slot_register(s)
            values[(node, address)] = slot.grating_register()
            values[(node, address + 1)] = slot.mirror_register()
        for p, pair in enumerate(self.pairs):
            node, address = size.pair_register(p)
            values[(node, address)] = unsigned(pair.alpha, 18)
            values[(node, address + 1)] = unsigned(pair.gain, 18)
        for (node, address), value in values.items():
            if value & ~register_mask(node, address, self.lanes):
                raise ValueError(f"field out of range in register {node}:{address:#x}: {value:#x}")
        return values

    def ring_words(self):
        return [ring_write(node, address, data)
                for (node, address), data in self.registers().items()]

    @classmethod
    def from_registers(cls, values, lanes=LANES):
        size = Size(lanes)
        config = cls(run=values[(0, CONTROL)] & 1,
                     overrun_clear=values[(0, CONTROL)] >> 1 & 1,
                     saturated_clear=values[(0, CONTROL)] >> 2 & 1,
                     route=values[(1, ROUTE_LO)] | values[(1, ROUTE_HI)] << 32,
                     lanes=lanes)
        for s in range(CHANNELS):
            node, address = size.slot_register(s)
            config.slots[s] = SlotConfig.from_registers(values[(node, address)], values[(node, address + 1)])
        for p in range(PAIRS):
            node, address = size.pair_register(p)
            config.pairs[p] = PairConfig(alpha=values[(node, address)],
                                         gain=signed(values[(node, address + 1)], 18))
        return config


# REGISTER MAP

CONTROL, COMMIT, STATUS, ID = 0x000, 0x001, 0x002, 0x003
ROUTE_LO, ROUTE_HI = 0x000, 0x001
SLOT_GRATING, SLOT_MIRROR, PAIR_ALPHA, PAIR_GAIN = 0x000, 0x001, 0x010, 0x011
MAP_ADDR, MAP_WDATA_LO, MAP_WDATA_HI, MAP_CMD, MAP_RDATA_LO, MAP_RDATA_HI = range(6)
NODE_CONTROL, NODE_ROUTE = 0, 1

STATUS_IDLE, STATUS_OVERRUN, STATUS_COMMIT_PENDING, STATUS_MAP_PENDING = 1, 2, 4, 8
STATUS_REFUSED, STATUS_MAP_REFUSED, STATUS_BIST_ACTIVE, STATUS_SATURATED = 16, 32, 64, 128


def map_node(lanes=LANES):
    return Size(lanes).map_node


def register_mask(node, address, lanes=LANES):
    """Implemented bits of a shadow or map register, or 0 for an unused address."""
    size = Size(lanes)
    if node == NODE_CONTROL:
        return {CONTROL: 0x7}.get(address, 0)
    if node == NODE_ROUTE:
        return {ROUTE_LO: 0xFFFFFFFF, ROUTE_HI: 0xFFFFFF}.get(address, 0)
    if 2 <= node < size.map_node:
        if address < 2 * size.slots:
            return 0x0FFFFFFF if address % 2 == 0 else 0x07FFFFFF
        if PAIR_ALPHA <= address < PAIR_ALPHA + size.slots:
            return 0x3FFFF
        return 0
    if node == size.map_node:
        return {MAP_ADDR: 0x311FF, MAP_WDATA_LO: 0xFFFFFFFF, MAP_WDATA_HI: 0xFFFFFFFF}.get(address, 0)
    return 0


def refusable(node, address, lanes=LANES):
    """Writes that a node refuses while a commit or a map access is outstanding."""
    if node == NODE_CONTROL:
        return address in (CONTROL, COMMIT)
    if node == map_node(lanes):
        return address in (MAP_ADDR, MAP_WDATA_LO, MAP_WDATA_HI, MAP_CMD)
    return register_mask(node, address, lanes) != 0


def ring_word(node, address, data, write, served=0):
    return served << 47 | node << 44 | write << 43 | address << 32 | (data & 0xFFFFFFFF)


def ring_write(node, address, data):
    return ring_word(node, address, data, 1)


def ring_read(node, address):
    return ring_word(node, address, 0, 0)


def map_write_words(address, value, lanes=LANES):
    """MAP_ADDR, MAP_WDATA_LO, MAP_WDATA_HI and MAP_CMD writes of one map write."""
    node = map_node(lanes)
    return [ring_write(node, MAP_ADDR, address),
            ring_write(node, MAP_WDATA_LO, value & 0xFFFFFFFF),
            ring_write(node, MAP_WDATA_HI, value >> 32 & 0xFFFFFFFF),
            ring_write(node, MAP_CMD, 1)]


def decode_ring_word(word):
    return (word >> 47 & 1, word >> 44 & 7, word >> 43 & 1, word >> 32 & 0x7FF, word & 0xFFFFFFFF)


# UNIT

class Output(NamedTuple):
    slot: int
    flag: int
    pos: int

    def line(self):
        return f"{self.flag << 44 | self.slot << 40 | unsigned(self.pos, 40):012x}"


@dataclass
class SlotState:
    history: bool = False
    tag: int = 0
    last_out: int = 0
    prev: int = 0
    offset: int = 0
    k: int = 0
    weight: int = 0


@dataclass
class PairState:
    state: int = 0                 # 42 bits, 18 fraction bits
    ratio_last: int = 0            # q of the pair's last frame
    ratio_second: int = 0          # q of the frame before it
    reseed_last: bool = False      # the last frame reseeded


class Unit:
    def __init__(self, lanes=LANES):
        self.size = Size(lanes)
        self.shadow = {}
        self.map_registers = {MAP_ADDR: None, MAP_WDATA_LO: None, MAP_WDATA_HI: None}
        self.map_rdata = 0
        self.read_data = None
        self.grating = [[None] * 512 for _ in range(lanes)]
        self.mirror = [[None] * 512 for _ in range(lanes)]
        self.refused = False
        self.map_refused = False
        self.core_reset()

    # resets
    def ring_reset(self):
        self.refused = False
        self.map_refused = False
        self.map_rdata = 0

    def core_reset(self):
        self.active = Config(lanes=self.size.lanes)
        self.overrun = False
        self.saturated = False
        self.slot_state = [SlotState() for _ in range(CHANNELS)]
        self.pair_state = [PairState() for _ in range(PAIRS)]

    @property
    def idle(self):
        return not self.active.run

    # ring
    def ring(self, word, outstanding=False):
        """One ring word; outstanding means that a commit or map access is in flight as it reaches its node."""
        served, node, write, address, data = decode_ring_word(word)
        if served or node > self.size.map_node:
            return word
        if write and outstanding and refusable(node, address, self.size.lanes):
            self.refused = True
        elif write:
            self._write(node, address, data)
        else:
            data = self._read(node, address)
        return ring_word(node, address, data, write, served=1)

    def _write(self, node, address, data):
        mask = register_mask(node, address, self.size.lanes)
        if node == NODE_CONTROL and address == COMMIT:
            self.commit()
        elif node == NODE_CONTROL and address == STATUS:
            if data & STATUS_REFUSED:
                self.refused = False
            if data & STATUS_MAP_REFUSED:
                self.map_refused = False
        elif node == self.size.map_node and address == MAP_CMD:
            self._map_command(data)
        elif node == self.size.map_node:
            if mask:
                self.map_registers[address] = data & mask
        elif mask:
            self.shadow[(node, address)] = data & mask

    def _read(self, node, address):
        if node == NODE_CONTROL and address == STATUS:
            return (STATUS_IDLE * self.idle | STATUS_OVERRUN * self.overrun
                    | STATUS_REFUSED * self.refused | STATUS_MAP_REFUSED * self.map_refused
                    | STATUS_SATURATED * self.saturated)
        if node == NODE_CONTROL and address == ID:
            return self.size.id_value
        if node == self.size.map_node and address in (MAP_RDATA_LO, MAP_RDATA_HI):
            return self.map_rdata >> (32 * (address == MAP_RDATA_HI)) & 0xFFFFFFFF
        if not register_mask(node, address, self.size.lanes):
            return 0
        if node == self.size.map_node:
            value = self.map_registers[address]
        else:
            value = self.shadow.get((node, address))
        if value is None:
            raise ValueError(f"read of register {node}:{address:#x} before any write")
        return value

    # maps
    def _map_command(self, command):
        if command not in (1, 2):
            return
        address = self.map_registers[MAP_ADDR]
        if address is None:
            raise ValueError("map access before MAP_ADDR is written")
        if not self.idle:
            self.map_refused = True
            return
        lane, mirror, word = address >> 16 & 3, address >> 12 & 1, address & 511
        if lane >= self.size.lanes:
            return
        memory = self.mirror[lane] if mirror else self.grating[lane]
        if command == 1:
            low, high = self.map_registers[MAP_WDATA_LO], self.map_registers[MAP_WDATA_HI]
            if low is None or (high is None and not mirror):
                raise ValueError("map write before its data registers are written")
            memory[word] = low if mirror else high << 32 | low
        else:
            if memory[word] is None:
                raise ValueError(f"map read of unwritten word {address:#x}")
            self.read_data = memory[word]
            self.map_rdata = self.read_data

    def map_write(self, address, value):
        if not self.idle:
            raise RuntimeError("map write while the unit is not idle")
        for word in map_write_words(address, value, self.size.lanes):
            self.ring(word)

    # commit
    def commit(self):
        missing = [key for key in Config(lanes=self.size.lanes).registers() if key not in self.shadow]
        if missing:
            raise ValueError(f"commit with unwritten shadow registers {missing}")
        old_run = self.active.run
        self.active = Config.from_registers(self.shadow, self.size.lanes)
        if self.active.overrun_clear:
            self.overrun = False
        if self.active.overrun_clear or self.active.saturated_clear:
            self.saturated = False
        if self.active.run and not old_run:
            for slot in self.slot_state:
                slot.history = False
                slot.weight = 0

    # strobes
    def early(self):
        if not self.active.run:
            raise RuntimeError("early strobe while run is off")
        self.overrun = True

    def frame(self, channels, gap=None):
        """One accepted frame, gap cycles after the last strobe. channels[c] = (pos, frac); returns 16 outputs in slot order."""
        if not self.active.run:
            raise RuntimeError("frame while run is off")
        if gap is not None and gap < self.size.frame:
            raise ValueError(f"a strobe {gap} cycles after the last is dropped at {self.size.lanes} lanes")
        config = self.active
        words = benes([(c, channels[c][0], channels[c][1]) for c in range(CHANNELS)], config.route)
        tags = [w[0] for w in words]
        positions = [signed(w[1], 40) for w in words]
        fractions = [w[2] & 255 for w in words]

        # delay, map addresses and corrections
        corrected = []
        for s in range(CHANNELS):
            slot, state, lane = config.slots[s], self.slot_state[s], self.size.lane(s)
            cur, tau = positions[s], fractions[s]
            same = state.history and state.tag == tags[s]
            x = delay(cur, state.prev if same else cur, tau)

            v = positions[slot.cross]
            iu, fu = index(x, slot.g_ushift, slot.g_ulog)
            iv, fv = index(v, slot.g_vshift, slot.g_vlog)
            im, fm = index(v, slot.m_shift, slot.m_log)
            grating_address = (slot.g_base | (iv << min(slot.g_ulog, 9)) | iu) & 511
            mirror_address = (slot.m_base | im) & 511

            xc = x
            if slot.g_en:
                xc += grating_correction(self._map_word(self.grating, lane, grating_address), fu, fv)
            if slot.m_en:
                xc += mirror_correction(self._map_word(self.mirror, lane, mirror_address), fm)
            corrected.append(_width(xc, 43, "xc"))

        # pair stages
        results = [0] * CHANNELS
        changes = [0] * PAIRS
        for p in range(PAIRS):
            even, odd = 2 * p, 2 * p + 1
            pair, state = config.pairs[p], self.pair_state[p]
            change = [self.slot_state[s].history and self.slot_state[s].tag != tags[s]
                      for s in (even, odd)]
            pair_change = any(change)
            reseed = pair_change or not (self.slot_state[even].history and self.slot_state[odd].history)
            changes[p] = pair_change

            # Frame n applies q of frame n-2, or 0 when frame n or n-1 reseeded.
            # Frames count as the pair processes them, whatever the strobe
            # spacing, so the rule is the same at 8-cycle and 4-cycle frames.
            applied = 0 if reseed or state.reseed_last else state.ratio_second
            xd = drift(corrected[even], applied)
            d = sat(xd - corrected[odd], 24)
            state.state = filter_step(state.state, d, pair.alpha, reseed)
            results[even] = xd
            results[odd] = _width(corrected[odd] + rnd(state.state, 18), 44, "y")

            state.ratio_second = state.ratio_last
            state.ratio_last = drift_ratio(pair.gain, state.state)
            state.reseed_last = reseed

        # handover and output
        outputs = []
        for s in range(CHANNELS):
            slot, state, y = config.slots[s], self.slot_state[s], results[s]
            if changes[s >> 1]:
                state.offset = _width(state.last_out - y, 45, "offset")
                state.k = slot.k
                state.weight = 1 << slot.k
            out = ramp(y, state.offset, state.weight, state.k)
            if ramp_clips(y, state.offset, state.weight, state.k):
                self.saturated = True
            flag = int(state.weight != 0)
            if state.weight:
                state.weight -= 1
            state.last_out = out
            state.tag = tags[s]
            state.history = True
            state.prev = positions[s]
            outputs.append(Output(s, flag, out))
        return outputs

    @staticmethod
    def _map_word(memory, lane, address):
        word = memory[lane][address]
        if word is None:
            raise ValueError(f"lane {lane} reads map word {address} that was never written")
        return word


# CASE FILES

OP_DIGITS = 208
EXP_DIGITS = 12


def encode_op(opcode, argument=0, payload=0):
    if not 0 <= argument < 1 << 28 or not 0 <= payload < 1 << 768:
        raise ValueError("operation field out of range")
    return f"{opcode << 828 | argument << 800 | payload:0{OP_DIGITS}x}"


def decode_op(line):
    value = int(line, 16)
    return value >> 828 & 15, value >> 800 & (1 << 28) - 1, value & (1 << 768) - 1


def pack_channels(channels):
    data = 0
    for c, (pos, frac) in enumerate(channels):
        data |= (unsigned(frac, 8) << 40 | unsigned(pos, 40)) << (48 * c)
    return data


def unpack_channels(data):
    return [(signed(data >> (48 * c), 40), data >> (48 * c + 40) & 255) for c in range(CHANNELS)]


def read_payload(word, expected, mask):
    return expected << 48 | mask << 80 | word


def replay(op_lines, lanes=LANES, unit=None):
    """Expected output lines of an operation list, from a fresh unit."""
    unit = unit or Unit(lanes)
    expected = []
    behind = False
    for line in op_lines:
        opcode, argument, payload = decode_op(line)
        behind = behind and opcode == OP_RING
        if opcode == OP_END:
            return expected
        if opcode == OP_RING:
            returned = unit.ring(payload & (1 << 48) - 1, outstanding=behind)
            if not returned >> 47:
                raise ValueError(f"ring word {payload:#x} was not served")
        elif opcode == OP_COMMIT:
            unit.commit()
            behind = bool(argument & 2)
        elif opcode == OP_FRAME:
            expected.extend(o.line() for o in unit.frame(unpack_channels(payload), argument))
        elif opcode == OP_MAPW:
            unit.map_write(argument & 0x3FFFF, payload & (1 << 64) - 1)
        elif opcode == OP_CORE_RESET:
            unit.core_reset()
        elif opcode == OP_EARLY:
            if not 1 <= argument < unit.size.frame:
                raise ValueError(f"early strobe {argument} cycles after a frame at {unit.size.lanes} lanes")
            unit.early()
        elif opcode == OP_WAIT_IDLE:
            if not unit.idle:
                raise RuntimeError("WAIT_IDLE while the unit runs")
        elif opcode == OP_RING_RESET:
            unit.ring_reset()
        elif opcode == OP_READ:
            word, value, mask = payload & (1 << 48) - 1, payload >> 48 & 0xFFFFFFFF, payload >> 80 & 0xFFFFFFFF
            returned = decode_ring_word(unit.ring(word))[4]
            if decode_ring_word(word)[2] or returned != value or not mask:
                raise ValueError(f"read {word:#x} expects {value:#x} under mask {mask:#x}, the model gives {returned:#x}")
        else:
            raise ValueError(f"unknown opcode {opcode}")
    raise ValueError("operation list without END")
