from dataclasses import dataclass, replace

# GEOMETRY
TILE_PIXELS = 32
LOCAL_TILES = 4096
BEATS_PER_TILE = 64
SAMPLES_PER_BEAT = 16
MAX_IN_FLIGHT = 16

# DEPTH AND CULL RULE
DEPTH_MAX = 0xFFFFFF
NO_BOUND = 0xFFF
TOLERANCE = 4096
EPOCHS = 16
ALL_TILES = (1 << 64) - 1

# DEPTH FUNCTIONS
NEVER, LESS, EQUAL, LEQUAL, GREATER, NOTEQUAL, GEQUAL, ALWAYS = range(8)

# REGISTERS
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_ERROR = 0x00C
REG_RECORDS = 0x010
REG_TESTS = 0x014
REG_CULLS = 0x018
REG_RELOADS = 0x01C
REG_STALLS = 0x020
REG_PARAMS = 0x024
COUNTERS = (REG_RECORDS, REG_TESTS, REG_CULLS, REG_RELOADS, REG_STALLS)
REGISTER_NAMES = {
    REG_ID: "ID", REG_CTRL: "CTRL", REG_STATUS: "STATUS", REG_ERROR: "ERROR",
    REG_RECORDS: "RECORDS", REG_TESTS: "TESTS", REG_CULLS: "CULLS",
    REG_RELOADS: "RELOADS", REG_STALLS: "STALLS", REG_PARAMS: "PARAMS",
}

# low byte is the revision
ID_VALUE = 0x48495A02

CTRL_ENABLE = 1 << 0
CTRL_PARITY = 1 << 1
CTRL_CULL_OFF = 1 << 2
CTRL_DW_PASS = 1 << 3

STATUS_SCRUB_DONE = 1 << 0
STATUS_READY = 1 << 1
STATUS_PASS_BUSY = 1 << 2
STATUS_EPOCH_SHIFT = 4
STATUS_RELOADS_SHIFT = 8
STATUS_EMPTY = 1 << 13
STATUS_RISE = 1 << 14
STATUS_FALL = 1 << 15

ERROR_FOREIGN = 1 << 0
ERROR_LAST = 1 << 1
ERROR_BBOX = 1 << 2
ERROR_STALE = 1 << 3

# PARAMS.LANES is 2 or 4, so only bits 0 and 3 of the field are known
PARAMS_CARE = 0xFFFFFFF9

MASK32 = 0xFFFFFFFF


class ModelError(Exception):
    """Stimulus that the unit cannot take, such as a record while the ports are closed."""


class BusError(ModelError):
    """Register access that ends with an AHB ERROR response."""


def direction(func):
    if func in (LESS, LEQUAL):
        return "less"
    if func in (GREATER, GEQUAL):
        return "greater"
    return None


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def tile_number(x, y):
    return (y << 7) | x


def tile_xy(tile):
    return tile & 0x7F, (tile >> 7) & 0x3F


def local_index(x, y):
    return (y << 6) | (x >> 1)


# RELOAD DATA

def pixel_hash(seed, px, py):
    h = (seed ^ (px * 0x9E3779B1) ^ (py * 0x85EBCA77)) & MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 12
    h = (h * 0x297A2D39) & MASK32
    h ^= h >> 15
    return h


@dataclass(frozen=True)
class TilePattern:
    base: int
    slope_x: int = 0
    slope_y: int = 0
    seed: int = 0
    noise_bits: int = 0
    last_early: bool = False

    def __post_init__(self):
        if not 0 <= self.base <= DEPTH_MAX:
            raise ValueError("base depth out of range")
        for slope in (self.slope_x, self.slope_y):
            if not -(1 << 23) <= slope < (1 << 23):
                raise ValueError("slope out of range")
        if not 0 <= self.noise_bits <= 24:
            raise ValueError("noise bits out of range")
        if not 0 <= self.seed <= MASK32:
            raise ValueError("seed out of range")

    def sample(self, px, py):
        h = pixel_hash(self.seed, px, py)
        noise = h & ((1 << self.noise_bits) - 1)
        depth = self.base + self.slope_x * px + self.slope_y * py + noise
        depth = min(max(depth, 0), DEPTH_MAX)
        return ((h >> 24) << 24) | depth

    def depths(self):
        return [self.sample(px, py) & DEPTH_MAX for py in range(TILE_PIXELS) for px in range(TILE_PIXELS)]

    def beats(self):
        beats = []
        for b in range(BEATS_PER_TILE):
            py = b >> 1
            first = 16 * (b & 1)
            beats.append([self.sample(first + i, py) for i in range(SAMPLES_PER_BEAT)])
        return beats

    def last_flags(self):
        flags = [False] * BEATS_PER_TILE
        flags[62 if self.last_early else 63] = True
        return flags


@dataclass(frozen=True)
class Summary:
    tile_min: int
    quad_max: tuple

    @property
    def word(self):
        word = self.tile_min << 48
        for q in range(4):
            word |= self.quad_max[q] << (12 * q)
        return word

    @classmethod
    def from_word(cls, word):
        return cls(word >> 48, tuple((word >> (12 * q)) & 0xFFF for q in range(4)))


def summarize_beats(beats):
    low = DEPTH_MAX
    high = [0, 0, 0, 0]
    for b, beat in enumerate(beats):
        quadrant = 2 * (b >> 5) + (b & 1)
        for sample in beat:
            depth = sample & DEPTH_MAX
            low = min(low, depth)
            high[quadrant] = max(high[quadrant], depth)
    quad_max = tuple(min(NO_BOUND, (value + 4095) >> 12) for value in high)
    return Summary(low >> 8, quad_max)


# RECORDS

@dataclass(frozen=True)
class Primitive:
    func: int
    x0: int
    y0: int
    x1: int
    y1: int
    z0: int = 0
    dzdx: int = 0
    dzdy: int = 0
    depth_write: bool = False
    no_cull: bool = False
    tag: int = 0

    @property
    def record(self):
        word = int(self.no_cull) << 126
        word |= (self.func & 7) << 123
        word |= int(self.depth_write) << 122
        word |= (self.x0 & 0x7F) << 115
        word |= (self.y0 & 0x3F) << 109
        word |= (self.x1 & 0x7F) << 102
        word |= (self.y1 & 0x3F) << 96
        word |= (self.z0 & MASK32) << 64
        word |= (self.dzdx & 0xFFFFFF) << 40
        word |= (self.dzdy & 0xFFFFFF) << 16
        word |= self.tag & 0xFFFF
        return word

    @classmethod
    def from_record(cls, word):
        return cls(
            func=(word >> 123) & 7,
            x0=(word >> 115) & 0x7F,
            y0=(word >> 109) & 0x3F,
            x1=(word >> 102) & 0x7F,
            y1=(word >> 96) & 0x3F,
            z0=signed(word >> 64, 32),
            dzdx=signed(word >> 40, 24),
            dzdy=signed(word >> 16, 24),
            depth_write=bool((word >> 122) & 1),
            no_cull=bool((word >> 126) & 1),
            tag=word & 0xFFFF,
        )

    @property
    def malformed(self):
        return self.x1 < self.x0 or self.y1 < self.y0

    @property
    def oversize(self):
        return self.x1 - self.x0 > 7 or self.y1 - self.y0 > 7

    def plane(self, px, py):
        return 16 * self.z0 + self.dzdx * px + self.dzdy * py


def epoch_record(epoch, payload=0):
    return (1 << 127) | ((payload << 4) & ((1 << 127) - 1)) | (epoch & 0xF)


def is_epoch(word):
    return bool(word >> 127)


# CULL RULE

def quadrant_min(prim, dx, dy, qx, qy):
    px = 32 * dx + 16 * qx
    py = 32 * dy + 16 * qy
    return min(prim.plane(px + i, py + j) for i in (0, 16) for j in (0, 16))


def tile_max(prim, dx, dy):
    px = 32 * dx
    py = 32 * dy
    return max(prim.plane(px + i, py + j) for i in (0, 32) for j in (0, 32))


def rule_culls(prim, dx, dy, summary):
    if prim.func in (LESS, LEQUAL):
        for qy in range(2):
            for qx in range(2):
                bound = summary.quad_max[2 * qy + qx]
                if bound == NO_BOUND:
                    return False
                margin = quadrant_min(prim, dx, dy, qx, qy) - TOLERANCE - (bound << 20)
                if margin < 0 or (margin == 0 and prim.func == LEQUAL):
                    return False
        return True
    if prim.func in (GREATER, GEQUAL):
        margin = (summary.tile_min << 16) - (tile_max(prim, dx, dy) + TOLERANCE)
        return margin > 0 or (margin == 0 and prim.func == GREATER)
    return False


# STATE

@dataclass(frozen=True)
class TileState:
    valid: bool = False
    func: int = 0
    epoch: int = 0


INVALID = TileState()


@dataclass(frozen=True)
class Reload:
    tile: int
    epoch: int
    func: int
    stale: bool = False   # its epoch has been the current epoch plus 2


@dataclass(frozen=True)
class ReloadResult:
    reload: Reload
    summary: Summary
    outcome: str          # written, foreign or stale
    errors: int


@dataclass
class RecordResult:
    alloc_data: int
    undecided: int = 0    # mask bits that may read 0 or 1
    tested: int = 0
    culled: int = 0

    @property
    def mask(self):
        return self.alloc_data >> 128


class HizModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.ctrl = 0
        self.announce_opened = False
        self.error = 0
        self.counters = {reg: 0 for reg in COUNTERS}
        self.uncertain = set()
        self.stall_sources = False
        self.epoch = 0
        self.rise = False
        self.fall = False
        self.states = [INVALID] * LOCAL_TILES
        self.summaries = [Summary(0, (0, 0, 0, 0))] * LOCAL_TILES
        self.pending = []

    # REGISTER ACCESS

    @property
    def enabled(self):
        return bool(self.ctrl & CTRL_ENABLE)

    @property
    def parity(self):
        return (self.ctrl >> 1) & 1

    @property
    def cull_off(self):
        return bool(self.ctrl & CTRL_CULL_OFF)

    @property
    def dw_pass(self):
        return bool(self.ctrl & CTRL_DW_PASS)

    def _check_address(self, addr):
        if addr & 3 or addr not in REGISTER_NAMES:
            raise BusError(f"no register at 0x{addr:03x}")

    def ctrl_after(self, data):
        value = data & (CTRL_ENABLE | CTRL_PARITY | CTRL_CULL_OFF | CTRL_DW_PASS)
        if self.ctrl & CTRL_ENABLE:
            value = (value & ~CTRL_PARITY) | (self.ctrl & CTRL_PARITY)
        return value

    def reg_write(self, addr, data):
        self._check_address(addr)
        data &= MASK32
        if addr == REG_CTRL:
            self.ctrl = self.ctrl_after(data)
            self.announce_opened = self.announce_opened or self.enabled
        elif addr == REG_ERROR:
            self.error &= ~data
        elif addr in COUNTERS:
            self.counters[addr] = 0
            self.uncertain.discard(addr)

    def reg_read(self, addr):
        self._check_address(addr)
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_CTRL:
            return self.ctrl
        if addr == REG_STATUS:
            value = STATUS_SCRUB_DONE | STATUS_EMPTY
            if self.enabled:
                value |= STATUS_READY
            value |= self.epoch << STATUS_EPOCH_SHIFT
            value |= len(self.pending) << STATUS_RELOADS_SHIFT
            if self.rise:
                value |= STATUS_RISE
            if self.fall:
                value |= STATUS_FALL
            return value
        if addr == REG_ERROR:
            return self.error
        if addr == REG_PARAMS:
            return 4
        return self.counters[addr]

    def read_care(self, addr):
        """Bits of a register read that the model can predict, once the unit is idle."""
        self._check_address(addr)
        if addr == REG_STATUS:
            return MASK32 & ~STATUS_PASS_BUSY
        if addr == REG_PARAMS:
            return PARAMS_CARE
        if addr in self.uncertain:
            return 0
        return MASK32

    # RELOAD PATH

    def _require_ready(self):
        if not self.enabled:
            raise ModelError("ports are closed while CTRL.ENABLE is 0")

    @property
    def announce_open(self):
        """The announce port stays open from the first ENABLE after a reset until the next."""
        return self.announce_opened

    def announce(self, tile, epoch, func):
        if not self.announce_open:
            raise ModelError("the announce port is closed until the first CTRL.ENABLE")
        if len(self.pending) >= MAX_IN_FLIGHT:
            raise ModelError("more than 16 reloads in flight")
        epoch &= 0xF
        self.pending.append(Reload(tile & 0x1FFF, epoch, func & 7, epoch == (self.epoch + 2) % EPOCHS))

    def tile_data(self, data, last=None):
        """Take the 64 beats of the oldest announced reload and write or discard it.

        data is a TilePattern or a list of 64 beats of 16 D24S8 samples. last gives
        dep_last per beat and defaults to the pattern's framing (beat 63)."""
        self._require_ready()
        if not self.pending:
            raise ModelError("tile data without an announced reload")
        if isinstance(data, TilePattern):
            beats = data.beats()
            if last is None:
                last = data.last_flags()
        else:
            beats = data
        if len(beats) != BEATS_PER_TILE or any(len(beat) != SAMPLES_PER_BEAT for beat in beats):
            raise ModelError("a tile is 64 beats of 16 samples")
        if last is None:
            last = [b == 63 for b in range(BEATS_PER_TILE)]

        reload = self.pending.pop(0)
        summary = summarize_beats(beats)
        errors = 0
        if any(bool(flag) != (b == 63) for b, flag in enumerate(last)):
            errors |= ERROR_LAST

        x, y = tile_xy(reload.tile)
        if x & 1 != self.parity:
            errors |= ERROR_FOREIGN
        if reload.stale:
            errors |= ERROR_STALE
        self.error |= errors

        if errors & (ERROR_FOREIGN | ERROR_STALE):
            outcome = "foreign" if errors & ERROR_FOREIGN else "stale"
        else:
            index = local_index(x, y)
            self.states[index] = TileState(True, reload.func, reload.epoch)
            self.summaries[index] = summary
            self._count(REG_RELOADS)
            self.stall_sources = True
            outcome = "written"
        return ReloadResult(reload, summary, outcome, errors)

    def tile_state(self, tile):
        x, y = tile_xy(tile)
        index = local_index(x, y)
        return self.states[index], self.summaries[index]

    # RECORD PATH

    def _count(self, reg, amount=1):
        self.counters[reg] = (self.counters[reg] + amount) & MASK32

    def record(self, word):
        return self.record_result(word).alloc_data

    def record_result(self, word, alternatives=None):
        """Pass one record through the unit and return its output.

        alternatives maps a global tile to the (TileState, Summary) pairs that a test of
        the tile may meet because a reload of it is in flight. Such a tile may also
        survive untested. Bits whose outcome is not fixed come back in undecided."""
        self._require_ready()
        word &= (1 << 128) - 1
        if is_epoch(word):
            self._epoch(word & 0xF)
            self._count(REG_RECORDS)
            return RecordResult(word)

        prim = Primitive.from_record(word)
        result = RecordResult(0)
        if prim.malformed:
            self.error |= ERROR_BBOX
            mask = ALL_TILES
        elif prim.oversize:
            mask = ALL_TILES
        else:
            mask = self._walk(prim, alternatives or {}, result)
        self._update_flags(prim)
        self._count(REG_RECORDS)
        result.alloc_data = (mask << 128) | word
        return result

    def _epoch(self, epoch):
        self.epoch = epoch
        self.rise = False
        self.fall = False
        doomed = (epoch + 2) % EPOCHS
        self.pending = [replace(reload, stale=True) if reload.epoch == doomed else reload
                        for reload in self.pending]
        for index, state in enumerate(self.states):
            if state.valid and state.epoch == doomed:
                self.states[index] = INVALID
        self.stall_sources = True

    def _update_flags(self, prim):
        if not prim.depth_write:
            return
        if prim.func in (LESS, LEQUAL, NOTEQUAL, ALWAYS):
            self.fall = True
        if prim.func in (GREATER, GEQUAL, NOTEQUAL, ALWAYS):
            self.rise = True

    def _tested(self, prim):
        if prim.no_cull or self.cull_off or direction(prim.func) is None:
            return False
        return not (self.dw_pass and prim.depth_write)

    def _cullable(self, prim):
        if not self._tested(prim):
            return False
        if direction(prim.func) == "less":
            return not self.rise
        return not self.fall

    def _survives(self, prim, dx, dy, state, summary):
        if not state.valid or state.epoch != self.epoch:
            return True
        if direction(state.func) != direction(prim.func):
            return True
        return not rule_culls(prim, dx, dy, summary)

    def _walk(self, prim, alternatives, result):
        tested = self._tested(prim)
        cullable = self._cullable(prim)
        mask = 0
        for dy in range(prim.y1 - prim.y0 + 1):
            for dx in range(prim.x1 - prim.x0 + 1):
                x = prim.x0 + dx
                y = prim.y0 + dy
                if x & 1 != self.parity:
                    continue
                bit = 1 << (8 * dy + dx)
                tile = tile_number(x, y)
                index = local_index(x, y)
                if tile in alternatives:
                    outcomes = {True}
                    if cullable:
                        for state, summary in alternatives[tile]:
                            outcomes.add(self._survives(prim, dx, dy, state, summary))
                    survive = outcomes == {True} or self._survives(prim, dx, dy, *alternatives[tile][-1])
                    if tested:
                        self.uncertain.add(REG_TESTS)
                    if len(outcomes) > 1:
                        result.undecided |= bit
                        self.uncertain.add(REG_CULLS)
                else:
                    survive = True
                    if cullable:
                        survive = self._survives(prim, dx, dy, self.states[index], self.summaries[index])
                    result.tested += int(tested)
                    result.culled += 0 if survive else 1
                if survive:
                    mask |= bit
        self._count(REG_TESTS, result.tested)
        self._count(REG_CULLS, result.culled)
        if self.stall_sources:
            self.uncertain.add(REG_STALLS)
        return mask
