"""Bit-exact reference model of the uluru_rake core."""

import bisect
import heapq
import math
from dataclasses import dataclass, field

# sizes
NUM_ENGINES = 7
SLOTS = 256
USERS = 64
PATHS = 4
FINGERS_PER_USER = 4
CHIPS_PER_SYMBOL = 64
HALF_CHIP_SAMPLES = 2 * CHIPS_PER_SYMBOL + 1
SYMBOL_SAMPLES = 256
EPOCH_SAMPLES = 1024
POSITION_MASK = 0xFFF
WORD_MASK = 0x7FF
BUFFER_DEPTH = 512
DESKEW_SLOTS = 16
RELEASE_OFFSET = 1088
HARDWARE_FINGER_LIMIT = min(SLOTS, 5760 * NUM_ENGINES // 135)
CLK_PER_SL_CYCLE = 5.625

# A hit is judged, placed and started in the three cycles after its transfer, so back
# to back hits are at least four clk cycles apart.
HIT_TRAIN_SPACING = 4 / CLK_PER_SL_CYCLE

# register map
ID = 0x000
CONFIG = 0x001
CONTROL = 0x002
FINGER_LIMIT = 0x003
LOOP_GAINS = 0x004
LOCK_CONFIG = 0x005
PN_I_SEED = 0x006
PN_Q_SEED = 0x007
LONG_SEED_LO = 0x008
LONG_SEED_HI = 0x009
LONG_MASK_HI = 0x00A
FINGER_COMMAND = 0x010
HITS_ACCEPTED = 0x020
HITS_REFUSED_LIMIT = 0x021
HITS_REFUSED_BUSY = 0x022
FINGER_SYMBOLS = 0x023
LOCK_LOSSES = 0x024
LATE_CONTRIBUTIONS = 0x025
SYMBOLS_SENT = 0x026
SYMBOLS_DROPPED = 0x027
LINK_RESTARTS = 0x028
BUFFER_FAULTS = 0x029
LINK_WAIT_MAX = 0x02A
ACTIVE_FINGERS = 0x02B
FINGER_STATE = 0x100
USER_WALSH = 0x200
USER_MASK = 0x240

ID_VALUE = 0x52414B45
COUNTERS = tuple(range(HITS_ACCEPTED, LINK_WAIT_MAX + 1))

# counters whose final value does not depend on cycle timing
TIMING_FREE_COUNTERS = (
    HITS_ACCEPTED, HITS_REFUSED_LIMIT, HITS_REFUSED_BUSY, FINGER_SYMBOLS,
    LOCK_LOSSES, LATE_CONTRIBUTIONS, SYMBOLS_SENT, SYMBOLS_DROPPED,
    LINK_RESTARTS, BUFFER_FAULTS, ACTIVE_FINGERS,
)

# finger commands and slot states
RETIRE, PARK, UNPARK = 1, 2, 3
FREE, ACTIVE, IN_FLIGHT, PARKED = 0, 1, 2, 3

# what the testbench does to a finger once it reads it in flight: RETIRE or LINK_RESET
LINK_RESET = 4


# arithmetic
def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    largest = (1 << (bits - 1)) - 1
    return max(-largest - 1, min(largest, value))


def parity(value):
    return value.bit_count() & 1


def sign(value):
    return 1 if value >= 0 else -1


def magnitude(pair):
    return abs(pair[0]) + abs(pair[1])


def pack_sample(i, q):
    return (i & 0xFF) | (q & 0xFF) << 8


def unpack_sample(half):
    return wrap(half, 8), wrap(half >> 8, 8)


# carrier table
def carrier_table():
    cosine = [math.floor(127 * math.cos(2 * math.pi * i / 64) + 0.5) for i in range(64)]
    sine = [math.floor(127 * math.sin(2 * math.pi * i / 64) + 0.5) for i in range(64)]
    return cosine, sine


COSINE, SINE = carrier_table()


# code generators
LONG_TAPS = (41, 34, 32, 30, 26, 25, 24, 21, 20, 18, 17, 16, 15, 9, 6, 5, 4, 2, 1, 0)
LONG_TAP_MASK = sum(1 << bit for bit in LONG_TAPS)
LONG_MASK = (1 << 42) - 1


def step_short_i(state):
    feedback = (state >> 14 ^ state >> 12 ^ state >> 8 ^ state >> 7 ^ state >> 6 ^ state >> 4) & 1
    return (state << 1 & 0x7FFF) | feedback


def step_short_q(state):
    feedback = (state >> 14 ^ state >> 11 ^ state >> 10 ^ state >> 9
                ^ state >> 5 ^ state >> 4 ^ state >> 3 ^ state >> 2) & 1
    return (state << 1 & 0x7FFF) | feedback


def step_long(state):
    return (state << 1 & LONG_MASK) | parity(state & LONG_TAP_MASK)


def code_signs(pn_i, pn_q, long_code, mask, walsh, chip):
    """Signs a_i, a_q, l and w of one chip, from the states before the chip."""
    return (1 - 2 * (pn_i >> 14 & 1),
            1 - 2 * (pn_q >> 14 & 1),
            1 - 2 * parity(long_code & mask),
            1 - 2 * parity(walsh & chip))


# registers
class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.control = 0x3
        self.finger_limit = HARDWARE_FINGER_LIMIT
        self.loop_gains = 0x0000C8EA
        self.lock_config = 0x00080100
        self.pn_i_seed = 0x0001
        self.pn_q_seed = 0x0001
        self.long_seed_lo = 0x00000001
        self.long_seed_hi = 0x000
        self.long_mask_hi = 0x318
        self.user_walsh = list(range(USERS))
        self.user_mask = [0x2AAAAAAA ^ user for user in range(USERS)]
        self.counters = dict.fromkeys(COUNTERS, 0)

    @property
    def dispatch_enable(self):
        return self.control & 1

    @property
    def hit_enable(self):
        return self.control >> 1 & 1

    @property
    def gains(self):
        """(kf, kr, kcp, kci)"""
        return tuple(self.loop_gains >> shift & 0xF for shift in (0, 4, 8, 12))

    @property
    def lock_threshold(self):
        return self.lock_config & 0xFFFF

    @property
    def lock_initial(self):
        return self.lock_config >> 16 & 0xF

    @property
    def long_seed(self):
        return self.long_seed_hi << 32 | self.long_seed_lo

    def user_long_mask(self, user):
        return self.long_mask_hi << 32 | self.user_mask[user]

    def count(self, address, amount=1):
        self.counters[address] = min(self.counters[address] + amount, 0xFFFFFFFF)

    def write(self, address, data):
        """Applies a register write. Returns (slot, command) for FINGER_COMMAND."""
        data &= 0xFFFFFFFF
        if address == CONTROL:
            self.control = data & 0x3
        elif address == FINGER_LIMIT:
            self.finger_limit = min(data & 0x1FF, HARDWARE_FINGER_LIMIT)
        elif address == LOOP_GAINS:
            self.loop_gains = data & 0xFFFF
        elif address == LOCK_CONFIG:
            self.lock_config = data & 0xFFFFF
        elif address == PN_I_SEED:
            self.pn_i_seed = data & 0x7FFF
        elif address == PN_Q_SEED:
            self.pn_q_seed = data & 0x7FFF
        elif address == LONG_SEED_LO:
            self.long_seed_lo = data
        elif address == LONG_SEED_HI:
            self.long_seed_hi = data & 0x3FF
        elif address == LONG_MASK_HI:
            self.long_mask_hi = data & 0x3FF
        elif address == FINGER_COMMAND:
            return data & 0xFF, data >> 8 & 0x3
        elif address in self.counters:
            self.counters[address] = 0
        elif USER_WALSH <= address < USER_WALSH + USERS:
            self.user_walsh[address - USER_WALSH] = data & 0x3F
        elif USER_MASK <= address < USER_MASK + USERS:
            self.user_mask[address - USER_MASK] = data
        return None

    def read(self, address):
        fixed = {
            ID: ID_VALUE,
            CONFIG: NUM_ENGINES | HARDWARE_FINGER_LIMIT << 8,
            CONTROL: self.control,
            FINGER_LIMIT: self.finger_limit,
            LOOP_GAINS: self.loop_gains,
            LOCK_CONFIG: self.lock_config,
            PN_I_SEED: self.pn_i_seed,
            PN_Q_SEED: self.pn_q_seed,
            LONG_SEED_LO: self.long_seed_lo,
            LONG_SEED_HI: self.long_seed_hi,
            LONG_MASK_HI: self.long_mask_hi,
        }
        if address in fixed:
            return fixed[address]
        if address in self.counters:
            return self.counters[address]
        if USER_WALSH <= address < USER_WALSH + USERS:
            return self.user_walsh[address - USER_WALSH]
        if USER_MASK <= address < USER_MASK + USERS:
            return self.user_mask[address - USER_MASK]
        return 0


# finger context
@dataclass
class Context:
    pos_frac: int = 0
    pos: int = 0
    symbol: int = 0
    phase: int = 0
    pn_i: int = 0
    pn_q: int = 0
    long_code: int = 0
    freq: int = 0
    rate: int = 0
    code_rate: int = 0
    lock: int = 0
    code_step: int = 0
    user: int = 0
    finger: int = 0
    path: int = 0
    walsh: int = 0
    mask: int = 0

    def words(self):
        return [
            self.pos_frac | self.pos << 12 | self.symbol << 24,
            self.phase | self.pn_i << 16,
            self.pn_q | (self.long_code >> 32) << 15,
            self.long_code & 0xFFFFFFFF,
            (self.freq & 0xFFFF) | (self.rate & 0xFFFF) << 16,
            (self.code_rate & 0xFFFF) | self.lock << 16 | (self.code_step & 0xFFF) << 20,
            (self.user | self.finger << 6 | self.path << 8 | self.walsh << 10
             | (self.mask >> 32) << 16),
            self.mask & 0xFFFFFFFF,
        ]

    @classmethod
    def from_words(cls, words):
        return cls(
            pos_frac=words[0] & 0xFFF,
            pos=words[0] >> 12 & 0xFFF,
            symbol=words[0] >> 24 & 0xFF,
            phase=words[1] & 0xFFFF,
            pn_i=words[1] >> 16 & 0x7FFF,
            pn_q=words[2] & 0x7FFF,
            long_code=(words[2] >> 15 & 0x3FF) << 32 | words[3],
            freq=wrap(words[4], 16),
            rate=wrap(words[4] >> 16, 16),
            code_rate=wrap(words[5], 16),
            lock=words[5] >> 16 & 0xF,
            code_step=wrap(words[5] >> 20, 12),
            user=words[6] & 0x3F,
            finger=words[6] >> 6 & 0x3,
            path=words[6] >> 8 & 0x3,
            walsh=words[6] >> 10 & 0x3F,
            mask=(words[6] >> 16 & 0x3FF) << 32 | words[7],
        )

    @property
    def ready(self):
        return (self.pos + 257) & POSITION_MASK & ~1


@dataclass
class Hit:
    user: int
    finger: int
    path: int
    phase: int
    phase_frac: int
    doppler: int

    @property
    def slot(self):
        return FINGERS_PER_USER * self.user + self.finger

    def word(self):
        return (self.user << 26 | self.finger << 24 | self.path << 22 | self.phase << 12
                | self.phase_frac << 8 | (self.doppler & 0xFF))

    @classmethod
    def from_word(cls, word):
        return cls(word >> 26 & 0x3F, word >> 24 & 0x3, word >> 22 & 0x3,
                   word >> 12 & 0x3FF, word >> 8 & 0xF, wrap(word, 8))


def start_position(phase, write_position):
    return (write_position + ((phase - write_position) % EPOCH_SAMPLES)) & POSITION_MASK


def start_symbol(start, reference):
    return 4 * ((((start - reference + 512) & POSITION_MASK) // EPOCH_SAMPLES)) % DESKEW_SLOTS


def start_context(hit, start, symbol, registers):
    user = hit.user
    return Context(
        pos_frac=hit.phase_frac << 8,
        pos=start,
        symbol=symbol,
        phase=0,
        pn_i=registers.pn_i_seed,
        pn_q=registers.pn_q_seed,
        long_code=registers.long_seed,
        freq=wrap(hit.doppler * 64, 16),
        rate=0,
        code_rate=0,
        lock=registers.lock_initial,
        code_step=0,
        user=user,
        finger=hit.finger,
        path=hit.path,
        walsh=registers.user_walsh[user],
        mask=registers.user_long_mask(user),
    )


# despreading
@dataclass
class Sums:
    early: tuple
    prompt: tuple
    late: tuple
    traffic: tuple


def symbol_words(position):
    """First word and number of words that the symbol at position reads."""
    first = ((position - 2) & POSITION_MASK) >> 1
    last = ((position + 255) & POSITION_MASK) >> 1
    return first, ((last - first) & WORD_MASK) + 1


def despread(context, samples, seeds):
    """One finger-symbol over samples x[pos-2] .. x[pos+255]. Returns the sums and the
    context with words 0 to 3 advanced."""
    fraction = context.pos_frac >> 8
    interpolated = []
    for j in range(HALF_CHIP_SAMPLES):
        (i0, q0), (i1, q1) = samples[2 * j], samples[2 * j + 1]
        interpolated.append((i0 + (((i1 - i0) * fraction) >> 4),
                             q0 + (((q1 - q0) * fraction) >> 4)))

    derotated = []
    for j, (yi, yq) in enumerate(interpolated):
        index = ((context.phase + j * context.freq) & 0xFFFF) >> 10
        c, s = COSINE[index], SINE[index]
        derotated.append(((yi * c + yq * s) >> 7, (yq * c - yi * s) >> 7))

    pn_i, pn_q, long_code = context.pn_i, context.pn_q, context.long_code
    if context.symbol & 3 == 0:
        pn_i, pn_q, long_code = seeds

    early_i = early_q = prompt_i = prompt_q = late_i = late_q = traffic_i = traffic_q = 0
    for chip in range(CHIPS_PER_SYMBOL):
        a_i, a_q, l, w = code_signs(pn_i, pn_q, long_code, context.mask, context.walsh, chip)
        pn_i, pn_q, long_code = step_short_i(pn_i), step_short_q(pn_q), step_long(long_code)

        zi, zq = derotated[2 * chip]
        early_i += l * (a_i * zi + a_q * zq)
        early_q += l * (a_i * zq - a_q * zi)

        zi, zq = derotated[2 * chip + 1]
        di, dq = l * (a_i * zi + a_q * zq), l * (a_i * zq - a_q * zi)
        prompt_i += di
        prompt_q += dq
        traffic_i += w * di
        traffic_q += w * dq

        zi, zq = derotated[2 * chip + 2]
        late_i += l * (a_i * zi + a_q * zq)
        late_q += l * (a_i * zq - a_q * zi)

    sums = Sums((early_i, early_q), (prompt_i, prompt_q), (late_i, late_q),
                (traffic_i, traffic_q))
    for value in (early_i, early_q, prompt_i, prompt_q, late_i, late_q, traffic_i, traffic_q):
        assert -32768 <= value <= 32767, "accumulator overflow"

    position = ((context.pos << 12 | context.pos_frac) + 256 * 4096 + context.code_step) & 0xFFFFFF
    advanced = Context(**context.__dict__)
    advanced.pos = position >> 12
    advanced.pos_frac = position & 0xFFF
    advanced.symbol = (context.symbol + 1) & 0xFF
    advanced.phase = (context.phase + 128 * context.freq) & 0xFFFF
    advanced.pn_i, advanced.pn_q, advanced.long_code = pn_i, pn_q, long_code
    return sums, advanced


# loop update
def loop_update(context, sums, registers):
    """New words 4 and 5 from the sums and words 4 and 5 as the engine loaded them."""
    kf, kr, kcp, kci = registers.gains
    prompt_i, prompt_q = sums.prompt

    e_carrier = sign(prompt_i) * prompt_q
    rate = saturate(context.rate + (e_carrier >> kr), 16)
    freq = saturate(context.freq + (rate >> 8) + (e_carrier >> kf), 16)

    e_code = magnitude(sums.early) - magnitude(sums.late)
    code_rate = saturate(context.code_rate - (e_code >> kci), 16)
    code_step = saturate((code_rate >> 4) - (e_code >> kcp), 12)

    if magnitude(sums.prompt) >= registers.lock_threshold:
        lock = min(context.lock + 1, 15)
    else:
        lock = max(context.lock - 1, 0)

    updated = Context(**context.__dict__)
    updated.rate, updated.freq = rate, freq
    updated.code_rate, updated.code_step, updated.lock = code_rate, code_step, lock
    return updated


# combiner arithmetic
def contribution(sums):
    traffic_i, traffic_q = sums.traffic
    prompt_i, prompt_q = sums.prompt
    return (saturate((traffic_i * prompt_i + traffic_q * prompt_q) >> 12, 16),
            saturate((traffic_q * prompt_i - traffic_i * prompt_q) >> 12, 16))


def symbol_word(user, number, accumulated):
    value_i = saturate(accumulated[0] >> 4, 12) & 0xFFF
    value_q = saturate(accumulated[1] >> 4, 12) & 0xFFF
    return user << 26 | (number & 3) << 24 | value_i << 12 | value_q


def release_target(reference, number):
    return (reference + SYMBOL_SAMPLES * number + RELEASE_OFFSET) & POSITION_MASK


def reached(position, target):
    return (position - target) & POSITION_MASK < 2048


def release_due(position, target):
    return (position - target) & POSITION_MASK < 1024


# sample buffer placement
def buffer_location(path, word):
    """(macro, address) of word index word of path."""
    index = word % BUFFER_DEPTH
    return (index + path) % 4, 128 * path + index // 4


# sample link
LINK_GROUP_MARK = 1 << 16
LINK_EPOCH_MARK = 1 << 17


def link_word(i, q, group_mark, epoch_mark):
    return (i & 0xFF) | (q & 0xFF) << 8 | group_mark << 16 | epoch_mark << 17


@dataclass
class Session:
    """One run of the link between restarts. words[path] holds (cycle, data) of each
    word in index order, where cycle is the sl_clk cycle of its second sample."""
    lock_cycle: int
    words: list = field(default_factory=lambda: [[] for _ in range(PATHS)])
    end_cycle: int = None


def receive_link(link, down_windows=(), link_up_delay=32):
    """Hunting, framing check and word packing over a whole link stimulus. down_windows
    are (first, last) sl_clk cycles in which a reset holds the link down. Returns the
    sessions and the cycles of the framing errors."""
    sessions, errors = [], []
    session = None
    first_half = [None] * PATHS
    hunt_from = 0

    def down(cycle):
        return any(first <= cycle <= last for first, last in down_windows)

    for cycle, value in enumerate(link):
        if down(cycle):
            if session is not None:
                session.end_cycle = cycle
                session = None
            hunt_from = cycle + 1 + link_up_delay
            continue

        group_mark = value >> 16 & 1
        epoch_mark = value >> 17 & 1
        if session is None:
            if cycle < hunt_from or not (group_mark and epoch_mark):
                continue
            session = Session(cycle)
            sessions.append(session)

        offset = cycle - session.lock_cycle
        path, sample = offset % PATHS, offset // PATHS
        expected = (int(path == 0), int(path == 0 and sample % EPOCH_SAMPLES == 0))
        if (group_mark, epoch_mark) != expected:
            errors.append(cycle)
            session.end_cycle = cycle
            session = None
            hunt_from = cycle + link_up_delay
            continue

        half = value & 0xFFFF
        if sample % 2 == 0:
            first_half[path] = half
        else:
            session.words[path].append((cycle, first_half[path] | half << 16))

    return sessions, errors


# timing bounds
@dataclass
class Timing:
    """Bounds, in sl_clk cycles, of the cycle timing that the result must not depend on."""
    word_write: tuple = (1.0, 3.0)
    hit: tuple = (0.0, 3.0)
    command: tuple = (0.0, 24.0)
    restart: tuple = (0.0, 4.0)
    link_up: int = 32
    dispatch_wait: float = 50.0
    finger_latency: tuple = (23.0, 71.0)
    release_scan: float = 16.0
    combine_wait: float = 16.0
    sustained: bool = False
    flight_poll: float = 22.75


@dataclass
class Stimulus:
    link: list
    hits: list = field(default_factory=list)
    commands: list = field(default_factory=list)
    register_writes: list = field(default_factory=list)
    core_resets: list = field(default_factory=list)
    link_resets: list = field(default_factory=list)
    flight_events: list = field(default_factory=list)
    hit_trains: list = field(default_factory=list)
    register_events: list = field(default_factory=list)
    probes: list = field(default_factory=list)


@dataclass
class FlightEvent:
    """The testbench reads FINGER_STATE of slot back to back from cycle on and acts as
    soon as it reads in flight, after it has unparked the slot if unpark is set. A
    retire (action RETIRE) is followed by count copies of hit, back to back. A link
    reset (action LINK_RESET) takes the link down over reset, given in sl_clk cycles
    around the dispatch, and is followed by hit once, and then by the same hit for slot
    if count is 2."""
    cycle: int
    slot: int
    action: int
    hit: int = 0
    count: int = 0
    reset: tuple = None
    unpark: bool = False


@dataclass
class HitTrain:
    """count copies of one hit, back to back from sl_clk cycle cycle on."""
    cycle: int
    word: int
    count: int

    @property
    def end(self):
        return self.cycle + self.count * HIT_TRAIN_SPACING



@dataclass
class Slot:
    state: int = FREE
    retire_pending: bool = False
    park_pending: bool = False
    generation: int = 0
    writeback_window: tuple = (-1.0, -1.0)
    dispatches: int = 0
    activation: int = 0
    stale: bool = False
    armed: FlightEvent = None
    train: tuple = None


@dataclass
class HitRecord:
    slot: int
    cycle: int
    window: tuple
    word: int
    alone: bool
    session: int


@dataclass
class CommandRecord:
    slot: int
    command: int
    cycle: int
    window: tuple
    pending: tuple
    dispatches: int
    alone: bool
    activation: int


@dataclass
class UserState:
    active: bool = False
    reference: int = 0
    next: int = 0
    activation: int = 0
    slots: list = field(default_factory=lambda: [(0, 0)] * DESKEW_SLOTS)


@dataclass
class FingerSymbol:
    time: float
    slot: int
    user: int
    finger: int
    path: int
    symbol: int
    context: Context
    sums: Sums
    lock: int
    late: bool = False
    faults: int = 0
    combined: bool = False
    activation: int = 0


@dataclass
class SentSymbol:
    time: float
    user: int
    activation: int
    number: int
    word: int


def overlaps(first, second, guard=0.0):
    return first[0] - guard <= second[1] and second[0] - guard <= first[1]


class Core:
    """Core of uluru_rake at the level of finger-symbols, loop updates and combined
    symbols. Cycle timing is left open within Timing, and every decision that the open
    timing could change is reported as a hazard."""

    def __init__(self, timing=None):
        self.timing = timing or Timing()
        self.registers = Registers()
        self.buffer = [[None] * BUFFER_DEPTH for _ in range(4)]
        self.word_count = [0] * PATHS
        self.slots = [Slot() for _ in range(SLOTS)]
        self.contexts = [None] * SLOTS
        self.users = [UserState() for _ in range(USERS)]
        self.session = None
        self.session_index = -1
        self.sent = []
        self.finger_symbols = []
        self.hazards = []
        self.queue = []
        self.sequence = 0
        self.now = 0.0
        self.activations = 0
        self.activation_log = []

        # records for the hazard checks
        self.dispatch_windows = [[] for _ in range(SLOTS)]
        self.command_windows = []
        self.contribution_windows = []
        self.release_windows = []
        self.deactivation_windows = []
        self.free_windows = [[] for _ in range(SLOTS)]
        self.restart_windows = []
        self.hit_windows = []
        self.limit_decisions = []
        self.retire_races = []
        self.writeback_windows = []
        self.register_windows = []
        self.probes = []
        self.session_ends = {}
        self.pair_drops = []
        self.late_windows = []
        self.train_windows = []

    # event queue
    def push(self, time, order, kind, *data):
        heapq.heappush(self.queue, (time, order, self.sequence, kind, data))
        self.sequence += 1

    def hazard(self, text):
        self.hazards.append(text)

    # write positions
    def write_position(self, path):
        return 2 * self.word_count[path] & POSITION_MASK

    def word_window(self, session_index, path, index):
        cycle = self.sessions[session_index].words[path][index][0]
        return (cycle + 0.5 + self.timing.word_write[0], cycle + 0.5 + self.timing.word_write[1])

    def position_range(self, path, window, session=None):
        """Lowest and highest write position of path over a time window."""
        session = self.session_index if session is None else session
        if session < 0:
            return 0, 0
        lows, highs = self.write_times[session][path]
        lowest = bisect.bisect_right(highs, window[0])
        highest = bisect.bisect_right(lows, window[1])
        return 2 * lowest, 2 * highest

    def reach_window(self, path, position):
        """Time window in which the write position of path reaches position (12 bits),
        or None if the link ends first."""
        if self.session is None:
            return None
        current = 2 * self.word_count[path]
        target = current + ((position - current) & POSITION_MASK)
        index = target // 2 - 1
        words = self.sessions[self.session_index].words[path]
        if index < 0 or index >= len(words):
            return None
        return self.word_window(self.session_index, path, index)

    # run
    def run(self, stimulus):
        timing = self.timing
        for address, data in stimulus.register_writes:
            self.registers.write(address, data)

        triggered = [event.reset for event in stimulus.flight_events if event.action == LINK_RESET]
        down = list(stimulus.core_resets) + list(stimulus.link_resets) + triggered
        self.sessions, errors = receive_link(stimulus.link, down, timing.link_up)
        self.write_times = []
        for index, session in enumerate(self.sessions):
            per_path = []
            for path in range(PATHS):
                windows = [self.word_window(index, path, k) for k in range(len(session.words[path]))]
                per_path.append(([w[0] for w in windows], [w[1] for w in windows]))
            self.write_times.append(per_path)
            self.push(session.lock_cycle, 0, "session", index)
            for path in range(PATHS):
                for k in range(len(session.words[path])):
                    self.push(per_path[path][0][k], 2, "word", index, path, k)

        for cycle in errors:
            window = (cycle + timing.restart[0], cycle + timing.restart[1])
            self.push(window[0], 1, "restart", window, False)
        for first, last in stimulus.core_resets:
            self.push(first, 1, "restart", (first, last + timing.restart[1]), True)
        for first, last in stimulus.link_resets:
            self.push(first, 1, "restart", (first, last + timing.restart[1]), False)
        for cycle, data in stimulus.hits:
            self.push(cycle + timing.hit[0], 4, "hit", cycle, data)
        for cycle, value in stimulus.commands:
            self.push(cycle + timing.command[0], 5, "command", cycle, value)
        for event in stimulus.flight_events:
            self.push(event.cycle, 5, "arm", event)
        for train in stimulus.hit_trains:
            self.push(train.cycle, 4, "train", train)
        for cycle, address, value in stimulus.register_events:
            self.push(cycle + timing.command[0], 5, "register", cycle, address, value)
        for cycle, address in stimulus.probes:
            self.push(cycle + timing.command[0], 6, "probe", cycle, address)

        while self.queue:
            time, _, _, kind, data = heapq.heappop(self.queue)
            self.now = time
            getattr(self, "on_" + kind)(time, *data)

        for slot, state in enumerate(self.slots):
            if state.armed is not None:
                self.hazard(f"slot {slot} was never seen in flight after cycle {state.armed.cycle}")
            if state.train is not None:
                self.hazard(f"the hits for slot {slot} from cycle {state.train[0].cycle} ended "
                            "before it became free")
        self.check_hazards()
        return self

    # link
    def on_session(self, time, index):
        self.session = self.sessions[index]
        self.session_index = index

    def on_word(self, time, index, path, k):
        if index != self.session_index:
            return
        data = self.session.words[path][k][1]
        macro, address = buffer_location(path, k)
        self.buffer[macro][address] = data
        self.word_count[path] = k + 1
        window = self.word_window(index, path, k)

        for slot in range(SLOTS):
            if self.slots[slot].state == ACTIVE and self.contexts[slot].path == path:
                self.try_dispatch(time, slot, window)
        if path == 0:
            self.release(time, (window[0], window[1] + self.timing.release_scan))

    def on_restart(self, time, window, core_reset, trigger=None):
        self.restart_windows.append((window, core_reset, trigger))
        self.session = None
        self.session_index = -1
        self.word_count = [0] * PATHS

        if core_reset:
            self.registers.reset()
            for slot in range(SLOTS):
                if self.slots[slot].state != FREE:
                    self.free_slot(slot, window)
                self.slots[slot].generation += 1
            for user in self.users:
                user.active = False
            return

        self.registers.count(LINK_RESTARTS)
        for slot in range(SLOTS):
            state = self.slots[slot]
            if state.state in (ACTIVE, PARKED):
                self.free_slot(slot, window)
            elif state.state == IN_FLIGHT:
                state.retire_pending = True
                state.stale = True

        # Sample positions start again from 0, so every user stops sending.
        for user_index, user in enumerate(self.users):
            if user.active:
                user.active = False
                self.deactivation_windows.append((user_index, user.activation, window))

    # path manager
    def nonfree_count(self):
        return sum(1 for slot in self.slots if slot.state != FREE)

    def user_slots(self, user):
        return range(FINGERS_PER_USER * user, FINGERS_PER_USER * (user + 1))

    def user_nonfree(self, user):
        return any(self.slots[slot].state != FREE for slot in self.user_slots(user))

    def user_live(self, user, without=None):
        """The user has a finger of its current session, other than slot without. A slot
        still in flight at a link restart belongs to the session that the restart ended."""
        return any(self.slots[slot].state != FREE and not self.slots[slot].stale
                   for slot in self.user_slots(user) if slot != without)

    def user_alone(self, user, slot):
        """No slot of the user other than slot is taken."""
        return all(self.slots[other].state == FREE for other in self.user_slots(user) if other != slot)

    def free_slot(self, slot, window):
        state = self.slots[slot]
        state.state = FREE
        state.retire_pending = state.park_pending = state.stale = False
        if state.armed is not None:
            self.hazard(f"slot {slot} is freed while the testbench waits to see it in flight")
            state.armed = None
        self.free_windows[slot].append(window)

    def deactivate_free_users(self, window):
        for user_index, user in enumerate(self.users):
            if user.active and not self.user_live(user_index):
                user.active = False
                self.deactivation_windows.append((user_index, user.activation, window))
                self.session_ends[user_index, user.activation] = (self.now, window)

    def on_hit(self, time, cycle, data):
        window = (cycle + self.timing.hit[0], cycle + self.timing.hit[1])
        self.judge_hit(time, cycle, data, window)

    def judge_hit(self, time, cycle, data, window, recorded=True):
        """A hit taken within window. Hits of a train or after a restart that the testbench
        times from a finger in flight are not recorded for the hazard checks, because they
        are meant to meet the slot becoming free or the restart."""
        hit = Hit.from_word(data)
        slot = hit.slot
        registers = self.registers
        if recorded:
            self.hit_windows.append(HitRecord(slot, cycle, window, data, self.user_alone(hit.user, slot),
                                              self.session_index))

        count = self.nonfree_count()
        if count >= registers.finger_limit - 1:
            self.limit_decisions.append((slot, window))
        if self.slots[slot].state != FREE:
            registers.count(HITS_REFUSED_BUSY)
            return
        if count >= registers.finger_limit or not registers.hit_enable:
            registers.count(HITS_REFUSED_LIMIT)
            return
        registers.count(HITS_ACCEPTED)

        position = self.write_position(hit.path)
        start = start_position(hit.phase, position)
        low, high = self.position_range(hit.path, window)
        for write_position in (low, high):
            distance = (hit.phase - write_position) % EPOCH_SAMPLES
            if distance < 12 or distance > EPOCH_SAMPLES - 12:
                self.hazard(f"hit for slot {slot} at cycle {cycle}: phase {hit.phase} is within "
                            f"{min(distance, EPOCH_SAMPLES - distance)} samples of the write position")
        if start < 2 and self.session is not None:
            self.hazard(f"hit for slot {slot} starts at position {start}, before the first word")

        user = self.users[hit.user]
        if not self.user_live(hit.user):
            self.activations += 1
            user.active = True
            user.reference = start
            user.next = 0
            user.activation = self.activations
            user.slots = [(0, 0)] * DESKEW_SLOTS
            symbol = 0
            self.activation_log.append((hit.user, self.activations, self.session_index, start, slot,
                                        hit.path, cycle))
        else:
            symbol = start_symbol(start, user.reference)

        self.contexts[slot] = start_context(hit, start, symbol, registers)
        state = self.slots[slot]
        state.state = ACTIVE
        state.retire_pending = state.park_pending = state.stale = False
        state.dispatches = 0
        state.activation = user.activation
        self.try_dispatch(time, slot, window)

    # hits and commands that the testbench times from what it reads
    def on_train(self, time, train):
        """The slot of a train must become free while the train runs. The first hit after
        that starts the finger, and every other hit is refused as busy."""
        slot = Hit.from_word(train.word).slot
        state = self.slots[slot]
        if state.state == FREE or state.train is not None:
            self.hazard(f"the hits for slot {slot} from cycle {train.cycle} find it free or "
                        "already waited on")
            return
        state.train = (train, (train.cycle, train.end))
        self.train_windows.append((train.cycle, train.end))

    def take_train(self, time, slot, window):
        train, span = self.slots[slot].train
        self.slots[slot].train = None
        if span is not None and (window[0] < span[0] + 2 or window[1] > span[1] - 2):
            self.hazard(f"slot {slot} becomes free at {window[0]:.0f} to {window[1]:.0f}, not well "
                        f"inside its hits from {span[0]:.0f} to {span[1]:.0f}")
        self.registers.count(HITS_REFUSED_BUSY, train.count - 1)
        self.judge_hit(time, int(window[1]), train.word,
                       (window[0], window[1] + HIT_TRAIN_SPACING), recorded=False)

    def on_arm(self, time, event):
        state = self.slots[event.slot]
        if event.unpark and state.state != PARKED:
            self.hazard(f"slot {event.slot} is not parked at cycle {event.cycle}, where the testbench "
                        "unparks it")
        if state.state not in (ACTIVE, PARKED) or state.armed is not None:
            self.hazard(f"slot {event.slot} is not active or parked at cycle {event.cycle}, where "
                        "the testbench starts to wait for its flight")
            return
        if state.writeback_window[1] + 4 > event.cycle:
            self.hazard(f"slot {event.slot} may still be in flight at cycle {event.cycle}")
        pending = self.pending_window(event.slot)
        if state.state == ACTIVE and (pending is None or pending[0] < event.cycle + 4):
            self.hazard(f"slot {event.slot} may be dispatched before cycle {event.cycle}")
        state.armed = event
        if event.unpark:
            self.on_command(time, event.cycle, event.slot | UNPARK << 8)

    def fly(self, time, slot, window):
        """Acts on the finger that the testbench waits on, which has just been dispatched."""
        state = self.slots[slot]
        event = state.armed
        state.armed = None
        # The testbench acts within flight_poll of the dispatch, and a hit train that
        # follows is timed from there, so it is checked against the finger's latency
        # rather than against the dispatch window.
        timing = self.timing
        if timing.flight_poll >= timing.finger_latency[0]:
            self.hazard(f"slot {slot} may be written back before the testbench acts on its flight")
        if event.action == RETIRE:
            state.retire_pending = True
            if event.count:
                if event.count * HIT_TRAIN_SPACING < timing.flight_poll + timing.finger_latency[1] + 4:
                    self.hazard(f"the hits for slot {slot} may end before its write-back")
                state.train = (HitTrain(window[0], event.hit, event.count), None)
                self.train_windows.append((window[0], window[1] + timing.flight_poll
                                           + event.count * HIT_TRAIN_SPACING))
        else:
            reset = (event.reset[0], event.reset[1] + self.timing.restart[1])
            self.push(time, 1, "restart", reset, False, window)
            self.push(time, 4, "flight_hit", event)

    def on_flight_hit(self, time, event):
        window = (time, time + self.timing.hit[1])
        self.judge_hit(time, int(time), event.hit, window, recorded=False)
        if event.count == 2:
            word = event.hit & ~(0x3 << 24) | (event.slot & 0x3) << 24
            self.judge_hit(time, int(time), word, window, recorded=False)

    def on_command(self, time, cycle, value):
        window = (cycle + self.timing.command[0], cycle + self.timing.command[1])
        slot, command = self.registers.write(FINGER_COMMAND, value)
        state = self.slots[slot]
        user = slot // FINGERS_PER_USER
        self.command_windows.append(CommandRecord(slot, command, cycle, window, self.pending_window(slot),
                                                  state.dispatches, self.user_alone(user, slot),
                                                  self.users[user].activation))

        if command == RETIRE:
            if state.state in (ACTIVE, PARKED):
                self.free_slot(slot, window)
                self.deactivate_free_users(window)
            elif state.state == IN_FLIGHT:
                state.retire_pending = True
        elif command == PARK:
            if state.state == ACTIVE:
                state.state = PARKED
            elif state.state == IN_FLIGHT:
                state.park_pending = True
        elif command == UNPARK:
            if state.state == PARKED:
                state.state = ACTIVE
                self.try_dispatch(time, slot, window)
            elif state.state == IN_FLIGHT:
                state.park_pending = False

    # register writes and reads that the testbench times itself
    def on_register(self, time, cycle, address, value):
        """A write of CONTROL, LOCK_CONFIG or LOOP_GAINS during the run. Turning dispatch
        on hands every ready finger to the engines at once."""
        window = (cycle + self.timing.command[0], cycle + self.timing.command[1])
        if address not in (CONTROL, LOCK_CONFIG, LOOP_GAINS):
            self.hazard(f"the write of register 0x{address:03x} at cycle {cycle} is not timed by the model")
        enabled = self.registers.dispatch_enable
        self.registers.write(address, value)
        triggered = []
        if address == CONTROL and not enabled and self.registers.dispatch_enable:
            for slot in range(SLOTS):
                dispatch = self.try_dispatch(time, slot, window)
                if dispatch is not None:
                    triggered.append(dispatch)
        elif address == CONTROL and enabled and not self.registers.dispatch_enable:
            for slot in range(SLOTS):
                pending = self.pending_window(slot)
                if pending is not None and overlaps(window, pending, 2.0):
                    self.hazard(f"slot {slot} becomes ready at {pending[0]:.0f} next to the write "
                                f"of CONTROL at cycle {cycle}")
        self.register_windows.append((address, window, triggered))

    def on_probe(self, time, cycle, address):
        window = (cycle + self.timing.command[0], cycle + self.timing.command[1])
        self.probes.append((cycle, address, self.read_register(address), window))

    def pending_window(self, slot):
        """When an active slot would next be dispatched."""
        if self.slots[slot].state != ACTIVE:
            return None
        context = self.contexts[slot]
        if reached(self.write_position(context.path), context.ready):
            return None
        return self.reach_window(context.path, context.ready)

    # scheduler and engine
    def try_dispatch(self, time, slot, trigger):
        state = self.slots[slot]
        context = self.contexts[slot]
        if state.state != ACTIVE or not self.registers.dispatch_enable or self.session is None:
            return None
        if not reached(self.write_position(context.path), context.ready):
            return None

        timing = self.timing
        latest = trigger[1]
        if not timing.sustained:
            latest = max(latest, state.writeback_window[1])
        window = (trigger[0], latest + timing.dispatch_wait)
        self.dispatch_windows[slot].append(window)

        samples, faults = self.read_symbol(context.path, context.pos)
        reading = (window[0], window[1] + timing.finger_latency[0])
        if self.read_faults(context.pos, self.position_range(context.path, reading)[1] // 2) != faults:
            self.hazard(f"slot {slot} at cycle {trigger[0]:.0f}: whether a read of its symbol at "
                        f"{context.pos} finds its word overwritten depends on the dispatch")
        seeds = (self.registers.pn_i_seed, self.registers.pn_q_seed, self.registers.long_seed)
        sums, advanced = despread(context, samples, seeds)
        self.registers.count(FINGER_SYMBOLS)

        state.state = IN_FLIGHT
        state.dispatches += 1
        writeback_window = (window[0] + timing.finger_latency[0], window[1] + timing.finger_latency[1])
        self.push(time + timing.finger_latency[0], 3, "writeback", slot, state.generation,
                  context, advanced, sums, faults, writeback_window)
        if state.armed is not None:
            self.fly(time, slot, window)
        return window

    def read_faults(self, position, written):
        """Reads of the symbol at position that find their word not yet written or
        overwritten, with written words of the path in the buffer."""
        first, count = symbol_words(position)
        faults = 0
        for n in range(count):
            age = (written - first - n) & WORD_MASK
            faults += age == 0 or age > BUFFER_DEPTH
        return faults

    def read_symbol(self, path, position):
        first, count = symbol_words(position)
        faults = self.read_faults(position, self.word_count[path])
        self.registers.count(BUFFER_FAULTS, faults)
        samples = []
        for n in range(count):
            word = (first + n) & WORD_MASK
            macro, address = buffer_location(path, word)
            data = self.buffer[macro][address]
            if data is None:
                self.hazard(f"path {path} word {word} is read before it was ever written")
                data = 0
            samples.append(unpack_sample(data))
            samples.append(unpack_sample(data >> 16))
        if (position - 2) & 1:
            samples = samples[1:]
        return samples[:2 * HALF_CHIP_SAMPLES], faults

    # loop unit
    def on_writeback(self, time, slot, generation, loaded, advanced, sums, faults, window):
        state = self.slots[slot]
        if generation != state.generation:
            return
        updated = loop_update(loaded, sums, self.registers)
        context = Context(**advanced.__dict__)
        context.freq, context.rate = updated.freq, updated.rate
        context.code_rate, context.code_step, context.lock = (
            updated.code_rate, updated.code_step, updated.lock)
        self.contexts[slot] = context
        state.writeback_window = window
        self.writeback_windows.append((slot, window))

        lock_lost = context.lock == 0
        if lock_lost:
            self.registers.count(LOCK_LOSSES)
        record = FingerSymbol(time, slot, loaded.user, loaded.finger, loaded.path, loaded.symbol,
                              loaded, sums, context.lock, faults=faults, activation=state.activation)
        self.finger_symbols.append(record)
        freed = state.retire_pending or lock_lost

        # A case must free a finger at the write-back of a symbol with a buffer fault,
        # with its lock count clear of 0, so that no result depends on what its loops
        # take from that symbol.
        if faults and (not state.retire_pending or lock_lost or loaded.lock <= 1):
            self.hazard(f"slot {slot} goes on after a symbol with a buffer fault, so its loops "
                        "would decide the rest")

        # A contribution belongs to the session of the finger that despread it. The
        # session ends at the write-back that frees its last finger, or at a restart
        # (stale), so such a contribution is dropped and not counted. The symbol that
        # loses lock is combined while the user keeps another finger, like the last
        # symbol of a finger that is retired in flight.
        # The combiner judges a contribution only after the write-backs that come with
        # it from one dispatch, because it takes at least 12 clk cycles, and the loop
        # unit writes the next result back 10 or 11 cycles later while nothing else
        # waits for the context store.
        ends = freed and not state.stale and not self.user_live(loaded.user, without=slot)
        if not (faults or state.stale or ends):
            self.push(time, 3, "combine", slot, loaded.user, state.activation, loaded.symbol, sums,
                      window, record)

        if freed:
            self.free_slot(slot, window)
            self.deactivate_free_users(window)
            if state.train is not None:
                self.take_train(time, slot, window)
        elif state.park_pending:
            state.state = PARKED
            state.park_pending = False
        else:
            state.state = ACTIVE
            self.try_dispatch(time, slot, window)

    # combiner
    def on_combine(self, time, slot, user_index, activation, symbol, sums, window, record):
        user = self.users[user_index]
        if not user.active or user.activation != activation:
            ended = self.session_ends.get((user_index, activation))
            if ended is not None and ended[0] == time:
                self.pair_drops.append((slot, user_index, window))
            return
        self.contribution_windows.append((user_index, user.activation, symbol % DESKEW_SLOTS, window))
        if (symbol - user.next) % DESKEW_SLOTS >= 8:
            self.registers.count(LATE_CONTRIBUTIONS)
            record.late = True
            self.late_windows.append((user_index, activation, symbol % DESKEW_SLOTS, window))
            return
        record.combined = True
        value = contribution(sums)
        index = symbol % DESKEW_SLOTS
        current = user.slots[index]
        user.slots[index] = (saturate(current[0] + value[0], 16), saturate(current[1] + value[1], 16))

    def release(self, time, window):
        position = self.write_position(0)
        for user_index, user in enumerate(self.users):
            if not user.active:
                continue
            while release_due(position, release_target(user.reference, user.next)):
                index = user.next
                word = symbol_word(user_index, index, user.slots[index])
                user.slots[index] = (0, 0)
                self.sent.append(SentSymbol(time, user_index, user.activation, index, word))
                self.registers.count(SYMBOLS_SENT)
                self.release_windows.append((user_index, user.activation, index, window))
                user.next = (user.next + 1) % DESKEW_SLOTS

    # status
    def read_register(self, address):
        if address == ACTIVE_FINGERS:
            return self.nonfree_count()
        if FINGER_STATE <= address < FINGER_STATE + SLOTS:
            state = self.slots[address - FINGER_STATE]
            return state.state | state.retire_pending << 3 | state.park_pending << 4
        return self.registers.read(address)

    def symbols_by_user(self):
        result = [[] for _ in range(USERS)]
        for symbol in self.sent:
            result[symbol.user].append(symbol)
        return result

    def buffer_word(self, path, word):
        macro, address = buffer_location(path, word)
        return self.buffer[macro][address]

    # hazards
    def check_hazards(self):
        releases = {}
        for user, activation, number, window in self.release_windows:
            releases.setdefault((user, activation), []).append((number, window))

        # An unpark leaves the finger running whether it meets it parked or in flight
        # with park pending, so only retire and park can race with a dispatch.
        for record in self.command_windows:
            if record.command not in (RETIRE, PARK):
                continue
            windows = list(self.dispatch_windows[record.slot])
            if record.pending is not None:
                windows.append((record.pending[0], record.pending[1] + self.timing.dispatch_wait))
            for dispatch in windows:
                if not overlaps(record.window, dispatch, 2.0):
                    continue
                if self.unseen_retire_race(record, dispatch, releases):
                    self.retire_races.append((record.cycle, record.slot))
                    continue
                if self.unseen_park_race(record, releases):
                    continue
                self.hazard(f"command for slot {record.slot} at cycle {record.window[0]:.0f} meets its "
                            f"dispatch at {dispatch[0]:.0f} to {dispatch[1]:.0f}")

        for user, activation, number, window in self.contribution_windows:
            for released, release_window in releases.get((user, activation), []):
                if released in (number, (number - 8) % DESKEW_SLOTS) and overlaps(window, release_window):
                    self.hazard(f"contribution of user {user} symbol {number} at "
                                f"{window[0]:.0f} to {window[1]:.0f} meets the release of {released}")
        for user, activation, window in self.deactivation_windows:
            for released, release_window in releases.get((user, activation), []):
                if overlaps(window, release_window):
                    self.hazard(f"user {user} goes inactive at {window[0]:.0f} next to the "
                                f"release of symbol {released}")

        # A late contribution judged close to the write-back or command that ends its
        # session may find the session ended, and go uncounted, or not. One that is not
        # late would only add to a symbol that the ended session never sends.
        for user, activation, number, window in self.late_windows:
            ended = self.session_ends.get((user, activation))
            judged = (window[0], window[1] + self.timing.combine_wait)
            if ended is not None and overlaps(judged, ended[1]):
                self.hazard(f"contribution of user {user} symbol {number} at {window[0]:.0f} to "
                            f"{window[1]:.0f} meets the end of its session at {ended[1][0]:.0f}")

        # A contribution dropped because the next write-back ended its session is judged
        # after that write-back only if nothing else comes to the loop unit or the
        # context store meanwhile. The two fingers count once in the write-backs and once
        # in the dispatches.
        hits = [record.window for record in self.hit_windows] + self.train_windows
        for slot, user, window in self.pair_drops:
            near = sum(1 for _, other in self.writeback_windows if overlaps(window, other, 2.0))
            near += sum(1 for windows in self.dispatch_windows for other in windows
                        if overlaps(window, other, 2.0))
            near += sum(1 for other in hits if overlaps(window, other, 2.0))
            if near != 4:
                self.hazard(f"slot {slot} of user {user} is written back at {window[0]:.0f} to "
                            f"{window[1]:.0f} beside other accesses of the context store, so its "
                            "contribution may be judged before its session ends")

        # A write of CONTROL meets no dispatch but its own, and a write of LOCK_CONFIG or
        # LOOP_GAINS no loop update and no hit.
        writebacks = [window for _, window in self.writeback_windows]
        for address, window, triggered in self.register_windows:
            if address == CONTROL:
                busy = [w for windows in self.dispatch_windows for w in windows
                        if all(w is not own for own in triggered)]
            else:
                busy = writebacks + [record.window for record in self.hit_windows]
            for other in busy:
                if overlaps(window, other, 2.0):
                    self.hazard(f"the write of register 0x{address:03x} at cycle {window[0]:.0f} "
                                f"meets activity at {other[0]:.0f} to {other[1]:.0f}")
                    break

        # A register read must find every count that it takes settled.
        busy = [(w[0], w[1] + self.timing.combine_wait) for w in writebacks]
        busy += [w for windows in self.dispatch_windows for w in windows]
        busy += [w for *_, w in self.release_windows]
        busy += [record.window for record in self.hit_windows]
        for cycle, address, value, window in self.probes:
            for other in busy:
                if overlaps(window, other, 2.0):
                    self.hazard(f"the read of register 0x{address:03x} at cycle {cycle} meets "
                                f"activity at {other[0]:.0f} to {other[1]:.0f}")
                    break

        # A core reset abandons the work in flight and clears the counters, so only the
        # events that leave a trace after it are checked against it.
        # A restart that the testbench gives once it sees a finger in flight is meant to
        # meet that finger's dispatch.
        for restart, core_reset, trigger in self.restart_windows:
            busy = [w for *_, w in self.release_windows]
            busy += [record.window for record in self.hit_windows]
            busy += [record.window for record in self.command_windows]
            if not core_reset:
                busy += [w for windows in self.dispatch_windows for w in windows if w is not trigger]
                busy += [w for *_, w in self.contribution_windows]
            for window in busy:
                if overlaps(restart, window, 2.0):
                    self.hazard(f"restart at cycle {restart[0]:.0f} meets activity at "
                                f"{window[0]:.0f} to {window[1]:.0f}")
                    break

        for index, record in enumerate(self.hit_windows):
            for free in self.free_windows[record.slot]:
                if overlaps(record.window, free, 2.0) and not self.unseen_hit_race(index):
                    self.hazard(f"hit for slot {record.slot} at cycle {record.window[0]:.0f} meets the "
                                f"slot becoming free")
        for slot, window in self.limit_decisions:
            for other in range(SLOTS):
                for free in self.free_windows[other]:
                    if other != slot and overlaps(window, free, 2.0):
                        self.hazard(f"hit for slot {slot} at cycle {window[0]:.0f} is at the "
                                    f"finger limit while slot {other} becomes free")

    # Races whose outcome the case keeps out of sight. The generator builds them on
    # purpose, and each check below accepts exactly the race it names.
    def unseen_retire_race(self, record, dispatch, releases):
        """A retire that meets the dispatch of a user's only finger frees it before or after
        the symbol is despread. Either way the user goes inactive by the latest write-back
        of the symbol, so the symbol is never sent if no release of the user falls before
        then. Only FINGER_SYMBOLS can tell, so these races are listed for the testbench,
        which counts the ones it sees despread."""
        if record.command != RETIRE or not record.alone:
            return False
        user = record.slot // FINGERS_PER_USER
        latest = dispatch[1] + self.timing.finger_latency[1]
        for _, window in releases.get((user, record.activation), []):
            if overlaps((record.window[0], latest), window, 2.0):
                return False
        return True

    def unseen_park_race(self, record, releases):
        """A park that meets a dispatch and is undone by an unpark of the same slot within
        half a symbol only moves that finger-symbol: it is despread before the park, or
        after the unpark. The contribution lands in the same deskew slot either way if
        no symbol of the user is released from the park until the latest write-back after
        the unpark. Only FINGER_STATE can tell, which the testbench reads after the park."""
        if record.command != PARK:
            return False
        later = [c for c in self.command_windows if c.slot == record.slot and c.cycle > record.cycle]
        if not later or later[0].command != UNPARK:
            return False
        unpark = later[0]
        if unpark.cycle - record.cycle >= SYMBOL_SAMPLES * PATHS // 2:
            return False
        latest = unpark.window[1] + self.timing.dispatch_wait + self.timing.finger_latency[1]
        user = record.slot // FINGERS_PER_USER
        return not any(overlaps((record.window[0], latest), window, 2.0)
                       for _, window in releases.get((user, record.activation), []))

    def unseen_hit_race(self, index):
        """A hit that meets its slot becoming free is taken or refused. If the searcher
        sends the same hit again after the slot is surely free, exactly one of the two
        starts the finger, and both start it at the same position if the write position
        stays clear of the phase between them. With no other finger of the user taken,
        both start the user afresh at symbol 0. The counters are the same either way."""
        first = self.hit_windows[index]
        repeat = next((r for r in self.hit_windows[index + 1:] if r.slot == first.slot), None)
        if repeat is None or repeat.word != first.word or repeat.session != first.session:
            return False
        if not (first.alone and repeat.alone) or repeat.window[0] <= first.window[1]:
            return False

        # A finger that the first hit starts is not written back within a symbol (1024
        # sl_clk cycles), so nothing but a command can free it before the repeat.
        span = (first.window[0], repeat.window[1])
        if span[1] - span[0] >= SYMBOL_SAMPLES * PATHS:
            return False
        if any(overlaps(repeat.window, free, 2.0) for free in self.free_windows[first.slot]):
            return False
        if any(c.slot == first.slot and first.window[0] <= c.cycle <= repeat.window[1]
               for c in self.command_windows):
            return False

        hit = Hit.from_word(first.word)
        low, high = self.position_range(hit.path, span, first.session)
        for position in (low, high):
            distance = (hit.phase - position) % EPOCH_SAMPLES
            if distance < 12 or distance > EPOCH_SAMPLES - 12:
                return False
        return start_position(hit.phase, low) == start_position(hit.phase, high)
