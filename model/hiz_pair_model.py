import importlib.util
import os
import sys
from pathlib import Path

# The units are release 1.6, so the pair is built on the unit model with the metal-only
# change applied (make eco-src writes that copy). HIZ_UNIT_MODEL names another copy.
REPOSITORY = Path(__file__).resolve().parent.parent
UNIT_MODEL = Path(os.environ.get("HIZ_UNIT_MODEL", REPOSITORY / "build/eco/src/model/hiz_model.py"))

if not UNIT_MODEL.is_file():
    raise ImportError(f"unit model {UNIT_MODEL} not found: make eco-src writes it")

_spec = importlib.util.spec_from_file_location("hiz_unit_model", UNIT_MODEL)
unit_model = importlib.util.module_from_spec(_spec)
sys.modules["hiz_unit_model"] = unit_model
_spec.loader.exec_module(unit_model)

ALL_TILES = unit_model.ALL_TILES
BusError = unit_model.BusError
HizModel = unit_model.HizModel
ModelError = unit_model.ModelError
RecordResult = unit_model.RecordResult
tile_xy = unit_model.tile_xy

# UNITS AND ADDRESS MAP
EVEN = 0
ODD = 1
UNIT_NAMES = ("u_even", "u_odd")
UNIT_WINDOW = 0x100
WINDOW_SELECT = 0x100
LAST_PAIR_OFFSET = 0x1FF

# FIGURES AT THE PAIR'S PORTS
LANES = 8
UNIT_LATENCY_CYCLES = 9
PAIR_STAGES = 3               # capture register and broadcast stage ahead, output register behind
LATENCY_CYCLES = UNIT_LATENCY_CYCLES + PAIR_STAGES
LATENCY_LIMIT = 12
BEATS_PER_TILE = 64
UNIT_IN_FLIGHT = 16
OWNER_FIFO_DEPTH = 2 * UNIT_IN_FLIGHT + 2


class JoinError(AssertionError):
    """The two units answered one primitive with different records."""


def owner(tile):
    """Unit that the pair steers a reload of global tile {y, x} to: x[0]."""
    x, _ = tile_xy(tile)
    return x & 1


def unit_address(addr):
    """Unit and the address that unit sees: bit 8 selects, and is cleared at the unit."""
    return (addr >> 8) & 1, addr & ~WINDOW_SELECT


class PairModel:
    """Transaction-level model of hiz_pair: two unit models behind one interface."""

    def __init__(self):
        self.units = (HizModel(), HizModel())
        self.owners = []

    def reset(self):
        """Core reset of the pair and both units, with the scrub done."""
        for model in self.units:
            model.reset()
        self.owners = []

    # REGISTER ACCESS

    def reg_write(self, addr, data):
        index, local = unit_address(addr)
        self.units[index].reg_write(local, data)

    def reg_read(self, addr):
        index, local = unit_address(addr)
        return self.units[index].reg_read(local)

    def read_care(self, addr):
        index, local = unit_address(addr)
        return self.units[index].read_care(local)

    def unit(self, index):
        return self.units[index]

    # PORT READINESS

    @property
    def prim_open(self):
        return all(model.enabled for model in self.units)

    @property
    def announce_open(self):
        return all(model.announce_open and len(model.pending) < UNIT_IN_FLIGHT for model in self.units)

    @property
    def beats_open(self):
        return bool(self.owners) and self.units[self.owners[0]].enabled

    # RELOAD PATH

    def announce(self, tile, epoch, func):
        # dep_ann_ready is the AND of both units' readies, whichever unit owns the tile
        if not all(model.announce_open for model in self.units):
            raise ModelError("announce before both units' first CTRL.ENABLE")
        target = owner(tile)
        self.units[target].announce(tile, epoch, func)
        if len(self.owners) >= OWNER_FIFO_DEPTH:
            raise ModelError("owner FIFO overflow")
        self.owners.append(target)
        return target

    @property
    def pending(self):
        """Announced reloads without beats, in the pair's order."""
        queues = [list(model.pending) for model in self.units]
        return [queues[index].pop(0) for index in self.owners]

    def tile_data(self, data, last=None):
        """The 64 beats of the oldest announced reload go to the unit that got its announce."""
        if not self.owners:
            raise ModelError("tile data without an announced reload")
        target = self.owners[0]
        if not self.units[target].enabled:
            raise ModelError(f"beats for {UNIT_NAMES[target]} while its CTRL.ENABLE is 0")
        result = self.units[target].tile_data(data, last)
        self.owners.pop(0)
        return result

    def tile_state(self, tile):
        """State and summary of a global tile in the unit that the pair steers its reloads to."""
        return self.units[owner(tile)].tile_state(tile)

    # RECORD PATH

    def record(self, word):
        return self.record_result(word).alloc_data

    def record_result(self, word, alternatives=None):
        """Broadcast one record to both units and join their outputs.

        alternatives is the unit model's: global tile to the states that a test may meet
        while a reload of it is in flight. Each unit gets the tiles whose reloads it is
        steered, so a unit set to the wrong parity tests with its own, empty state."""
        if not self.prim_open:
            raise ModelError("record while CTRL.ENABLE is 0 in a unit")
        alternatives = alternatives or {}
        results = []
        for index, model in enumerate(self.units):
            own = {tile: states for tile, states in alternatives.items() if owner(tile) == index}
            results.append(model.record_result(word, own))
        records = {result.alloc_data & ((1 << 128) - 1) for result in results}
        if len(records) != 1:
            raise JoinError("the units' output records differ")
        mask = (results[EVEN].mask | results[ODD].mask) & ALL_TILES
        joined = RecordResult((mask << 128) | records.pop())
        joined.undecided = results[EVEN].undecided | results[ODD].undecided
        joined.tested = results[EVEN].tested + results[ODD].tested
        joined.culled = results[EVEN].culled + results[ODD].culled
        joined.units = results
        return joined

    # SHARED STATE

    @property
    def epoch(self):
        return self.units[EVEN].epoch

    @property
    def lanes(self):
        return sum(self.reg_read(base + unit_model.REG_PARAMS) & 0xF for base in (0, UNIT_WINDOW))

    def idle(self):
        return not self.owners
