#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from hiz_pair_model import EVEN, ODD, UNIT_WINDOW, BusError, PairModel, unit_model  # noqa: E402

GEQUAL = unit_model.GEQUAL
GREATER = unit_model.GREATER
LEQUAL = unit_model.LEQUAL
LESS = unit_model.LESS
NOTEQUAL = unit_model.NOTEQUAL
MASK32 = unit_model.MASK32
COUNTERS = unit_model.COUNTERS
CTRL_CULL_OFF = unit_model.CTRL_CULL_OFF
CTRL_DW_PASS = unit_model.CTRL_DW_PASS
CTRL_ENABLE = unit_model.CTRL_ENABLE
CTRL_PARITY = unit_model.CTRL_PARITY
REG_CTRL = unit_model.REG_CTRL
REG_ERROR = unit_model.REG_ERROR
REG_ID = unit_model.REG_ID
REG_PARAMS = unit_model.REG_PARAMS
REG_STATUS = unit_model.REG_STATUS
Primitive = unit_model.Primitive
TilePattern = unit_model.TilePattern
epoch_record = unit_model.epoch_record
tile_number = unit_model.tile_number

# CASE FILE OP CODES, as the unit's cases have them
OP_END = 0x00
OP_REG_WRITE = 0x01
OP_REG_READ = 0x02
OP_ANNOUNCE = 0x03
OP_TILE_DATA = 0x04
OP_RECORD = 0x05
OP_EXPECT = 0x06
OP_EXPECT_ANY = 0x07
OP_BARRIER = 0x08
OP_TRAFFIC = 0x09
OP_READ_ERROR = 0x0C

MAX_WORDS = 16384
HEADER = "// Written by gen_pair_cases.py from the pair model. Do not edit."


def word(op, fields=0):
    return (op << 248) | fields


def z0_of(depth):
    return 16 * depth


class PairCase:
    """A directed case in segments: each segment holds either register accesses or traffic,
    so no outcome depends on the timing between the streams."""

    def __init__(self, name, purpose, seed):
        self.name = name
        self.purpose = purpose
        self.random = random.Random(seed)
        self.model = PairModel()
        self.words = []
        self.tag = 0
        self.kind = None

    def _segment(self, kind):
        if self.kind not in (None, kind):
            self.barrier()
        self.kind = kind

    # REGISTERS
    def write(self, addr, data):
        self._segment("registers")
        self.model.reg_write(addr, data)
        self.words.append(word(OP_REG_WRITE, (addr << 32) | (data & MASK32)))

    def read(self, addr):
        self._segment("registers")
        value = self.model.reg_read(addr)
        care = self.model.read_care(addr)
        self.words.append(word(OP_REG_READ, (care << 44) | (addr << 32) | (value & care)))

    def refused(self, addr, write):
        self._segment("registers")
        try:
            if write:
                self.model.reg_write(addr, MASK32)
            else:
                self.model.reg_read(addr)
        except BusError:
            self.words.append(word(OP_READ_ERROR, (int(write) << 12) | addr))
            return
        raise ValueError(f"{self.name}: 0x{addr:03x} is a register")

    def start(self, even_parity=0, odd_parity=1):
        self.write(REG_CTRL, CTRL_ENABLE | (CTRL_PARITY if even_parity else 0))
        self.write(UNIT_WINDOW + REG_CTRL, CTRL_ENABLE | (CTRL_PARITY if odd_parity else 0))

    def counters(self):
        for base in (0, UNIT_WINDOW):
            for reg in (REG_STATUS, REG_ERROR) + COUNTERS:
                self.read(base + reg)

    # TRAFFIC
    def traffic(self, prim_gaps=0, alloc_gaps=0, depth_gaps=0):
        self._segment("traffic")
        self.words.append(word(OP_TRAFFIC, prim_gaps | (alloc_gaps << 8) | (depth_gaps << 16)))

    def reload(self, x, y, pattern, func=LESS, epoch=None):
        self._segment("traffic")
        epoch = self.model.epoch if epoch is None else epoch % 16
        tile = tile_number(x, y)
        self.model.announce(tile, epoch, func)
        self.model.tile_data(pattern)
        self.words.append(word(OP_ANNOUNCE, tile | (epoch << 13) | (func << 17)))
        fields = pattern.base
        fields |= (pattern.slope_x & 0xFFFFFF) << 24
        fields |= (pattern.slope_y & 0xFFFFFF) << 48
        fields |= pattern.seed << 72
        fields |= pattern.noise_bits << 104
        fields |= int(pattern.last_early) << 109
        self.words.append(word(OP_TILE_DATA, fields))

    def send(self, record):
        self._segment("traffic")
        result = self.model.record_result(record)
        self.words.append(word(OP_RECORD, record))
        self.words.append(word(OP_EXPECT, result.alloc_data))
        if result.undecided:
            self.words.append(word(OP_EXPECT_ANY, result.undecided))
        return result

    def prim(self, func, x0, y0, x1=None, y1=None, depth=0x800000, dzdx=0, dzdy=0,
             depth_write=False, no_cull=False):
        self.tag = (self.tag + 1) & 0xFFFF
        prim = Primitive(func, x0, y0, x0 if x1 is None else x1, y0 if y1 is None else y1,
                         z0_of(depth), dzdx, dzdy, depth_write, no_cull, self.tag)
        return self.send(prim.record)

    def epoch(self, value):
        return self.send(epoch_record(value, self.random.getrandbits(123)))

    def barrier(self, idle=0):
        self.words.append(word(OP_BARRIER, idle))
        self.kind = None

    def text(self):
        if self.kind is not None or not self.words or self.words[-1] >> 248 != OP_BARRIER:
            self.barrier()
        self.words.append(word(OP_END))
        if len(self.words) > MAX_WORDS:
            raise ValueError(f"{self.name}: more than {MAX_WORDS} words")
        lines = [HEADER, f"// {self.purpose}"] + [f"{value:064x}" for value in self.words]
        return "\n".join(lines) + "\n"


# CASES

def case_registers(case):
    for base in (0, UNIT_WINDOW):
        for reg in (REG_ID, REG_CTRL, REG_STATUS, REG_ERROR, REG_PARAMS) + COUNTERS:
            case.read(base + reg)
    for base in (0, UNIT_WINDOW):
        other = UNIT_WINDOW - base
        for value in (CTRL_PARITY | CTRL_CULL_OFF, 0xFFFFFFFF, 0, CTRL_ENABLE | CTRL_PARITY, CTRL_DW_PASS, 0):
            case.write(base + REG_CTRL, value)
            case.read(base + REG_CTRL)
            case.read(other + REG_CTRL)
    for addr in (0x028, 0x0FC, 0x128, 0x1F8, 0x200, 0x304, 0xFFC):
        case.refused(addr, write=True)
        case.refused(addr, write=False)
    case.read(REG_CTRL)
    case.read(UNIT_WINDOW + REG_CTRL)
    for base in (0, UNIT_WINDOW):
        case.write(base + REG_ID, 0)
        case.write(base + REG_PARAMS, MASK32)
        case.read(base + REG_ID)
        case.read(base + REG_PARAMS)


def case_steering(case):
    case.start()
    case.traffic()
    depths = {}
    for x, y in ((0, 0), (1, 0), (3, 0), (2, 0), (5, 1), (4, 1), (6, 1), (7, 1), (1, 1), (0, 1), (3, 1), (2, 1)):
        depths[(x, y)] = case.random.randrange(0x100000, 0xE00000, 0x1000)
        case.reload(x, y, TilePattern(depths[(x, y)], seed=x * 64 + y, noise_bits=6))
    case.barrier()
    case.counters()
    case.traffic(alloc_gaps=30)
    for depth in (0x080000, 0x400000, 0x800000, 0xF00000):
        for func in (LESS, LEQUAL):
            case.prim(func, 0, 0, 3, 1, depth)
            case.prim(func, 1, 0, 4, 1, depth)
            case.prim(func, 2, 0, 7, 1, depth)
        case.prim(GREATER, 0, 0, 7, 1, depth)
    case.barrier()
    case.counters()


def case_join(case):
    case.start()
    case.traffic(prim_gaps=20, alloc_gaps=50)
    for x in range(8, 16):
        case.reload(x, 4, TilePattern(0x300000 + 0x20000 * (x - 8)))
    case.barrier()
    case.traffic(prim_gaps=20, alloc_gaps=50)
    case.epoch(0)
    for width in range(1, 10):
        case.prim(LESS, 8, 4, 7 + width, 4, 0x340000)
        case.prim(LESS, 9, 4, 8 + width, 4, 0x340000)
    case.prim(LESS, 12, 4, 11, 4)
    case.prim(LESS, 8, 5, 8, 4)
    case.prim(LESS, 8, 4, 15, 4, 0x800000, no_cull=True)
    case.prim(NOTEQUAL, 8, 4, 15, 4, 0x800000)
    case.epoch(7)
    case.prim(LESS, 8, 4, 15, 4, 0x800000)
    case.epoch(0)
    case.prim(LESS, 8, 4, 15, 4, 0x800000)
    case.prim(LESS, 8, 4, 15, 4, 0x800000, depth_write=True)
    case.prim(GREATER, 8, 4, 15, 4, 0x100000)
    case.barrier()
    case.counters()


def case_wrong_parity(case):
    case.start(even_parity=0, odd_parity=0)
    case.traffic()
    for x in range(20, 24):
        case.reload(x, 9, TilePattern(0x200000))
    case.barrier()
    case.counters()
    case.traffic()
    case.prim(LESS, 20, 9, 23, 9, 0x800000)
    case.prim(GEQUAL, 20, 9, 23, 9, 0x100000)
    case.barrier()
    case.counters()
    case.write(REG_ERROR, MASK32)
    case.write(UNIT_WINDOW + REG_ERROR, MASK32)
    case.read(REG_ERROR)
    case.read(UNIT_WINDOW + REG_ERROR)


def case_unit_controls(case):
    case.start()
    case.traffic()
    for x in range(30, 34):
        for y in (2, 3):
            case.reload(x, y, TilePattern(0x200000))
    case.barrier()
    case.write(REG_CTRL, CTRL_ENABLE | CTRL_CULL_OFF)
    case.traffic()
    case.prim(LESS, 30, 2, 33, 3, 0x800000)
    case.barrier()
    case.write(REG_CTRL, CTRL_ENABLE)
    case.write(UNIT_WINDOW + REG_CTRL, CTRL_ENABLE | CTRL_PARITY | CTRL_DW_PASS)
    case.traffic()
    case.prim(LESS, 30, 2, 33, 3, 0x800000)
    case.prim(LEQUAL, 30, 2, 33, 3, 0x800000, depth_write=True)
    case.barrier()
    case.counters()


CASES = (
    ("registers", "Every register of both windows, CTRL of each unit apart, refused offsets in and above them", case_registers),
    ("steering", "Reloads of both parities interleaved back to back, boxes across both units at four depths", case_steering),
    ("join", "Boxes of every width over both parities, too wide, malformed, no_cull, commands and flags", case_join),
    ("wrong_parity", "u_odd set to parity 0: its reloads foreign, the odd columns' bits 0, the even ones survive", case_wrong_parity),
    ("unit_controls", "CULL_OFF in u_even alone and DW_PASS in u_odd alone", case_unit_controls),
)


def generate():
    texts = {}
    for seed, (name, purpose, build) in enumerate(CASES):
        case = PairCase(name, purpose, 0x9A1D0000 + seed)
        build(case)
        texts[f"{name}.mem"] = case.text()
    texts["cases.list"] = "\n".join(["# Written by gen_pair_cases.py. Do not edit."] + [name for name, _, _ in CASES]) + "\n"
    return texts


def main():
    parser = argparse.ArgumentParser(description="Write the pair's directed cases from the pair model.")
    parser.add_argument("directory", type=Path)
    parser.add_argument("--check", action="store_true", help="compare with a fresh generation instead of writing")
    args = parser.parse_args()
    texts = generate()
    if args.check:
        failures = []
        present = {path.name for path in args.directory.glob("*.mem")} | {"cases.list"}
        for name in sorted(present - set(texts)):
            failures.append(f"{name}: not made by the generator")
        for name, text in sorted(texts.items()):
            path = args.directory / name
            if not path.exists() or path.read_text() != text:
                failures.append(f"{name}: missing or differs from a fresh generation")
        for failure in failures:
            print(f"gen_pair_cases: {failure}", file=sys.stderr)
        print(f"gen_pair_cases: {len(texts)} files compared, {len(failures)} differences")
        return 1 if failures else 0
    args.directory.mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        (args.directory / name).write_text(text)
    print(f"gen_pair_cases: wrote {len(texts)} files to {args.directory}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
