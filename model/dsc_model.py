# Die-shift compensator reference model

import pathlib
import re

TILE_COLS = 256
TILE_ROWS = 128
LANES = 32
PIXEL_BITS = 4
BEATS_PER_TILE = 512
TILE_STEP_X = 192
TILE_STEP_Y = 112
MARGIN_X = 32
MARGIN_Y = 8
REGIONS = 4
TABLE_WORDS = 256
DESCRIPTORS = 64

ROOT = pathlib.Path(__file__).resolve().parent.parent


def read_window_cols(package=ROOT / "rtl" / "dsc_pkg.sv"):
    text = pathlib.Path(package).read_text()
    match = re.search(r"localparam\s+int\s+WINDOW_COLS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError(f"no WINDOW_COLS in {package}")
    cols = int(match.group(1))
    if cols not in (48, 56, 64):
        raise RuntimeError(f"WINDOW_COLS {cols} is not 48, 56 or 64")
    return cols


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_field(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << bits):
        raise ValueError(f"{value} does not fit in {bits} bits")
    return value & ((1 << bits) - 1)


def clamp(value, low, high):
    return max(low, min(high, value))


def round_shift(value, shift):
    # Round half-up, so exactly one half goes towards plus infinity
    return (value + (1 << (shift - 1))) >> shift


class Descriptor:
    """Affine map of one region in panel coordinates."""

    FIELDS = ("x_lo", "x_hi", "a", "y_lo", "y_hi", "b", "c", "d", "valid", "r", "e")

    def __init__(self, x_lo=0, x_hi=0, a=1 << 20, y_lo=0, y_hi=0, b=0, c=0, d=0,
                 valid=1, r=0, e=1 << 20):
        self.x_lo = x_lo
        self.x_hi = x_hi
        self.a = a
        self.y_lo = y_lo
        self.y_hi = y_hi
        self.b = b
        self.c = c
        self.d = d
        self.valid = valid
        self.r = r
        self.e = e

    def words(self, spare=0):
        # Bits 62:60 of word 2 and 63:60 of word 3 are ignored; spare fills them
        word0 = self.x_lo | (self.x_hi << 20) | (to_field(self.a, 24) << 40)
        word1 = self.y_lo | (self.y_hi << 20) | (to_field(self.b, 24) << 40)
        word2 = to_field(self.c, 36) | (to_field(self.d, 24) << 36) | ((spare & 7) << 60) | (self.valid << 63)
        word3 = to_field(self.r, 36) | (to_field(self.e, 24) << 36) | (((spare >> 3) & 15) << 60)
        for field in (self.x_lo, self.x_hi, self.y_lo, self.y_hi):
            if not 0 <= field < 1 << 20:
                raise ValueError(f"bound {field} out of range")
        return [word0, word1, word2, word3]

    @classmethod
    def from_words(cls, words):
        word0, word1, word2, word3 = words
        return cls(
            x_lo=word0 & 0xFFFFF,
            x_hi=(word0 >> 20) & 0xFFFFF,
            a=to_signed(word0 >> 40, 24),
            y_lo=word1 & 0xFFFFF,
            y_hi=(word1 >> 20) & 0xFFFFF,
            b=to_signed(word1 >> 40, 24),
            c=to_signed(word2, 36),
            d=to_signed(word2 >> 36, 24),
            valid=(word2 >> 63) & 1,
            r=to_signed(word3, 36),
            e=to_signed(word3 >> 36, 24),
        )

    def __repr__(self):
        values = ", ".join(f"{name}={getattr(self, name)}" for name in self.FIELDS)
        return f"Descriptor({values})"


class Region:
    """One descriptor converted to the coordinates of a tile."""

    def __init__(self, valid, x_lo, x_hi, y_lo, y_hi, c, a, b, r, d, e):
        self.valid = valid
        self.x_lo = x_lo
        self.x_hi = x_hi
        self.y_lo = y_lo
        self.y_hi = y_hi
        self.c = c
        self.a = a
        self.b = b
        self.r = r
        self.d = d
        self.e = e

    def contains(self, x, y):
        return self.valid and self.x_lo <= x < self.x_hi and self.y_lo <= y < self.y_hi

    def key(self):
        return (self.valid, self.x_lo, self.x_hi, self.y_lo, self.y_hi,
                self.c, self.a, self.b, self.r, self.d, self.e)

    def __repr__(self):
        return "Region" + repr(self.key())


def convert_slope(slope):
    return clamp(round_shift(slope, 8), -(1 << 15), (1 << 15) - 1)


def convert(descriptor, tile_x, tile_y):
    origin_x = TILE_STEP_X * tile_x
    origin_y = TILE_STEP_Y * tile_y

    # Offsets in units of 2^-20 pixel, from the source tile's corner
    c20 = (descriptor.c << 8) + descriptor.a * origin_x + descriptor.b * origin_y \
        - ((origin_x - MARGIN_X) << 20)
    r20 = (descriptor.r << 8) + descriptor.d * origin_x + descriptor.e * origin_y \
        - ((origin_y - MARGIN_Y) << 20)
    c = clamp(round_shift(c20, 8), -(1 << 23), (1 << 23) - 1)
    r = clamp(round_shift(r20, 8), -(1 << 23), (1 << 23) - 1)

    return Region(
        valid=descriptor.valid,
        x_lo=clamp(descriptor.x_lo - origin_x, 0, 256),
        x_hi=clamp(descriptor.x_hi - origin_x, 0, 256),
        y_lo=clamp(descriptor.y_lo - origin_y, 0, 128),
        y_hi=clamp(descriptor.y_hi - origin_y, 0, 128),
        c=c,
        a=convert_slope(descriptor.a),
        b=convert_slope(descriptor.b),
        r=r,
        d=convert_slope(descriptor.d),
        e=convert_slope(descriptor.e),
    )


class SourceTile:
    """256 by 128 pixels of one source tile, row-major."""

    def __init__(self, pixels):
        if len(pixels) != TILE_ROWS * TILE_COLS:
            raise ValueError("a source tile has 32768 pixels")
        self.pixels = bytes(pixels)

    def pixel(self, row, col):
        return self.pixels[row * TILE_COLS + col]


def lane_coordinates(regions, run, row):
    """Region index and rounded source position of each lane (None when in no region)."""
    lanes = []
    for i in range(LANES):
        x = 32 * run + i
        found = None
        for k, region in enumerate(regions):
            if region.contains(x, row):
                found = k
                break
        if found is None:
            lanes.append(None)
            continue
        region = regions[found]
        sc = (region.c + region.a * x + region.b * row + 2048) >> 12
        sr = (region.r + region.d * x + region.e * row + 2048) >> 12
        lanes.append((found, sr, sc))
    return lanes


def window_origin(lanes, window_cols):
    inside = [lane for lane in lanes if lane is not None]
    if not inside:
        return None
    rmin = min(lane[1] for lane in inside)
    cmin = min(lane[2] for lane in inside)
    r0 = clamp(rmin, 0, 126)
    w = clamp(cmin >> 5, 0, 6)
    c0 = clamp(8 * (cmin >> 3), 32 * w, 32 * w + 64 - window_cols)
    return r0, w, c0


def evaluate_run(regions, source, run, row, window_cols):
    """Pixels (list of 32) and overflow flag of one run."""
    lanes = lane_coordinates(regions, run, row)
    origin = window_origin(lanes, window_cols)
    pixels = [0] * LANES
    overflow = False
    if origin is None:
        return pixels, overflow
    r0, _, c0 = origin
    for i, lane in enumerate(lanes):
        if lane is None:
            continue
        _, sr, sc = lane
        served = (0 <= sr <= 127 and 0 <= sc <= 255 and r0 <= sr <= r0 + 1
                  and c0 <= sc < c0 + window_cols)
        if served:
            pixels[i] = source.pixel(sr, sc)
        else:
            overflow = True
    return pixels, overflow


def pack_pixels(pixels):
    value = 0
    for i, pixel in enumerate(pixels):
        value |= (pixel & 15) << (PIXEL_BITS * i)
    return value


class Table:
    """Descriptor table with the lower-half holding register of the APB side."""

    def __init__(self):
        self.words = [None] * TABLE_WORDS
        self.held_lower = 0

    def write(self, address, data):
        index = (address - 0x800) >> 3
        if address & 4:
            self.words[index] = (data << 32) | self.held_lower
        else:
            self.held_lower = data

    def read(self, address):
        word = self.words[(address - 0x800) >> 3]
        if word is None:
            raise RuntimeError(f"table word at {address:#x} read before it was written")
        return (word >> 32) if address & 4 else word & 0xFFFFFFFF

    def descriptor(self, index):
        words = self.words[4 * index:4 * index + 4]
        if any(word is None for word in words):
            raise RuntimeError(f"descriptor {index} used before it was written")
        return Descriptor.from_words(words)

    def copy(self):
        other = Table()
        other.words = list(self.words)
        other.held_lower = self.held_lower
        return other


class Announcement:
    def __init__(self, tile_x, tile_y, descriptors):
        if len(descriptors) != REGIONS:
            raise ValueError("an announcement names four descriptors")
        self.tile_x = tile_x
        self.tile_y = tile_y
        self.descriptors = list(descriptors)

    def bits(self):
        value = (self.tile_x << 34) | (self.tile_y << 24)
        for k, index in enumerate(self.descriptors):
            value |= index << (6 * k)
        return value


def start_command(announcement):
    return announcement.bits()


def run_command(tile, row, run, last, announcement):
    return ((1 << 63) | (int(last) << 62) | ((tile & 255) << 54) | (row << 47)
            | (run << 44) | announcement.bits())


def decode_command(value):
    return {
        "is_run": (value >> 63) & 1,
        "last": (value >> 62) & 1,
        "tile": (value >> 54) & 255,
        "row": (value >> 47) & 127,
        "run": (value >> 44) & 7,
        "announcement": Announcement((value >> 34) & 1023, (value >> 24) & 1023,
                                     [(value >> (6 * k)) & 63 for k in range(REGIONS)]),
    }


class Result:
    """What one command does, as the bench checks it."""

    def __init__(self):
        self.output = False
        self.alternatives = []   # (pixels, overflow, unserved) per region-set alternative
        self.seq_error = False
        self.ends_tile = False
        self.announces = False
        self.starts = False
        self.seq_tile = 0
        self.halts = False
        self.followers = 0


class Sequencer:
    """Command-level behaviour: expected tile, loads, sequence errors and pixels."""

    def __init__(self, window_cols):
        self.window_cols = window_cols
        self.tiles = []
        self.reset()

    def reset(self):
        self.active = False
        self.expected = 0
        self.announced = False
        self.sets = [None, None]
        self.halt_on_error = False
        self.halting = False
        self.followers = 0
        self.taken = 0

    def end_sequence(self):
        # Clearing exposure enable empties both buffers and both sets
        halt_on_error = self.halt_on_error
        self.reset()
        self.halt_on_error = halt_on_error

    def takes_commands(self):
        """False once a halt has taken every command that it lets through."""
        return not self.halting or self.followers > 0

    def load(self, announcement, tables):
        # One region set per table state the load may see
        alternatives = []
        for table in tables:
            regions = [convert(table.descriptor(index), announcement.tile_x, announcement.tile_y)
                       for index in announcement.descriptors]
            alternatives.append(regions)
        return alternatives

    def command(self, value, tables, sources):
        """Apply one accepted command. sources maps a sequence tile index to its SourceTile."""
        if not self.takes_commands():
            raise RuntimeError("command applied after a halt stopped the command port")
        if self.halting:
            self.followers -= 1
        result = self.apply(value, tables, sources)
        if result.output:
            self.taken += 1
        if result.seq_error and self.halt_on_error and not self.halting:
            # Exposure enable clears one edge after the error, and the command
            # offered in between is still taken unless cmd_ready was already low
            result.halts = True
            result.followers = 0 if result.output and not self.active else 1
            self.halting = True
            self.followers = result.followers
        return result

    def apply(self, value, tables, sources):
        fields = decode_command(value)
        result = Result()
        if not fields["is_run"]:
            if self.active:
                result.seq_error = True
                return result
            self.active = True
            self.expected = 0
            self.announced = False
            self.sets = [self.load(fields["announcement"], tables), None]
            result.starts = True
            return result

        result.output = True
        if not self.active or fields["tile"] != self.expected & 255:
            result.seq_error = True
            result.alternatives = [([0] * LANES, True, False)]
            return result

        tile = self.expected
        result.seq_tile = tile
        source = sources[tile]
        for regions in self.sets[tile % 2]:
            pixels, overflow = evaluate_run(regions, source, fields["run"], fields["row"],
                                            self.window_cols)
            result.alternatives.append((pixels, overflow, overflow))
        if not self.announced:
            self.sets[(tile + 1) % 2] = self.load(fields["announcement"], tables)
            self.announced = True
            result.announces = True
        if fields["last"]:
            self.expected = tile + 1
            self.announced = False
            result.ends_tile = True
        return result


CTRL_EXPOSE = 1
CTRL_IRQ_EN = 2
CTRL_HALT_ON_ERROR = 4
CTRL_BITS = 7


class Control:
    """CTRL as software reads it: exposure enable, interrupt enable and halt on error."""

    def __init__(self, value=0):
        self.value = value & CTRL_BITS

    def reset(self):
        self.value = 0

    def write(self, data):
        self.value = data & CTRL_BITS

    @property
    def expose(self):
        return bool(self.value & CTRL_EXPOSE)

    @property
    def halt_on_error(self):
        return bool(self.value & CTRL_HALT_ON_ERROR)

    def halt(self):
        self.value &= ~CTRL_EXPOSE

    def error(self):
        """Sequence error registered at edge n; True when it clears exposure enable at edge n+1."""
        halts = self.halt_on_error and self.expose
        if halts:
            self.halt()
        return halts


# Relation of an APB write to the edge n+1 at which an error registered at edge n halts
BEFORE = -1
AT = 0
AFTER = 1


def ctrl_write_meets_error(before, data, relation):
    """CTRL value and halt of an error at edge n with a CTRL write landing before, at or after edge n+1.

    The value of HALT_ON_ERROR held before edge n+1 decides the halt. At edge n+1 a halt clears
    EXPOSE whatever the write gives it, while IRQ_EN and HALT_ON_ERROR take the written values.
    """
    control = Control(before)
    if relation == BEFORE:
        control.write(data)
        halts = control.error()
    elif relation == AT:
        halts = control.halt_on_error and control.expose
        control.write(data)
        if halts:
            control.halt()
    else:
        halts = control.error()
        control.write(data)
    return control.value, halts


def status_clear_meets_error(relation):
    """SEQ_ERROR after a write of 1 to it that lands before, at or after the edge at which an error sets it."""
    return relation != AFTER
