from dataclasses import dataclass, field

TILE = 64
SLOTS = 32

MODE_KEEP = 0
MODE_REPLACE = 1
MODE_MIN = 2
MODE_MAX = 3
MODE_SUM = 4

ADDR_CTRL = 0x0
ADDR_COMBINE = 0x1
ADDR_CLEAR = 0x2
ADDR_STATUS = 0x3


@dataclass(frozen=True)
class RegisterSet:
    enable: int = 0
    rate_enable: int = 0
    mode: int = 0
    clear: int = 0

    @classmethod
    def from_registers(cls, ctrl, combine, clear):
        return cls(ctrl & 1, (ctrl >> 1) & 1, combine & 7, clear & 0xFFFFFFFF)


RESET_SET = RegisterSet()


@dataclass
class Lane:
    x: int
    y: int
    rate: int
    colors: list
    coverage: list


@dataclass
class Beat:
    lanes: list = field(default_factory=lambda: [None, None])
    store: int = 0
    gap: int = 0

    def lane_valid(self):
        return (1 if self.lanes[0] else 0) | (2 if self.lanes[1] else 0)


# rate codes

def rate_fields(code):
    width = min((code >> 2) & 3, 2)
    height = min(code & 3, 2)
    return width, height


def combine_axis(mode, draw, image):
    if mode == MODE_REPLACE:
        return image
    if mode == MODE_MIN:
        return min(draw, image)
    if mode == MODE_MAX:
        return max(draw, image)
    if mode == MODE_SUM:
        return min(draw + image, 2)
    return draw


def combined_rate(draw_code, image_code, regs):
    draw_w, draw_h = rate_fields(draw_code)
    if regs.rate_enable:
        image_w, image_h = rate_fields(image_code)
        width = combine_axis(regs.mode, draw_w, image_w)
        height = combine_axis(regs.mode, draw_h, image_h)
    else:
        width, height = draw_w, draw_h

    # aspect reduction
    if width - height == 2:
        width = 1
    if height - width == 2:
        height = 1
    return width, height


def entry_index(x, y):
    return (y >> 3) * 8 + (x >> 3)


def lane_footprint(lane, record, regs):
    width, height = combined_rate(lane.rate, record[entry_index(lane.x, lane.y)], regs)
    return 1 << width, 1 << height


def quad_writes(lane, record, regs):
    """Fine-pixel writes of one quad, in slot order: (slot, x, y, color, covered)."""
    foot_w, foot_h = lane_footprint(lane, record, regs)
    x0 = lane.x & ~(2 * foot_w - 1)
    y0 = lane.y & ~(2 * foot_h - 1)
    writes = []
    slot = 0
    for p in range(4):
        px = p & 1
        py = p >> 1
        for fy in range(foot_h):
            for fx in range(foot_w):
                covered = (lane.coverage[p] >> (fy * 4 + fx)) & 1
                writes.append((slot, x0 + px * foot_w + fx, y0 + py * foot_h + fy, lane.colors[p], covered))
                slot += 1
    return writes


def beat_stream(beat, record, regs):
    """The beat's slot stream: lane 0's quad, then lane 1's."""
    stream = []
    for lane in beat.lanes:
        if lane is not None:
            for _, x, y, color, covered in quad_writes(lane, record, regs):
                stream.append((x, y, color, covered))
    return stream


def slot_cycles(beat, record, regs, slots=SLOTS):
    count = len(beat_stream(beat, record, regs))
    return max(1, -(-count // slots))


# tile memory mapping

def bank_of(x, y):
    word = x >> 1
    y0, y1, y2 = y & 1, (y >> 1) & 1, (y >> 2) & 1
    w0, w1, w2 = word & 1, (word >> 1) & 1, (word >> 2) & 1
    return (y1 << 3) | ((y0 ^ w2) << 2) | ((w1 ^ y2) << 1) | w0


def address_of(x, y):
    return ((y >> 2) << 3) | ((x >> 1) >> 2)


def merge_cycles(beat, record, regs, slots=SLOTS):
    """C4 cycles for the beat: per piece, the largest count of distinct words
    that covered slots want from one bank."""
    stream = beat_stream(beat, record, regs)
    total = 0
    for start in range(0, max(len(stream), 1), slots):
        words = {}
        for x, y, _, covered in stream[start:start + slots]:
            if covered:
                words.setdefault(bank_of(x, y), set()).add(address_of(x, y))
        total += max([len(v) for v in words.values()] or [1])
    return total


# rate records

def record_halves(record):
    halves = []
    for half in range(2):
        value = 0
        for k in range(32):
            value |= (record[half * 32 + k] & 0xF) << (4 * k)
        halves.append(value)
    return halves


# tiles

def resolve_tile(beats, record, regs, background):
    image = [[background] * TILE for _ in range(TILE)]
    for beat in beats:
        for x, y, color, covered in beat_stream(beat, record, regs):
            if covered:
                image[y][x] = color
    return image


def drain_beats(image):
    """The 256 store beats of a drained tile, 16 pixels each."""
    beats = []
    for b in range(256):
        y = b >> 2
        segment = b & 3
        beats.append(image[y][16 * segment:16 * segment + 16])
    return beats


class Unit:
    """Applied register set and tile-memory background in the gpu domain.

    The caller applies sets at the idle points where the specification applies
    them, so the model follows the program order of sets, resets and tiles.
    """

    def __init__(self):
        self.applied = RESET_SET
        self.memory = None

    def apply(self, regs):
        rising = regs.enable and not self.applied.enable
        self.applied = regs
        if rising:
            self.memory = regs.clear

    def gpu_reset(self):
        self.applied = RESET_SET
        self.memory = None

    def run_tile(self, beats, record):
        if not self.applied.enable:
            raise ValueError("tile opened while the unit is disabled")
        if self.memory is None:
            raise ValueError("tile memory has not been cleared since the last reset")
        image = resolve_tile(beats, record, self.applied, self.memory)
        self.memory = self.applied.clear
        return image
